Release 1.6
===========

Release 1.6 rebuilds the clock tree of both levels at the cause of release 1.5's late bank 3
branch (run record "Clock skew at its cause"), gives the bench's ``pclk`` its own period of 20 ns,
and answers release 1.5's surviving mutants with new tests and formal proofs. Both levels keep
their RTL and synthesized netlists, byte for byte. The runs below were made on a clean checkout of
commit ``0859172`` beside the locked files, one after the other: ``make signoff``, which rebuilt
both levels from the RTL to GDS, signed them off and ran the project's own checks in 98
min, then the sign-off command's release run of each level, then ``make signoff-power125``,
``make views`` and ``make handoff-sta``. CI (``make ci``) ran on another clean checkout of the same
commit beside the first hour of ``make signoff`` and passed in 59 min. The README and documents
were brought to these figures in the commits after ``0859172``, which change no RTL, bench,
constraint or flow file.

An earlier ``make signoff`` of commit ``b69deff`` failed the block's record check on one figure,
``excepted_endpoints: 11354, recorded as 11350``, since ``runs/signoff.csv`` still held release
1.5's figures. The record was renewed from runs on the working tree's layouts, which equal the
release's byte for byte, and ``0859172`` commits it.

Sign-off
--------

``make signoff`` gave for the block::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 186 s
    PASS  electrical   28 of 28 items passed, 276 s
    PASS  slack        69 of 69 items passed, 292 s
    PASS  power        4 of 4 items passed, 1047 s
    PASS  clocks       24 of 24 items passed, 1217 s
    PASS  mutants      2 of 2 items passed, 1309 s
    PASS  lvs          11 of 11 items passed, 1413 s
    PASS  drc          3 of 3 items passed, 2266 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06) [open, with the reason in
      signoff/pending]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN asmara_tdc (not signed off): 29 passed; open: goals; not applicable: frozen,
      rebuilt, levels, faults

and for the derivative::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  electrical   28 of 28 items passed, 160 s
    PASS  slack        69 of 69 items passed, 180 s
    PASS  clocks       24 of 24 items passed, 464 s
    PASS  power        4 of 4 items passed, 480 s
    PASS  mutants      2 of 2 items passed, 691 s
    PASS  lvs          11 of 11 items passed, 872 s
    PASS  drc          3 of 3 items passed, 1344 s
    N/A   goals        no [[goal]] has a bound
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS asmara_tdc4: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The project's own checks passed at both levels, apart from the utilization at the floorplan and
the clock branches, which the pending list names::

    scan-sim PASS: 16 chains, 13016 flops, 813 to 814 stages, 1070 shift cycles, no bit wrong
    xprop PASS: rtl 38143 samples clean, netlist 38143 samples clean
    clock-latency PASS: every corner and mode within 4.0 ns (3.8 ns at ss) and 0.6 ns skew (0.50
      ns at ss), clock pins within 140 ps at tt
    clock-branches OPEN: 6 of 25 branches end more than 0.05 ns from the tree step's estimate
      (table_north, bank_1, bank_0, bank_0_sram1, bank_0_sram2, table_north_sram1)
    hold-buffers PASS: build/flow/7_eco.v has 2236 hold buffers (hold*) of 9126 um2, 1.25% of
      728584 um2 in 61638 cells, limit under 2.0%
    check_floorplan OPEN utilization_floorplan: synthesized cells fill 24.6% against 56% +-2, the
      core set by arrangement_width
    check_floorplan: 17 passed, 0 failed, 1 open
    check_spares: 4 passed, 0 failed
    SBY [build/formal/regfile_gating] DONE (PASS, rc=0)
    mutant-proofs PASS: 7 proofs at N_STOP=10
    banned_cells: no banned cell among 61652 instances of build/flow/7_eco.v
    slack_gate: 7_eco PASS, 10 figures

    scan-sim PASS: 16 chains, 6557 flops, 408 to 410 stages, 666 shift cycles, no bit wrong
    xprop PASS: rtl 38123 samples clean, netlist 38123 samples clean
    clock-latency PASS: every corner and mode within 4.0 ns (3.8 ns at ss) and 0.6 ns skew (0.50
      ns at ss), clock pins within 140 ps at tt
    clock-branches OPEN: 2 of 23 branches end more than 0.05 ns from the tree step's estimate
      (bank_3, bank_0_sram2)
    hold-buffers PASS: build/asmara_tdc4/flow/7_eco.v has 1111 hold buffers (hold*) of 4566 um2,
      1.19% of 385117 um2 in 29170 cells, limit under 2.0%
    check_floorplan OPEN utilization_floorplan: synthesized cells fill 15.8% against 56% +-2, the
      core set by arrangement_height
    check_floorplan: 17 passed, 0 failed, 1 open
    check_spares: 4 passed, 0 failed
    SBY [build/asmara_tdc4/formal/regfile_gating] DONE (PASS, rc=0)
    mutant-proofs PASS: 7 proofs at N_STOP=4
    banned_cells: no banned cell among 29181 instances of build/asmara_tdc4/flow/7_eco.v
    slack_gate: 7_eco PASS, 10 figures

The derivative has 2,830 fewer placed cells than in release 1.5 at almost the same cell area
(385,117 against 385,846 um2). The difference arises in the repairs after the tree step: its
``6_final`` has 1,550 plain inverters against 3,925, and 5,673 buffers against 5,965, where the
placed netlists before the tree step are the same.

The release runs::

    asmara_tdc
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 133 s
    PASS  mutants      2 of 2 items passed, 960 s
            note: survivor 9 (all): rtl/regfile.sv:277: u_regfile.refuse_count[11] stuck at 0 in
      '&refuse_count[k]', in the logic of u_regfile.refuse_load
            note: survivor 29 (all): rtl/therm_encoder.sv:106: g_encoder[9].u_encoder.out_valid is
      never reset
    PASS  drc          3 of 3 items passed, 2116 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL asmara_tdc (not signed off): 29 passed; failed: goals; not applicable: frozen,
      rebuilt, levels, faults

    asmara_tdc4
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 563 s
            note: survivor 9 (all): rtl/sync_2ff.sv:12: u_tdc.u_bridge_tdc.u_req_sync.first_stage
      is never reset
            note: survivor 17 (all): rtl/sram_512x32.sv:36: ...p0_wdata[23] stuck at 0
            note: survivor 98 (control): rtl/start_join.sv:61: 'queue_kept == 2'd1' stuck at 1
            note: survivor 110 (control): rtl/correction_table.sv:66: '!a_valid' stuck at 1
    PASS  drc          3 of 3 items passed, 1309 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS asmara_tdc4: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The block's release run fails on the die-area goal alone, as in releases 1.0 to 1.5, since a
release run allows nothing open. The derivative passes. The block's bench took 45.1 s in its
release run, which ran alone. At a release only the locked bench counts for mutants. The block's
two survivors are the refusal counter's saturation, whose test runs only with ``+saturation``,
and the encoder's valid flag, which a proof shows no reset can expose. Of the derivative's four,
three are answered by proofs and bank 3's bit 23 stays listed (verification document, "Survivors
at release 1.6"). Release 1.5 left three survivors in the block and six in the derivative.

Figures
-------

Each change is against release 1.5 (run record "Release 1.5").

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asmara_tdc``
     - Change
     - ``asmara_tdc4``
     - Change
   * - Placed cells
     - 61,638
     - -351
     - 29,170
     - -2,830
   * - Setup slack at ss, 100 MHz and 125 MHz
     - +2.151 and +0.321 ns
     - +0.242 and +0.093 ns
     - +2.336 and +0.336 ns
     - +0.618 and -0.196 ns
   * - Hold slack at ss, tt and ff
     - +0.179, +0.088 and +0.017 ns
     - -0.006, +0.012 and 0.000 ns
     - +0.260, +0.118 and +0.045 ns
     - -0.001, +0.005 and +0.005 ns
   * - Hold at ff on the interpolator inputs
     - +0.0175 ns
     - +0.0002 ns
     - +0.0470 ns
     - +0.0024 ns
   * - Insertion delay at ss
     - 3.237 to 3.623 ns
     - +0.131 and -0.066 ns
     - 2.687 to 3.094 ns
     - -0.023 and -0.017 ns
   * - Skew at ss, tt and ff, project's check
     - 0.387, 0.284 and 0.204 ns
     - -0.196, -0.046 and -0.002 ns
     - 0.407, 0.219 and 0.151 ns
     - +0.007, -0.025 and -0.013 ns
   * - Skew, sign-off's ``clock_skew_ns``
     - 0.442 ns
     - -0.179 ns
     - 0.404 ns
     - not recorded in release 1.5
   * - Clock pin slew at tt
     - 130.3 ps
     - -5.5 ps
     - 128.5 ps
     - -5.7 ps
   * - Hold buffers
     - 2,236, 1.25%
     - -466, -0.25 points
     - 1,111, 1.19%
     - -38, -0.04 points
   * - ``rd_ready`` to the readout registers, ss, 125 MHz
     - +0.436 ns
     - -0.104 ns
     - +1.397 ns at tt
     - -0.110 ns
   * - Readout registers to the outputs, ss, 125 MHz
     - +1.178 ns
     - +0.101 ns
     - +1.071 ns
     - +0.095 ns
   * - Power on the workload, 100 MHz and 125 MHz
     - 151.5 and 180.0 mW
     - +1.1 and +1.0 mW
     - 103.1 and 121.2 mW
     - -0.3 and -0.6 mW
   * - Static IR drop
     - 0.03%
     - none
     - 0.03%
     - none
   * - Sign-off bench, ``rtl_simulation_s``
     - 40.4 s, with CI running beside it; 45.1 s in the release run
     - +6.0 s (release 1.5: 34.4 s)
     - 17.7 s
     - +2.3 s (release 1.5: 15.4 s)
   * - Mutants, all and control, with the extra bench
     - 29 of 30, 20 of 20
     - the same
     - 28 of 30, 18 of 20
     - +2 of 30, the same

The power at 125 MHz comes from ``make signoff-power125``, which runs sign-off's power check in
``func125`` on the bench's workload at 8 ns. With ``pclk`` at its own 20 ns every item passes at
both levels::

    pass total 180 mW on the run test=workload +period_ns=8.0, mode func125, corner tt_025C_1v80
    pass period/tdc_clk the workload test=workload +period_ns=8.0 runs tdc_clk at 8 ns, and the
      mode func125 signs it off at 8 ns
    pass period/pclk the workload test=workload +period_ns=8.0 runs pclk at 20.028 ns, and the mode
      func125 signs it off at 20 ns
    power125 cells 144.00 mW, with the macros' 36.0 mW 180.00 mW

and for the derivative::

    pass total 121.2 mW on the run test=workload +period_ns=8.0, mode func125, corner tt_025C_1v80
    pass period/pclk the workload test=workload +period_ns=8.0 runs pclk at 20.028 ns, and the mode
      func125 signs it off at 20 ns
    power125 cells 91.25 mW, with the macros' 30.0 mW 121.25 mW

Release 1.5's figures of 179.0 and 121.8 mW came from a bench that ran ``pclk`` at 16 ns, which
counted the ``pclk`` half's share about 25% high.

Hand-off
--------

``make views`` wrote each level's hand-off set, under ``build/views`` and
``build/asmara_tdc4/views``, with each mode's constraints standing alone::

    handoff-sdc func PASS: build/views/asmara_tdc_func.sdc written, 4739 commands, 3138 port delays
      on 2 clocks, reference pins within 0.0027 ns of the mean at ss_100C_1v60, tt_025C_1v80,
      ff_n40C_1v95
    handoff-sdc func PASS: build/asmara_tdc4/views/asmara_tdc4_func.sdc written, 2417 commands,
      1590 port delays on 2 clocks, reference pins within 0.0037 ns of the mean at ss_100C_1v60,
      tt_025C_1v80, ff_n40C_1v95

``make handoff-sta`` timed each level's netlist, each corner's SPEF and each mode's SDC in fresh
sessions. Setup matches sign-off's within 4 ps at both levels, and hold at ff reads +0.019 and
+0.042 ns against sign-off's +0.017 and +0.045 ns::

    asmara_tdc
    mode   corner        setup_wns_ns  hold_wns_ns
    func   ss_100C_1v60      2.150656     0.176199
    func   ff_n40C_1v95      3.604236     0.018973
    func125 ss_100C_1v60      0.321080     0.176199
    func125 tt_025C_1v80      1.494429     0.090778
    shift  ff_n40C_1v95     17.204823     0.018973

    asmara_tdc4
    mode   corner        setup_wns_ns  hold_wns_ns
    func   ss_100C_1v60      2.331957     0.263682
    func   ff_n40C_1v95      3.692811     0.042084
    func125 ss_100C_1v60      0.331957     0.263682
    func125 tt_025C_1v80      1.397713     0.116577
    shift  ff_n40C_1v95     16.433140     0.042084

What is open
------------

The block's die area stays open, as in every release. Both levels' utilization at the floorplan
and their clock branches against the tree step's estimate stand in ``signoff/pending``. The
block's ``rd_ready`` keeps less of release 1.5's gain, and the block's bench takes over 40 s,
as the README's status gives. The derivative's setup slack at 125 MHz fell by 0.196 ns to
+0.336 ns with the new tree's repairs; it is still met.
