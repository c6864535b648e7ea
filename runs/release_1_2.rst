Release 1.2
===========

Release 1.2 is the rows floorplan of release 1.1 with 77 spare-cell clusters in its base, closed
again and frozen, and one functional change made on that base in metal and vias alone: bit 5 of
``IRQ_STATUS`` and ``IRQ_ENABLE`` (``TRIG_IGNORED``) and version 2 in ``ID``. The runs below were
made on a clean checkout of commit ``9ab64d7``, one after the other: ``make signoff``, which
rebuilt the base from the RTL to GDS, signed it off, applied the change and signed that off, then
the sign-off command's release run on the change, then ``make views`` and ``make handoff-sta``.
The checkout's databases equal, byte for byte at every stage from the floorplan to the ECO, those
of the run in the working tree that recorded ``runs/signoff.csv``, so that run's figures are
the release's. The GDS files differ only in the dates that each structure carries. A later commit reworded a
comment in the flow's settings; CI's run of ``d53e39c`` rebuilt the base's and the change's
databases equal, byte for byte, to the release's. The lock check
reads the locked files from outside the checkout, so it was not applicable there; it passed in the
working tree and in CI.

A first such run, at ``75394bb``, gave the same two verdicts, but the change's own checks then
passed the patched design description to the project's checks. That made the patched RTL the
input of the base's synthesis, and on the clean checkout, where the patched copy was newer than
the base's netlist, make rebuilt the base from it and overwrote the base's layout while the
checks ran. The run was stopped before its release run, the four-state simulation now takes its
RTL under a name of its own (``9ab64d7``), and every figure below comes from the second run.

The base's die-area goal stays open, as in release 1.1, and the change keeps the base's outline.
The record "Spare cells and the metal-only change" gives the trial runs and the misses on the way.

Base
----

``make signoff`` gave for the base::

    PASS  structure    7 of 7 items passed, 26 s
    PASS  electrical   19 of 19 items passed, 67 s
    PASS  slack        45 of 45 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  lvs          11 of 11 items passed, 408 s
    PASS  drc          3 of 3 items passed, 742 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06) [open, with the reason in
      signoff/pending]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN asmara_tdc (not signed off): 28 passed; open: goals; not applicable: lock, frozen,
      rebuilt, levels, faults

and the project's own checks passed, apart from the utilization at the floorplan, which the
pending list names::

    scan-sim: 231 spare registers off the chains
    scan-sim PASS: 16 chains, 12733 flops, 795 to 796 stages, 1052 shift cycles, no bit wrong
    xprop PASS: rtl 38143 samples clean, netlist 38143 samples clean
    clock-latency PASS: every corner and mode within 4.0 ns and 0.6 ns skew
    hold-buffers PASS: build/flow/7_eco.v has 2529 hold buffers (hold*) of 10022 um2, 1.33% of
      754668 um2 in 64296 cells, limit under 2.0%
    check_floorplan OPEN utilization_floorplan: synthesized cells fill 24.7% against 56% +-2, the
      core set by arrangement_width
    check_floorplan: 17 passed, 0 failed, 1 open
    check_spares PASS clusters: 77 clusters, 0 without the planned mix
    check_spares PASS reach: 13354 registers, farthest 145.0 um from a cluster against 150 um, 0
      beyond
    check_spares PASS area: 13006.2 um2 of spares, 2.79% of the synthesized 465639 um2 against 1%
      to 3%
    check_spares PASS scan: 0 spare registers without a scan input or with a scan enable that is
      not tied
    check_spares: 4 passed, 0 failed
    banned_cells: no banned cell among 64310 instances of build/flow/7_eco.v
    slack_gate: 7_eco PASS, 10 figures

Change
------

The patched RTL was synthesized with the base's settings. It has 39,777 cells against the base's
40,047, since synthesis restructures the register file's read multiplexer, and
``build/eco/diff.rpt`` lists the logic in which it differs from the base's netlist::

    base build/synth/asmara_tdc.v: 40061 cells, 13352 registers
    changed build/eco/synth/asmara_tdc.v: 39791 cells, 13354 registers
    patterns 4096, half of them transfers to 34 register words
    register added u_regfile.irq_enable[5]
    register added u_regfile.irq_status[5]
    next state differs u_bridge_tdc.held_rdata[0]/D
    next state differs u_bridge_tdc.held_rdata[1]/D
    next state differs u_bridge_tdc.held_rdata[5]/D
    next state differs u_regfile.irq_pending/D
    cells without a counterpart in the base 64: 1 a211o_1, 1 a211o_2, 1 a21oi_1, 1 a21oi_2, 4
      a22o_1, 1 a22o_2, 18 a22oi_1, 1 a31oi_1, 2 a32o_1, 1 a32oi_1, 1 and2_1, 2 and4_1, 1 and4b_1,
      4 nand2_1, 1 nand2_2, 1 nand2b_1, 3 nand3_1, 1 nand4_1, 1 nor2_1, 3 nor2b_1, 1 nor3_1, 1
      nor4_1, 1 o211ai_1, 4 o21ai_1, 4 o22ai_1, 1 o2bb2a_1, 1 o41a_2, 1 or3_1, 1 or4b_1

The change stage found the base's nets by function (``build/flow/8_change_nets.log``) and used 20
spare cells of three clusters:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Beside
     - Cells used
   * - 33
     - the register file
     - two ``sdfrtp_1``, ``o21ai_1``, ``xor2_1``, two ``nand2_1``, ``mux2_1``, ``and2_1``,
       ``or2_1``, two ``inv_1``, ``nor2_1``, ``a21oi_1``, ``buf_2``
   * - 10
     - the response register of read data bit 5
     - ``inv_1``, ``or2_1``, ``and2_1``
   * - 57
     - the response registers of bits 0 and 1
     - ``or2_1``, ``inv_1``, ``and2_1``

It touched 40 nets with 5,096 um of their wire, and the whole layout gained 2,090 um of wire.
The two new registers were spliced into scan chain 2, ahead of ``u_regfile.sweeps[13]`` (4 um
away) and ``u_sweep.close_reaches`` (10 um away). The sign-off command gave for the change::

    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  bench        16 of 16 items passed, 34 s
    PASS  electrical   19 of 19 items passed, 64 s
    PASS  slack        45 of 45 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  frozen       7 of 7 items passed, 165 s
    PASS  rtl          6 of 6 items passed, 175 s
    PASS  mutants      2 of 2 items passed, 340 s
    PASS  lvs          11 of 11 items passed, 423 s
    PASS  drc          3 of 3 items passed, 759 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06) [open, with the reason in
      signoff/pending]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN asmara_tdc-eco (not signed off): 29 passed; open: goals; not applicable: lock,
      rebuilt, levels, faults

and the project's own checks on the changed layout passed::

    scan-sim: 229 spare registers off the chains
    scan-sim PASS: 16 chains, 12735 flops, 795 to 798 stages, 1054 shift cycles, no bit wrong
    xprop PASS: rtl 38143 samples clean, netlist 38143 samples clean
    clock-latency PASS: every corner and mode within 4.0 ns and 0.6 ns skew
    hold-buffers PASS: build/flow/8_change.v has 2529 hold buffers (hold*) of 10022 um2, 1.33% of
      754668 um2 in 64296 cells, limit under 2.0%
    banned_cells: no banned cell among 64310 instances of build/flow/8_change.v
    slack_gate: 8_change PASS, 10 figures

Setup and hold on the register inputs that the change rewired or added, with sign-off's
parasitics and derate (``make change-timing``):

.. list-table::
   :header-rows: 1

   * - Input
     - Setup, ss
     - Hold, ss
     - Setup, ff
     - Hold, ff
   * - ``held_rdata[0]``
     - +1.356
     - +2.873
     - +7.180
     - +0.790
   * - ``held_rdata[1]``
     - +1.209
     - +2.256
     - +7.141
     - +0.645
   * - ``held_rdata[5]``
     - +0.176
     - +2.053
     - +6.862
     - +0.562
   * - ``irq_pending``
     - +5.972
     - +1.497
     - +8.703
     - +0.431
   * - ``IRQ_STATUS[5]`` (``spare_33_sdfrtp_1_0``)
     - +3.658
     - +1.242
     - +7.877
     - +0.325
   * - ``IRQ_ENABLE[5]`` (``spare_33_sdfrtp_1_1``)
     - +4.205
     - +1.174
     - +8.022
     - +0.325

The picture shows the change's cells in red, the other spares in orange, the base's cells in grey
and the touched nets' wires by layer (met1 blue, met2 green, met3 violet, met4 black). The two
clusters beside the register file and the response register of bit 5 are at the top, the one
beside the response registers of bits 0 and 1 at the bottom, west of a bank SRAM.

.. image:: asmara_tdc_change.png

Release run
-----------

``signoff run signoff/asmara_tdc_eco.toml --release`` on the same checkout, which allows nothing
open, gave::

    PASS  frozen       7 of 7 items passed, 149 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06) [open: release 1.2 keeps the base
      outline, since a metal-only change moves no cell: 6.44 mm2 against 5.30 mm2; ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL asmara_tdc-eco (not signed off): 29 passed; failed: goals; not applicable: lock,
      rebuilt, levels, faults

so release 1.2 fails its release bars on the die-area goal alone, as release 1.1 did. Its frozen
figures were 0 cells added, 0 removed, 0 resized, 0 moved and 136 nets rerouted, within the goal
of 250. ``make views`` and ``make handoff-sta`` then wrote the hand-off set from the change's
layout (run record "Hand-off constraints and timing views" gives the method). The hand-off
constraints and views, read in a fresh session, give sign-off's worst slacks::

    mode   corner        setup_wns_ns  hold_wns_ns
    func   ss_100C_1v60      0.176727     0.234373
    func   tt_025C_1v80      2.553496     0.091766
    func   ff_n40C_1v95      3.402374     0.035344
    shift  ss_100C_1v60      9.544818     0.234373
    shift  tt_025C_1v80     14.775703     0.091766
    shift  ff_n40C_1v95     16.808205     0.035344

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 1.2 base
     - Release 1.2
   * - Setup slack, ss (ns)
     - +0.443
     - +0.422
     - +0.177
   * - Hold slack, ss and ff (ns)
     - +0.343, +0.063
     - +0.235, +0.035
     - +0.235, +0.035
   * - Clock insertion, ss (ns)
     - 3.267 to 3.794
     - 3.467 to 3.966
     - 3.467 to 3.966
   * - Skew, ss, tt and ff (ns)
     - 0.528, 0.302, 0.211
     - 0.499, 0.267, 0.188
     - 0.499, 0.267, 0.188
   * - Sign-off's own skew (ns)
     - 0.583
     - 0.491
     - 0.491
   * - Hold buffers
     - 1.21%
     - 1.33%
     - 1.33%
   * - Static IR drop
     - 0.04%
     - 0.04%
     - 0.04%
   * - Power on the workload (mW)
     - 182
     - 183
     - 183
   * - Placed cells
     - 61,308
     - 64,296
     - 64,296
   * - Scan chains
     - 795 to 796 flops
     - 795 to 796 flops
     - 795 to 798 flops
   * - Spare cells
     - none
     - 77 clusters, 2.79%, within 145 um
     - 20 cells used
   * - Cells added, removed, resized, moved
     -
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     -
     - 136 (goal at most 250)

Every target of release 1.1 holds. The insertion delay came 172 ps closer to its cap and the
fast-corner hold margin 28 ps closer to zero, since the tree now pads every region that is more
than 0.1 ns short of its aim and the spare registers load its leaves.

Not checked or left open: the die-area goal and the floorplan utilization (pending list), density
rules and the inside of the SRAM macros, and the wires of the 96 neighbouring nets that the router
rerouted for the change, which nothing holds in place.
