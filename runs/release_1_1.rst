Release 1.1
===========

Release 1.1 is the rows arrangement at commit ``783184d``, with its last overflowing gcell edge
removed, the floorplan check held to 56% whatever sets the core, a flow that stops on any
overflow, and an abstract that leaves met5 open between the supply straps. The commit that adds
this record and the README's release status changes no file that the build reads. Both runs
below were made on a clean checkout of ``783184d``, one after the other, and the hand-off views
were then built from the same checkout. Its layout's DEF equals, byte for byte, that of the clean
checkout of ``4352244`` whose figures ``runs/signoff.csv`` records. A later commit took the
placement regions of arrangement D out of the flow's scripts, and later ones added arrangement F
as an option that the flow leaves off. The flow then builds the same DEF at every stage from the
floorplan to the ECO, byte for byte.

The specification's outline was not reached. Arrangement D, with every unit in a placement
region beside its macro, gave dies of 5.63 to 5.87 mm\ :sup:`2` and overflowed in every run, a
gap of 90 um beside the tables (6.266 mm\ :sup:`2`) routed but failed sign-off on two clock pins'
edges, arrangement E (D with its limits answered and a trial RTL change for the code-density
path) overflowed at 5.81 to 6.15 mm\ :sup:`2`, and arrangement F was then worked out on paper
only. F was built after this release, with the bank SRAMs upright in columns, and at 5.60 to
5.93 mm\ :sup:`2` it overflowed or missed timing at global route once its south ports had rows
(run records "Floorplan arrangements for the 56% outline" and "Cut counts"). The die stays at
6.436 mm\ :sup:`2`.

``make signoff``
----------------

The run rebuilt synthesis, the layout, the ECO and the GDS. The sign-off command gave::

    PASS  slack        45 of 45 items passed
    PASS  lvs          11 of 11 items passed, 419 s
    PASS  drc          3 of 3 items passed, 797 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06) [open: 6.44 mm2 against 5.30 mm2;
            a bank row sets the outline at 1.3:1 ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN asmara_tdc (not signed off): 29 passed; open: goals; not applicable: frozen,
    rebuilt, levels, faults

and the project's own checks passed, apart from the utilization at the floorplan, which the
pending list names::

    scan-sim PASS: 16 chains, 12733 flops, 795 to 796 stages, 1052 shift cycles, no bit wrong
    xprop PASS: rtl 38143 samples clean, netlist 38143 samples clean
    clock-latency PASS: every corner and mode within 4.0 ns and 0.6 ns skew
    hold-buffers PASS: build/flow/7_eco.v has 2163 hold buffers (hold*) of 8955 um2, 1.21% of
      740617 um2 in 61308 cells, limit under 2.0%
    check_floorplan OPEN utilization_floorplan: synthesized cells fill 24.7% against 56% +-2,
      the core set by arrangement_width
    check_floorplan: 17 passed, 0 failed, 1 open
    banned_cells: no banned cell among 61322 instances of build/flow/7_eco.v
    slack_gate: 7_eco PASS, 10 figures

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, ss (ns)
     - +0.675
     - +0.443
   * - Hold slack, ss and ff (ns)
     - +0.255, +0.031
     - +0.343, +0.063
   * - Clock insertion, ss (ns)
     - 3.132 to 3.594
     - 3.267 to 3.794
   * - Skew, ss, tt and ff (ns)
     - 0.461, 0.266, 0.182
     - 0.528, 0.302, 0.211
   * - Hold buffers
     - 1.00%
     - 1.21%
   * - Final global route
     - 1 gcell edge over
     - no overflow
   * - Cells placed and routed
     - 61,219
     - 61,308
   * - Power (mW)
     - 181.4
     - 181.6
   * - Static IR drop
     - 0.04%
     - 0.04%
   * - Die (mm\ :sup:`2`)
     - 6.436
     - 6.436

``signoff run --release``
-------------------------

The release bars allow nothing open, so the die-area goal that the pending list names fails the
run. Every other check passed::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06) [open: 6.44 mm2 against 5.30 mm2; ...]
    SIGNOFF FAIL asmara_tdc (not signed off): 29 passed; failed: goals; not applicable: frozen,
    rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Reason
   * - Die area, at most 5.30 mm\ :sup:`2`
     - failed in the release run, open in ``make signoff``
     - 6.436 mm\ :sup:`2`. A bank row sets the outline at 1.3:1: two bank SRAMs, a table, the west
       band and 240 um of gaps that carry the wires across the row. With 30 um halos no packing
       of the fourteen macros in N orientation fits 5.34 mm\ :sup:`2` or less, and the slice
       arrangement D overflowed at 5.63 to 5.87 mm\ :sup:`2`.
   * - Utilization at the floorplan, 56% +-2 (project row)
     - open in the pending list
     - 24.7%, because the bank rows set the outline.
   * - Frozen, rebuilt, levels and faults
     - not applicable
     - The design is one flat level with no ECO configuration, hardened block or planted fault.

Hand-off views
--------------

``make views`` on the same checkout built every view under ``build/views``: ``asmara_tdc.gds``,
``asmara_tdc.lef``, ``asmara_tdc.v``, the Liberty and SPEF files of the three corners, the two mode
SDC files, ``dont_use.txt`` and ``asmara_tdc.banned.rpt`` (no banned cell among 61,322 instances).
Both SDC files were written with their reference pins within 4.5 ps of every corner's mean
arrival. The abstract now obstructs met5 only on the supply straps, and ``make
check-abstract-lef`` read it back::

    abstract_lef straps 211 pin_shapes 211 met5_whole_dropped 1 met5_obs 0
    check_abstract_lef PASS met5_straps: 211 horizontal straps of VGND and VPWR, width 1.60 to
      1.60 um, pitch 13.60 to 13.60 um between neighbours and 27.20 to 27.20 um within a net
    check_abstract_lef PASS met5_gaps_open: 210 of 210 gaps open over 2226.74 um, free width
      12.00 to 12.00 um, 88.4% of the block's met5 open
    check_abstract_lef: 7 passed, 0 failed

``make handoff-sta`` then timed each mode and corner in a fresh session from the views alone:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns), views
     - Setup (ns), sign-off
     - Hold (ns), views
     - Hold (ns), sign-off
   * - func
     - ss_100C_1v60
     - 0.443
     - 0.443
     - 0.340
     - 0.343
   * - func
     - tt_025C_1v80
     - 2.622
     - 2.625
     - 0.142
     - 0.140
   * - func
     - ff_n40C_1v95
     - 3.440
     - 3.442
     - 0.064
     - 0.063
   * - shift
     - ss_100C_1v60
     - 9.905
     - 9.905
     - 0.340
     - 0.343
   * - shift
     - tt_025C_1v80
     - 14.836
     - 14.836
     - 0.142
     - 0.140
   * - shift
     - ff_n40C_1v95
     - 16.800
     - 16.800
     - 0.064
     - 0.063

The worst hold path at every corner ends on an interpolator input's capture register
(``g_capture[1].u_capture.therm_q[99]``): +64 ps at the fast corner from the views, which the
integration notes turn into a limit on the interpolators' clocks. Clock insertion per corner from
``make clock-latency`` on the same layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - 3.267 to 3.794
     - 0.528
   * - tt_025C_1v80
     - 1.848 to 2.150
     - 0.302
   * - ff_n40C_1v95
     - 1.249 to 1.460
     - 0.211

Not checked: density rules, the inside of the SRAM macros, and slow and fast timing and power
through the SRAMs beyond their typical view with a 10% derate, so those figures are estimates.
