125 MHz speed grade
===================

Release 1.3's routed layout was timed at 8 ns before any change, in the mode ``func125``: the
functional constraints with ``TDC_PERIOD`` at 8.0, the locked port budgets, 0.3 ns of setup
uncertainty and 5% OCV, on sign-off's own database and slow-corner parasitics of the release run
(``build/signoff/asmara_tdc/layout/final.odb`` and ``parasitics/ss_100C_1v60.spef`` of the
release 1.3 run from a clean checkout of ``9b4f1c4``). ``scripts/speed_grade.tcl`` writes every
setup and recovery path with less than 2 ns of slack, one per endpoint, and
``scripts/speed_grade.py`` sorts them by unit and class.

.. code-block:: text

   SPEED_ODB=... SPEED_SPEF=... SPEED_SDC=constraints/func.sdc TDC_PERIOD=8.0 SPEED_SLACK_MAX=2.0 \
     SPEED_OUT=r13.json openroad -exit scripts/speed_grade.tcl
   python3 scripts/speed_grade.py r13.json

.. code-block:: text

   wns max -1.33
   tns max -348.87
   endpoints 835

Release 1.3 at 8 ns
-------------------

.. list-table:: Failing endpoints by unit
   :header-rows: 1

   * - Unit
     - Endpoints
   * - Flight calculators
     - 199
   * - Sweep controller
     - 119
   * - Hit buffers
     - 105
   * - Readout and its ports
     - 99
   * - Encoders
     - 89
   * - APB bridge
     - 77
   * - Histogram banks
     - 63
   * - Register file
     - 28
   * - Correction tables
     - 20
   * - Crossbar
     - 16
   * - Start join
     - 10
   * - Port capture and coarse counter
     - 8
   * - Top-level pipeline registers
     - 2

The classes follow the path's end, except that recovery paths, crossing bounds, clock-gate enables,
paths from ``rd_ready`` and paths from an SRAM's data pins form classes of their own. Depth counts
the cells on the data path (logic cells in brackets, the rest buffers and inverters). Span is the
distance from launch to capture pin, and the wire figure is the delay on nets alone.

.. list-table:: Worst path of each class at 8 ns
   :header-rows: 1

   * - Class
     - Failing
     - Worst (ns)
     - Depth
     - Cell / wire (ns)
     - Span (um)
     - Path and what holds it
   * - Reset recovery and removal
     - 79
     - -1.334
     - 36 (1)
     - 8.35 / 0.13
     - 2,867
     - ``u_core_reset.stages[1]`` to a bank's ``init_active``: one synchronizer drives every reset
       pin of the domain through a chain of 35 buffers across the die
   * - Crossing bounds
     - 115
     - -1.180
     - 25 (12)
     - 7.32 / 0.08
     - 355
     - ``u_bridge_pclk.held_addr`` to ``held_rdata``: the register read select, bounded at one
       period
   * - Clock-gate enables
     - 39
     - -0.675
     - 20 (11)
     - 6.26 / 0.05
     - 1,095
     - a queue's ``head_full`` through the crossbar's grant and the pop to a row gate of another
       channel's queue
   * - ``rd_ready``
     - 7
     - -1.267
     - 8 (3)
     - 2.99 / 0.08
     - 1,020
     - the port on the east edge to the word buffer's count in the central band, after 5 ns outside
   * - SRAM read data
     - 0
     - +1.143
     - 5 (0)
     - 1.50 / 0.09
     - 1,316
     - a table's ``dout0`` to its data register, with the macro's 10% derate
   * - Bank read-modify-write
     - 35
     - -0.560
     - 24 (14)
     - 6.84 / 0.05
     - 316
     - ``add_select`` through the 4-way select and the 32-bit saturating add to ``write_data``
   * - Encoder
     - 79
     - -1.262
     - 13 (11)
     - 7.65 / 0.00
     - 65
     - the eight group counts through four carry-save layers and the final add to ``code``
   * - Correction add
     - 56
     - -0.843
     - 25 (15)
     - 6.81 / 0.07
     - 1,052
     - the start table's ``p0_data`` to ``start_time``: the 40-bit join, across the table column
   * - Flight subtract and window
     - 150
     - -1.172
     - 28 (21)
     - 7.29 / 0.03
     - 529
     - ``u_regfile.offset`` in the central band to a flight calculator's ``distance``: a carry-save
       layer and a 40-bit add, after the wire from the register file
   * - Crossbar arbitration
     - 7
     - -0.621
     - 21 (10)
     - 6.72 / 0.03
     - 567
     - ``head_full`` of ten channels to a bank's round-robin pointer
   * - Hit-buffer pointers
     - 46
     - -0.682
     - 26 (12)
     - 6.76 / 0.11
     - 194
     - ``head_full`` through the grant and pop to the queue's fill count
   * - Readout start and stream
     - 91
     - -1.100
     - 26 (18)
     - 7.22 / 0.03
     - 606
     - the in-flight count's additions through the drained test and the combinational start to the
       readout's bin counter
   * - Register file and APB bridge
     - 47
     - -1.108
     - 26 (13)
     - 6.97 / 0.11
     - 324
     - the synchronized ``presetn`` through the handled request and the register read select to
       ``held_rdata``
   * - Sweep controller
     - 80
     - -1.206
     - 18 (12)
     - 7.05 / 0.02
     - 559
     - a queue's fill count through the retire sums to the in-flight addition register
   * - Coarse counter
     - 4
     - -0.806
     - 23 (17)
     - 7.09 / 0.02
     - 177
     - the 24-bit increment, mapped with 17 logic levels

The figures per class count each endpoint once, in the class of its worst path, and the sum of
their slack is -382.7 ns (the timer's total, -348.9 ns, counts an endpoint's worst path alone).

Synthesis and repair at 8 ns
----------------------------

Synthesis at 10 ns had met its clock with 0.21 ns to spare by its own estimate, and so had mapped
every path with the area in mind. The first attempt changed nothing but the aim: synthesis and the
flow's repairs at 8 ns (``FLOW_TDC_PERIOD``, commit ``7ca16db``), in a build folder of its own, and
sign-off's timing group on the result.

.. code-block:: text

   synthesis: 40856 cells, the clock of 8.00 ns is missed by 0.29 ns by an estimate of the layout
   place  setup_slack_slow_ns 0.418
   global setup_slack_slow_ns 0.109, overflow_edges 0
   route  setup_slack_slow_ns 0.134, hold_slack_fast_ns -0.029, clock_skew_slow_ns 0.669
   eco    67095 cells, cell_area_um2 739729.5, hold_area_share 0.0132

   PASS  slack        69 of 69 items passed
   PASS  clocks       24 of 24 items passed
   figures: setup_slack_func125_ss_100C_1v60_ns 0.204, setup_slack_func_ss_100C_1v60_ns 2.204,
            hold_slack_ns 0.022, clock_skew_ns 0.658, clock_slew_ps 131.3

.. list-table:: Worst path of each class, aimed at 8 ns
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Depth
     - Path
   * - Reset recovery and removal
     - +0.672
     - 19 (1)
     - ``u_core_reset.stages[1]`` to a bank's ``write_valid``, 2,191 um
   * - Crossing bounds
     - +0.261
     - 22 (10)
     - ``held_addr`` to ``held_rdata``
   * - Clock-gate enables
     - +0.235
     - 16 (5)
     - ``u_bridge_tdc.table_req`` to the start table's port 1 gate, 2,046 um
   * - ``rd_ready``
     - +0.204
     - 8 (5)
     - the port to the readout's ``in_use``, 693 um
   * - SRAM read data
     - +1.257
     - 5 (0)
     - a table's ``dout1`` to its entry register
   * - Bank read-modify-write
     - +0.728
     - 19 (13)
     - ``add_select`` to ``write_data``
   * - Encoder
     - +0.242
     - 12 (11)
     - group counts to ``code``; the first stage has +0.257 ns from the sweep controller's mode
       bit into stop 0's input select and +0.356 ns from the capture registers
   * - Correction add
     - +0.649
     - 19 (14)
     - a table's ``p0_data`` to ``join_time``
   * - Flight subtract and window
     - +0.334
     - 25 (18)
     - ``start_time`` to ``distance``; from ``u_regfile.offset`` +0.443 ns, from ``shift`` +0.412 ns
   * - Crossbar arbitration
     - +0.641
     - 21 (9)
     - ``head_full`` to a bank's ``bank_addr``
   * - Hit-buffer pointers
     - +0.555
     - 20 (13)
     - ``head_full`` to another queue's fill count
   * - Readout start and stream
     - +0.369
     - 20 (12)
     - ``flight_added`` to ``rd_data``
   * - Register file and APB bridge
     - +0.242
     - 18 (4)
     - a table's ``init_done`` to its SRAM address, a buffer tree of 4 mm of wire
   * - Sweep controller
     - +0.367
     - 17 (13)
     - a queue's fill count to ``flight_added``
   * - Coarse counter
     - +0.699
     - 15 (14)
     - the 24-bit increment

Every class closed, and the 100 MHz mode gained 1.5 ns over release 1.3. Two figures missed the
project's own targets: the clock skew of 0.658 ns against 0.6 ns, and fast-corner hold of 22 ps,
which leaves no margin. The latest registers arrived 0.2 ns later than in release 1.3 (3.435
against 3.238 ns at the slow corner in the flow's own figure after routing). The plan in the
specification ("125 MHz grade") takes the classes below 0.4 ns with a structural cause, and the
tree, from here.

Not checked in this attempt: the function (the RTL is release 1.3's), power, DRC, LVS and the
rest of sign-off.

Clock tree and hold
-------------------

The skew's early end was the west band, whose capture registers are aimed ahead of the other
regions, and its late end the table column's flight logic. Three trials on the retargeted netlist,
each from its placement and judged after routing in the flow's own figures (the first also by
sign-off's timing group):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Skew at ss after routing
     - Setup at 8 ns
     - Fast-corner hold
     - Hold buffers
   * - Retargeted
     - none
     - 0.669 ns (sign-off 0.658)
     - +0.134 ns
     - -29 ps
     - 1.32%
   * - West lead 0.1 ns
     - west capture registers aimed 0.1 ns ahead, not 0.2
     - 0.343 ns (sign-off 0.387)
     - 0.000 ns (sign-off +0.041)
     - -6 ps (sign-off +14)
     - 1.53%
   * - Pad threshold 0.15 ns
     - a region within 0.15 ns of its aim gets no pad
     - 0.453 ns
     - +0.033 ns
     - -51 ps
     - not measured
   * - West lead 0.1 ns, hold margin 30 ps
     - as the second, and hold repaired after the tree with 30 ps in hand
     - 0.373 ns
     - +0.054 ns
     - +19 ps
     - 1.59%

The last one was kept (commit ``c2b823d``). With the west band's registers 0.1 ns later, the
interpolator inputs take more hold buffers, which the margin after the tree keeps to 1.6% of the
cell area.

The changes of the plan
-----------------------

The RTL changes went in one by one, each judged by sign-off's timing group on a full layout
(``signoff run ... --only timing``) and sorted by ``scripts/speed_grade.py``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - ``func125`` setup
     - ``func`` setup
     - Hold (ff)
     - Skew
     - Clock pin slew (tt)
     - Endpoints under 0.5 / 1 ns
   * - Retargeted
     - ``7ca16db``
     - +0.204 ns
     - +2.204 ns
     - +22 ps
     - 0.658 ns
     - 131.3 ps
     - 115 / 866
   * - Readout port group, window values, registered select, tree and hold settings
     - ``3443ef9``
     - +0.218 ns
     - +2.218 ns
     - +22 ps
     - 0.523 ns
     - 132.7 ps
     - 96 / 628
   * - Stop 0's source selected after the encoders
     - ``2e68108``
     - +0.238 ns
     - +2.238 ns
     - +15 ps
     - 0.476 ns
     - 127.4 ps
     - 133 / 686

The registered select of the second layout still left stop 0's encoder at +0.218 ns, the worst
path, because the select register drove 128 selects; taking the start's code after the encoders
removed the select and the path. The last layout is release 1.4's, byte for byte (run record
"Release 1.4"). Worst path of each class on it, at 8 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3
     - Retargeted
     - Last layout
     - Depth
   * - Reset recovery and removal
     - -1.334
     - +0.672
     - +0.598
     - 19 (1)
   * - Crossing bounds
     - -1.180
     - +0.261
     - over +2
     -
   * - Clock-gate enables
     - -0.675
     - +0.235
     - +0.582
     - 15 (4)
   * - ``rd_ready``
     - -1.267
     - +0.204
     - +0.375
     - 5 (2)
   * - SRAM read data
     - +1.143
     - +1.257
     - +1.371
     - 5 (0)
   * - Bank read-modify-write
     - -0.560
     - +0.728
     - +0.738
     - 20 (10)
   * - Encoder
     - -1.262
     - +0.242
     - +0.238
     - 11 (11)
   * - Correction add
     - -0.843
     - +0.649
     - +0.598
     - 20 (18)
   * - Flight subtract and window
     - -1.172
     - +0.334
     - +0.441
     - 28 (22)
   * - Crossbar arbitration
     - -0.621
     - +0.641
     - +0.717
     - 20 (10)
   * - Hit-buffer pointers
     - -0.682
     - +0.555
     - +0.545
     - 20 (13)
   * - Readout start and stream
     - -1.100
     - +0.369
     - +0.438
     - 10 (4)
   * - Register file and APB bridge
     - -1.108
     - +0.242
     - +0.319
     - 22 (13)
   * - Sweep controller
     - -1.206
     - +0.367
     - +0.373
     - 22 (15)
   * - Coarse counter
     - -0.806
     - +0.699
     - +0.655
     - 15 (12)

Slack is in ns. ``rd_ready`` gained 0.17 ns, short of the review's +0.5 ns: the placer put the
port group 664 um from the pin, not beside it, and no placement constraint holds it there. The
flight subtraction gained 0.11 ns where one full-adder level (about 0.5 ns) was expected, and its
worst path still has 22 logic levels after repair. The encoder's second stage, left as it was, is
now the worst path.

Two ECO trials raised the fast-corner hold margin on the routed layout with sign-off's parasitics.
A margin of 50 ps took the hold buffers from 1.03% to 2.94% of the cell area and one of 20 ps to
2.48%, both over the 2% limit, so the ECO repairs hold to zero as before and the interpolator
inputs keep +15 ps at ff.
