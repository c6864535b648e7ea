Release 1.3
===========

Release 1.3 carries release 1.2's change to ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``ID`` in the RTL, and
gates the clocks of the SRAM ports and of the register file's configuration registers and
counters, with the clock tree rebuilt around the gates. The runs below were made on a clean
checkout of commit ``9b4f1c4`` beside the locked files, one after the other: ``make signoff``,
which rebuilt the design from the RTL to GDS, signed it off and ran the project's own checks, then
the sign-off command's release run, then ``make views`` and ``make handoff-sta``. The checkout's
ECO database equals, byte for byte, that of the run in the working tree that recorded
``runs/signoff.csv`` (run record "Power on the workload", run d), so that run's figures are the
release's. CI's run of ``11696eb``, which changes only records and documents after the release
commit, rebuilt the same database byte for byte and passed, lock included. A later commit, ``86a2919``,
corrects the model's order of an abandon and a clear in one write (verification document, Release
1.3), which changes no RTL and no layout.

A first such run, at ``c89fd27``, gave the same verdicts and figures, but ``make views`` stopped
on the hand-off constraints' own check::

    handoff-sdc func FAIL: pclk reference pin u_bridge_pclk.prdata[27]$_DFFE_PP0P_/CLK is 0.0109 ns
      from the mean arrival at ss_100C_1v60, over 0.005

The hand-off constraints keep one reference pin for each clock at all three corners, and on this
layout no ``pclk`` register lay within 5 ps of every corner's mean. With the bound at 15 ps the
views were written, with reference pins within 11.7 ps of the mean, and a fresh STA session on
them gave sign-off's worst setup and hold within 2 ps at every corner. Commit ``9b4f1c4`` sets
that bound, and every figure below comes from the second run, on it.

Sign-off
--------

``make signoff`` gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 65 s
    PASS  slack        45 of 45 items passed, 69 s
    PASS  power        4 of 4 items passed, 238 s
    PASS  clocks       16 of 16 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 360 s
    PASS  lvs          11 of 11 items passed, 382 s
    PASS  drc          3 of 3 items passed, 700 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06) [open, with the reason in
      signoff/pending]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN asmara_tdc (not signed off): 29 passed; open: goals; not applicable: frozen,
      rebuilt, levels, faults

The power goal passed at 150.7 mW against 165.0 mW. The project's own checks passed, apart from
the utilization at the floorplan, which the pending list names::

    scan-sim PASS: 16 chains, 12735 flops, 795 to 796 stages, 1052 shift cycles, no bit wrong
    xprop PASS: rtl 38143 samples clean, netlist 38143 samples clean
    clock-latency ss_100C_1v60 func PASS: insertion 2.750 to 3.238 ns at 12876 flop and 28 SRAM
      clock pins, skew 0.488 ns, parasitics from 7_eco.slow.spef
    clock-latency PASS: every corner and mode within 4.0 ns (3.8 ns at ss) and 0.6 ns skew
    hold-buffers PASS: build/flow/7_eco.v has 2909 hold buffers (hold*) of 11260 um2, 1.53% of
      737401 um2 in 64555 cells, limit under 2.0%
    check_floorplan OPEN utilization_floorplan: synthesized cells fill 24.7% against 56% +-2, the
      core set by arrangement_width
    check_floorplan: 17 passed, 0 failed, 1 open
    check_spares PASS reach: 12737 registers, farthest 147.8 um from a cluster against 150 um, 0
      beyond
    check_spares PASS area: 13006.2 um2 of spares, 2.79% of the synthesized 465400 um2 against 1%
      to 3%
    check_spares: 4 passed, 0 failed
    SBY  7:55:20 [build/formal/regfile_gating] DONE (PASS, rc=0)
    banned_cells: no banned cell among 64569 instances of build/flow/7_eco.v
    slack_gate: 7_eco PASS, 10 figures

The release run, which allows nothing open, failed on the die-area goal alone, as the releases
before it did::

    PASS  bench        16 of 16 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 94 s
    PASS  mutants      2 of 2 items passed, 316 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL asmara_tdc (not signed off): 29 passed; failed: goals; not applicable: frozen,
      rebuilt, levels, faults

At a release the extra bench of ``tests/power/`` does not count, and coverage and mutants passed
on the design's own bench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - Setup slack, ss (worst: recovery at a bank's ``init_active``)
     - +0.666 ns
     - +0.422 ns (base)
   * - Hold slack, ss, tt and ff
     - +0.347, +0.148 and +0.057 ns
     - +0.235, +0.090 and +0.035 ns
   * - Insertion delay at ss
     - 2.750 to 3.238 ns
     - 3.467 to 3.966 ns
   * - Skew at ss and ff, sign-off's own
     - 0.488 and 0.177 ns, 0.497 ns
     - 0.499 and 0.188 ns, 0.491 ns
   * - Clock pin slew at tt
     - 149.1 ps (at most 150)
     - 142.7 ps
   * - Hold buffers
     - 1.53% of the cell area
     - 1.33%
   * - Static IR drop
     - 0.03% (0.57 mV)
     - 0.04% (0.77 mV)
   * - Cell area, placed cells
     - 737,401 um2, 64,555
     - 754,668 um2, 64,296
   * - Synthesized cells
     - 39,895
     - 40,047
   * - Coverage, mutants
     - lines 100%, branches 99.3%; 29 of 30 and 20 of 20
     - the same

Power before and after
----------------------

Sign-off's power on the workload, at the typical corner with the layout's parasitics, by kind and
by unit from ``scripts/power_report.py`` on each release's sign-off. The macros' own figures of
36.0 mW are in both totals and in neither table below.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.2 (mW)
     - Release 1.3 (mW)
   * - SRAM macros, their view
     - 67.91
     - 38.24
   * - Clock tree
     - 24.33
     - 23.65
   * - Clock gates
     - 2.00
     - 2.37
   * - Registers
     - 32.54
     - 30.78
   * - Other logic
     - 20.21
     - 19.71
   * - Leakage, in the above
     - 0.20
     - 0.20
   * - Total, with the macros' 36.0 mW
     - 183.0
     - 150.7

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2 (mW)
     - Release 1.3 (mW)
   * - Histogram bank
     - 50.90
     - 28.53
   * - Correction table, with the lookup registers
     - 32.79
     - 25.07
   * - Clock tree
     - 24.33
     - 23.65
   * - Hit buffer
     - 10.72
     - 10.60
   * - Flight calculator and start join
     - 8.04
     - 8.24
   * - Port capture
     - 7.18
     - 7.32
   * - Encoder
     - 4.24
     - 4.40
   * - Register file
     - 2.69
     - 0.96
   * - Readout
     - 1.49
     - 1.47
   * - Sweep controller
     - 1.36
     - 1.35
   * - Crossbar
     - 1.34
     - 1.33
   * - Spare cells
     - 1.09
     - 1.09
   * - APB bridge
     - 0.64
     - 0.57
   * - Coarse counter, ports and scan
     - 0.18
     - 0.14

The banks and tables lost 29.7 mW of SRAM edges between them. The register file's registers
draw 0.53 mW where they drew 2.30 mW; its configuration gates passed at most 0.1% of the edges
and its drop-counter gates 44%. The pipeline units moved by under 0.2 mW each with the new
placement.

Views
-----

``make views`` wrote the hand-off set under ``build/views`` (GDS, LEF, netlist, Liberty and SPEF
at three corners, both modes' SDC, the don't-use list and the banned-cell report), and
``make handoff-sta`` timed it in fresh sessions::

    handoff-sdc func PASS: build/views/asmara_tdc_func.sdc written, 4737 commands, 3138 port
      delays on 2 clocks, reference pins within 0.0117 ns of the mean at ss_100C_1v60,
      tt_025C_1v80, ff_n40C_1v95
    mode   corner        setup_wns_ns  hold_wns_ns
    func   ss_100C_1v60      0.665584     0.346323
    func   tt_025C_1v80      2.741687     0.147589
    func   ff_n40C_1v95      3.519790     0.058570
    shift  ss_100C_1v60     10.327727     0.346323
    shift  tt_025C_1v80     14.887235     0.147589
    shift  ff_n40C_1v95     16.574959     0.058570

Against sign-off's own worst slacks (setup +0.6656, +2.7407 and +3.5200 ns, hold +0.3471, +0.1476
and +0.0574 ns) the hand-off set differs by at most 1.2 ps.

Not checked
-----------

Density rules and the inside of the SRAM macros are not checked. Timing and power through the
SRAMs rest on their typical view with a 10% derate and are estimates. Power was measured on the
workload run alone.
