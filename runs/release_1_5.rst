Release 1.5
===========

Release 1.5 adds the four-channel derivative ``asmara_tdc4`` beside the block ``asmara_tdc``
(specification, "Four-channel derivative"), and places the readout's port group of both levels by
a region at the east pins. The block keeps release 1.4's RTL and synthesized netlist. The runs
below were made on a clean checkout of commit ``dd059ed`` beside the locked files, one after the
other: ``make signoff``, which rebuilt both levels from the RTL to GDS, signed them off and ran
the project's own checks in 75 min (with the block's hand-off views made beside it), then the sign-off command's release run of each
level, then ``make views``, ``make handoff-sta`` and ``make signoff-power125``. The README and
documents were brought to these figures in the commits after ``dd059ed``, which change no RTL,
constraint or flow file.

Changes to the layout
---------------------

The block's synthesized netlist equals, byte for byte, that of release 1.4 rebuilt from
``5fdd4fe`` on the same machine, and ``make equiv-release`` proves the present netlist equal to
release 1.4's RTL.

The readout's port group, the registers that drive ``rd_data``, ``rd_valid`` and ``rd_last`` and
those that ``rd_ready`` steers, is found by query from the ports and placed in a region 60 um deep
along the east edge, spanning the readout pins with 20 um to spare. Release 1.4 placed it freely,
664 um from the pins. On sign-off's database and slow-corner parasitics, with
``scripts/speed_grade.tcl`` on release 1.4 rebuilt from ``5fdd4fe`` and on this release, the
block gained:

.. list-table::
   :header-rows: 1

   * - Path at ss
     - Release 1.4, 8 ns
     - Release 1.5, 8 ns
     - Release 1.4, 10 ns
     - Release 1.5, 10 ns
   * - ``rd_ready`` to the readout's registers
     - +0.375
     - +0.540
     - +2.375
     - +2.540
   * - Readout registers to ``rd_data``, ``rd_valid``, ``rd_last``
     - +0.610 (``rd_valid``)
     - +1.077 (``rd_data[12]``)
     - +2.610
     - +3.077

The derivative has the region from its first layout, so it has no figure without it. Its
``rd_ready`` paths keep +1.507 ns at tt and its outputs +0.976 ns at ss at 8 ns (sign-off's
``func125`` items).

The new placement left two findings in the block that the ECO stage now mends, both by rules
that serve either level:

* Two leaf buffers of the south table's tree gave their registers 147.2 ps of clock edge at tt,
  over the project's 140 ps. The ECO now takes every tree driver whose register clock pins see
  more than 0.21 ns at ss on sign-off's extraction, or whose tree loads see more than 0.45 ns,
  to the next size, ahead of its hold check. In the derivative this caught a clkbuf_1 of bank
  3's tree that drove its net to 0.52 ns at ss, which had failed sign-off's electrical check in
  all three modes, and a leaf of bank 2 at 144 ps at tt.
* Hold at ff on the interpolator inputs read +0.016 ns on sign-off's extraction and -0.004 ns on
  the flow's own, which CI's slack gate reads. The ECO's hold repair had padded every end that
  met hold narrowly too, 2,323 buffers for 19 ends in a trial. It now puts one plain buffer in
  front of each end under the margin, checked again on the flow's own extraction after routing,
  which added 52 buffers in the block and none in the derivative.

.. list-table::
   :header-rows: 1

   * - Figure of the block
     - Before
     - After
   * - Clock pin slew at tt
     - 147.2 ps
     - 135.8 ps
   * - Hold at ff, flow's extraction
     - -0.004 ns
     - +0.010 ns
   * - Hold at ff, sign-off
     - passed (the run was stopped before its report was written)
     - +0.017 ns
   * - Hold buffers
     - 2,650, 1.48%
     - 2,702, 1.50%

The block's skew rose from 0.449 ns in release 1.4 to 0.583 ns at ss, inside 0.6 ns. The latest
sinks are bank 3's registers at up to 3.689 ns, whose routed branch came out 0.12 ns later than
the tree step estimated, where release 1.4's came out 0.03 ns later. Nothing further was tried on
it.

Sign-off
--------

``make signoff`` gave for the block::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 188 s
    PASS  slack        69 of 69 items passed, 205 s
    PASS  power        4 of 4 items passed, 748 s
    PASS  clocks       24 of 24 items passed, 896 s
    PASS  mutants      2 of 2 items passed, 1043 s
    PASS  lvs          11 of 11 items passed, 1117 s
    PASS  drc          3 of 3 items passed, 1823 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06) [open, with the reason in
      signoff/pending]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN asmara_tdc (not signed off): 29 passed; open: goals; not applicable: frozen,
      rebuilt, levels, faults

and for the derivative::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 126 s
    PASS  slack        69 of 69 items passed, 131 s
    PASS  clocks       24 of 24 items passed, 337 s
    PASS  power        4 of 4 items passed, 365 s
    PASS  mutants      2 of 2 items passed, 541 s
    PASS  lvs          11 of 11 items passed, 658 s
    PASS  drc          3 of 3 items passed, 1149 s
    N/A   goals        no [[goal]] has a bound
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS asmara_tdc4: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Both ECO databases equal, byte for byte, those of the runs in the working tree that recorded
``runs/signoff.csv``. The project's own checks passed at both levels, apart from the utilization
at the floorplan, which the pending list names::

    scan-sim PASS: 16 chains, 13016 flops, 813 to 814 stages, 1070 shift cycles, no bit wrong
    xprop PASS: rtl 38143 samples clean, netlist 38143 samples clean
    clock-latency PASS: every corner and mode within 4.0 ns (3.8 ns at ss) and 0.6 ns skew, clock
      pins within 140 ps at tt
    hold-buffers PASS: build/flow/7_eco.v has 2702 hold buffers (hold*) of 10940 um2, 1.50% of
      728058 um2 in 61989 cells, limit under 2.0%
    check_floorplan OPEN utilization_floorplan: synthesized cells fill 24.6% against 56% +-2, the
      core set by arrangement_width
    check_floorplan: 17 passed, 0 failed, 1 open
    check_spares: 4 passed, 0 failed
    SBY [build/formal/regfile_gating] DONE (PASS, rc=0)
    banned_cells: no banned cell among 62003 instances of build/flow/7_eco.v
    slack_gate: 7_eco PASS, 10 figures

    scan-sim PASS: 16 chains, 6557 flops, 408 to 410 stages, 666 shift cycles, no bit wrong
    xprop PASS: rtl 38123 samples clean, netlist 38123 samples clean
    clock-latency PASS: every corner and mode within 4.0 ns (3.8 ns at ss) and 0.6 ns skew, clock
      pins within 140 ps at tt
    hold-buffers PASS: build/asmara_tdc4/flow/7_eco.v has 1149 hold buffers (hold*) of 4753 um2,
      1.23% of 385846 um2 in 32000 cells, limit under 2.0%
    check_floorplan OPEN utilization_floorplan: synthesized cells fill 15.8% against 56% +-2, the
      core set by arrangement_height
    check_floorplan: 17 passed, 0 failed, 1 open
    check_spares: 4 passed, 0 failed
    SBY [build/asmara_tdc4/formal/regfile_gating] DONE (PASS, rc=0)
    banned_cells: no banned cell among 32011 instances of build/asmara_tdc4/flow/7_eco.v
    slack_gate: 7_eco PASS, 10 figures

The release runs::

    asmara_tdc
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1149 s
            note: survivor 9 (all): rtl/regfile.sv:277: u_regfile.refuse_count[11] stuck at 0 in
      '&refuse_count[k]', in the logic of u_regfile.refuse_load
            note: survivor 29 (all): rtl/therm_encoder.sv:106: g_encoder[9].u_encoder.out_valid is
      never reset
            note: survivor 108 (control): rtl/start_join.sv:61: 'start_opens && queue_kept == 2'd1'
      stuck at 0 as the condition of 'if (start_opens && queue_kept == 2'd1) begin'
    PASS  drc          3 of 3 items passed, 2088 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL asmara_tdc (not signed off): 29 passed; failed: goals; not applicable: frozen,
      rebuilt, levels, faults

    asmara_tdc4
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 499 s
    PASS  drc          3 of 3 items passed, 1192 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS asmara_tdc4: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The block's release run fails on the die-area goal alone, as in releases 1.0 to 1.4, since a
release run allows nothing open. The derivative passes. At a release only the locked bench counts
for mutants; the block's three survivors and the derivative's six are explained in the
verification document.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asmara_tdc``
     - ``asmara_tdc4``
   * - Synthesized cells, placed cells
     - 38,920 and 61,989
     - 19,805 and 32,000
   * - SRAM macros
     - 14 (6 tables, 8 bank)
     - 11 (3 tables, 8 bank)
   * - Die
     - 2,226.74 x 2,890.48 um, 6.436 mm\ :sup:`2`
     - 2,028.48 x 2,632.08 um, 5.339 mm\ :sup:`2`
   * - Utilization at the floorplan, after placement
     - 24.6%, 35.4%
     - 15.8%, 23.2%
   * - Setup slack at ss, 100 MHz and 125 MHz
     - +1.909 and +0.228 ns
     - +1.718 and +0.532 ns
   * - Hold slack at ss, tt and ff
     - +0.185, +0.076 and +0.017 ns
     - +0.261, +0.113 and +0.040 ns
   * - Insertion delay at ss, tt and ff
     - 3.106 to 3.689, 1.738 to 2.068, 1.183 to 1.389 ns
     - 2.710 to 3.111, 1.503 to 1.747, 1.019 to 1.183 ns
   * - Skew at ss, tt and ff
     - 0.583, 0.330 and 0.206 ns
     - 0.400, 0.244 and 0.164 ns
   * - Clock pin slew at tt
     - 135.8 ps
     - 134.2 ps
   * - Power on the workload, 100 MHz and 125 MHz
     - 150.4 and 179.0 mW
     - 103.4 and 121.8 mW
   * - Latency, capture to SRAM write, uncontended
     - 14 cycles
     - 14 cycles
   * - Sustained rate, bench workload
     - 4.00 hits a cycle
     - 4.00 hits a cycle; 3.99 with uniform codes

The power at 125 MHz comes from ``make signoff-power125``, which runs sign-off's power check in
``func125`` on the locked bench's workload at 8 ns. That bench clocks ``pclk`` at half the
``tdc_clk`` rate, so the check fails its item on the ``pclk`` period at both levels::

    pass total 179 mW on the run test=workload +period_ns=8.0, mode func125, corner tt_025C_1v80
    fail period/pclk the workload test=workload +period_ns=8.0 runs pclk at 16.022 ns, and the mode
      func125 signs it off at 20 ns
    power125 cells 143.01 mW, with the macros' 36.0 mW 179.01 mW

    pass total 121.8 mW on the run test=workload +period_ns=8.0, mode func125, corner tt_025C_1v80
    power125 cells 91.76 mW, with the macros' 30.0 mW 121.76 mW

Hand-off
--------

``make views`` wrote each level's hand-off set, under ``build/views`` and
``build/asmara_tdc4/views``, with each mode's constraints standing alone::

    handoff-sdc func PASS: build/views/asmara_tdc_func.sdc written, 4739 commands, 3138 port delays
      on 2 clocks, reference pins within 0.0016 ns of the mean at ss_100C_1v60, tt_025C_1v80,
      ff_n40C_1v95
    handoff-sdc func PASS: build/asmara_tdc4/views/asmara_tdc4_func.sdc written, 2417 commands,
      1590 port delays on 2 clocks, reference pins within 0.0096 ns of the mean at ss_100C_1v60,
      tt_025C_1v80, ff_n40C_1v95

``make handoff-sta`` timed each level's netlist, each corner's SPEF and each mode's SDC in fresh
sessions. The block's figures lie within 2 ps of sign-off's; the derivative's port paths within
7 ps (+0.527 against +0.532 ns in ``func125`` at ss), since its reference pins lie up to 9.6 ps
from the mean::

    asmara_tdc
    mode   corner        setup_wns_ns  hold_wns_ns
    func   ss_100C_1v60      1.908719     0.186563
    func   ff_n40C_1v95      3.480728     0.018010
    func125 ss_100C_1v60      0.227612     0.186563
    func125 tt_025C_1v80      1.559884     0.074673
    shift  ff_n40C_1v95     17.356363     0.018010

    asmara_tdc4
    mode   corner        setup_wns_ns  hold_wns_ns
    func   ss_100C_1v60      1.718330     0.268444
    func   ff_n40C_1v95      3.404714     0.039820
    func125 ss_100C_1v60      0.527461     0.268444
    func125 tt_025C_1v80      1.500410     0.113125
    shift  ff_n40C_1v95     16.995810     0.039820

Not checked
-----------

Density rules and the inside of the SRAM macros are not checked, and timing and power through the
SRAMs rest on their typical view. The static drop was measured at 100 MHz only. The derivative's
``rd_ready`` gain was not measured, since it has no layout without the region.
