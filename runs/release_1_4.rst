Release 1.4
===========

Release 1.4 adds the 125 MHz grade on the layout that serves the 100 MHz instrument: sign-off times
``tdc_clk`` at 10 ns in ``func`` and at 8 ns in ``func125``, with the same port budgets in
nanoseconds, and synthesis and every repair of the layout aim at 8 ns. Its RTL changes are the
readout's port group, ``OFFSET`` and ``SHIFT`` held per window with ``OFFSET`` folded into the
window's start time, and stop 0's code-density source taken after the encoders (specification,
"125 MHz grade"; run record "125 MHz speed grade"). The runs below were made on a clean checkout
of commit ``5fdd4fe`` beside the locked files, one after the other: ``make signoff``, which
rebuilt the design from the RTL to GDS, signed it off and ran the project's own checks in 17 min
40 s, then the sign-off command's release run, then ``make views``, ``make handoff-sta`` and
``make signoff-power125``. The README and documents were brought to these figures in the
commits after ``5fdd4fe``, which change no RTL, constraint or flow file. CI's run of ``a74d26b``
rebuilt the same ECO database byte for byte and passed, lock included. The checkout's ECO database equals, byte for byte, that of the run in
the working tree that recorded ``runs/signoff.csv``.

Sign-off
--------

``make signoff`` gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        69 of 69 items passed, 76 s
    PASS  power        4 of 4 items passed, 240 s
    PASS  clocks       24 of 24 items passed, 304 s
    PASS  mutants      2 of 2 items passed, 354 s
    PASS  lvs          11 of 11 items passed, 389 s
    PASS  drc          3 of 3 items passed, 666 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06) [open, with the reason in
      signoff/pending]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN asmara_tdc (not signed off): 29 passed; open: goals; not applicable: frozen,
      rebuilt, levels, faults

Slack items cover the three modes at the three corners. The power goal passed at 151.2 mW
against 165.0 mW at 100 MHz. The project's own checks passed, apart from the utilization at the
floorplan, which the pending list names::

    scan-sim PASS: 16 chains, 13016 flops, 813 to 814 stages, 1070 shift cycles, no bit wrong
    xprop PASS: rtl 38143 samples clean, netlist 38143 samples clean
    clock-latency ss_100C_1v60 func PASS: insertion 3.092 to 3.541 ns at 13151 flop and 28 SRAM
      clock pins, skew 0.449 ns, parasitics from 7_eco.slow.spef
    clock-latency tt_025C_1v80 func PASS: insertion 1.677 to 1.983 ns at 13151 flop and 28 SRAM
      clock pins, skew 0.307 ns, clock pin slew up to 134.8 ps, parasitics from 7_eco.typical.spef
    clock-latency ff_n40C_1v95 func PASS: insertion 1.123 to 1.345 ns at 13151 flop and 28 SRAM
      clock pins, skew 0.222 ns, parasitics from 7_eco.fast.spef
    clock-latency PASS: every corner and mode within 4.0 ns (3.8 ns at ss) and 0.6 ns skew, clock
      pins within 140 ps at tt
    hold-buffers PASS: build/flow/7_eco.v has 1839 hold buffers (hold*) of 7569 um2, 1.03% of
      731505 um2 in 60673 cells, limit under 2.0%
    check_floorplan OPEN utilization_floorplan: synthesized cells fill 24.6% against 56% +-2, the
      core set by arrangement_width
    check_floorplan: 17 passed, 0 failed, 1 open
    check_spares: 4 passed, 0 failed
    SBY [build/formal/regfile_gating] DONE (PASS, rc=0)
    banned_cells: no banned cell among 60687 instances of build/flow/7_eco.v
    slack_gate: 7_eco PASS, 10 figures

The release run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 345 s
            note: survivor 108 (control): rtl/start_join.sv:61: 'start_opens && queue_kept == 2'd1'
      stuck at 0 as the condition of 'if (start_opens && queue_kept == 2'd1) begin'
    PASS  drc          3 of 3 items passed, 699 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL asmara_tdc (not signed off): 29 passed; failed: goals; not applicable: frozen,
      rebuilt, levels, faults

It fails on the die-area goal alone. At a release only the locked bench counts for mutants, and
it leaves the queue's second entry unreached, so the mutant above survives there (19 of 20 in
control logic against a bar of 14); the extra bench's ``short_windows`` run catches it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 100 MHz (``func``)
     - 125 MHz (``func125``)
   * - Setup slack at ss, tt and ff
     - +2.238, +3.315 and +3.688 ns
     - +0.238, +1.516 and +1.965 ns
   * - Hold slack at ss, tt and ff
     - +0.101, +0.067 and +0.015 ns
     - the same
   * - Latency, capture to SRAM write, uncontended
     - 14 cycles, 140 ns
     - 14 cycles, 112 ns
   * - Throughput
     - 4.00 hits a cycle, 400 million a second
     - 4.00 hits a cycle, 500 million a second
   * - Power on the workload
     - 151.2 mW
     - 180.0 mW

The power at 125 MHz comes from ``make signoff-power125``, which runs sign-off's power check in
``func125`` on the locked bench's workload at 8 ns. That bench clocks ``pclk`` at half the
``tdc_clk`` rate, so the check fails its item on the ``pclk`` period and counts the ``pclk``
half's 0.6 mW about 0.1 mW high::

    pass total 180 mW on the run test=workload +period_ns=8.0, mode func125, corner tt_025C_1v80
    pass period/tdc_clk the workload test=workload +period_ns=8.0 runs tdc_clk at 8 ns, and the
      mode func125 signs it off at 8 ns
    fail period/pclk the workload test=workload +period_ns=8.0 runs pclk at 16.022 ns, and the mode
      func125 signs it off at 20 ns
    power125 cells 144.00 mW, with the macros' 36.0 mW 180.00 mW

Worst slack of each path class at 8 ns on this layout, against release 1.3's layout timed at
8 ns (``scripts/speed_grade.py`` on sign-off's database and slow-corner parasitics, in ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3
     - Release 1.4
   * - Reset recovery and removal
     - -1.334
     - +0.598
   * - Crossing bounds
     - -1.180
     - over +2
   * - Clock-gate enables
     - -0.675
     - +0.582
   * - ``rd_ready``
     - -1.267
     - +0.375
   * - SRAM read data
     - +1.143
     - +1.371
   * - Bank read-modify-write
     - -0.560
     - +0.738
   * - Encoder
     - -1.262
     - +0.238
   * - Correction add
     - -0.843
     - +0.598
   * - Flight subtract and window
     - -1.172
     - +0.441
   * - Crossbar arbitration
     - -0.621
     - +0.717
   * - Hit-buffer pointers
     - -0.682
     - +0.545
   * - Readout start and stream
     - -1.100
     - +0.438
   * - Register file and APB bridge
     - -1.108
     - +0.319
   * - Sweep controller
     - -1.206
     - +0.373
   * - Coarse counter
     - -0.806
     - +0.655
   * - Failing endpoints, total negative slack
     - 835, -348.9
     - 0, 0

Hand-off
--------

``make views`` wrote the hand-off set under ``build/views``, with each mode's constraints
standing alone::

    handoff-sdc func PASS: build/views/asmara_tdc_func.sdc written, 4739 commands, 3138 port delays
      on 2 clocks, reference pins within 0.0009 ns of the mean at ss_100C_1v60, tt_025C_1v80,
      ff_n40C_1v95
    handoff-sdc func125 PASS: build/views/asmara_tdc_func125.sdc written, 4739 commands, 3138 port
      delays on 2 clocks, reference pins within 0.0009 ns of the mean at the three corners
    handoff-sdc shift PASS: build/views/asmara_tdc_shift.sdc written, 4737 commands, 3140 port
      delays on 2 clocks, reference pins within 0.0009 ns of the mean at the three corners

``make handoff-sta`` timed the netlist, each corner's SPEF and each mode's SDC in fresh sessions,
within 1 ps of sign-off's figures::

    mode   corner        setup_wns_ns  hold_wns_ns
    func   ss_100C_1v60      2.238200     0.100784
    func   tt_025C_1v80      3.315414     0.067670
    func   ff_n40C_1v95      3.688030     0.015214
    func125 ss_100C_1v60      0.238200     0.100784
    func125 tt_025C_1v80      1.516174     0.067670
    func125 ff_n40C_1v95      1.966056     0.015214
    shift  ss_100C_1v60     11.241817     0.100784
    shift  tt_025C_1v80     15.308292     0.067670
    shift  ff_n40C_1v95     16.914034     0.015214

Not checked
-----------

Density rules and the inside of the SRAM macros are not checked, and timing and power through the
SRAMs rest on their typical view. The static drop was measured at 100 MHz only. The release run
allows nothing open, so it fails on the die-area goal, as in releases 1.0 to 1.3.
