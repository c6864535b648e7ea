Sign-off of the rows floorplan
==============================

The layout of the bank rows with a central band (arrangement C, run k1 of the floorplan
arrangements) was built to GDS with the scripted ECO and signed off in full, first from its own
build folder and then by ``make signoff`` on a clean checkout.

First run
---------

The layout was built with the flow's 8 threads. Its ECO stage read sign-off's extraction of
another folder's layout and so repaired against the flow's own parasitics, which made the ECO
extraction step take the layout folder as a variable. The run gave every check but two::

    PASS  slack        45 of 45 items passed, 80 s
    PASS  drc          3 of 3 items passed, 933 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06)
    FAIL  record       15 of 19 items passed, 0 s
            fail die_area_um2: 6.4363e+06, recorded as 7.2193e+06 (within 1.44e+05)
    SIGNOFF FAIL asmara_tdc (not signed off): 28 passed; failed: record; open: goals

The record check failed because ``runs/signoff.csv`` held the figures of the column
arrangement. The die-area goal is the pending item of the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Column arrangement (``6be2a9e``)
     - Rows floorplan
   * - Die
     - 2,357.84 x 3,061.84 um, 7.219 mm\ :sup:`2`
     - 2,226.74 x 2,890.48 um, 6.436 mm\ :sup:`2`
   * - Placed cells and area
     - 64,641, 730,858 um\ :sup:`2`
     - 61,219, 738,865 um\ :sup:`2`
   * - Taps
     - 36,440
     - 26,729
   * - Setup, ss
     - +0.799 ns
     - +0.675 ns
   * - Hold, ff
     - +0.023 ns
     - +0.031 ns
   * - Interpolator input hold, ff
     - +0.023 ns
     - +0.039 ns
   * - Insertion, ss
     - 3.185 to 3.655 ns
     - 3.132 to 3.594 ns
   * - Skew, ss and ff
     - 0.471 and 0.159 ns
     - 0.461 and 0.182 ns
   * - Hold buffers
     - 1.17%
     - 1.00%
   * - Wire length
     - not recorded
     - 3.785 m
   * - Power, workload
     - 179.8 mW
     - 181.4 mW
   * - Static IR drop
     - 0.04%
     - 0.04%

The shift mode now times both clocks as related. Its hold and setup at every corner passed,
through the two lockup latches too, with the worst hold at ff equal to the functional mode's
(+0.031 ns, a bank's forwarding register). The project's own checks passed on this layout: scan
shift simulation through all 16 chains, four-state simulation, clock insertion at every corner
and mode, hold-buffer area and the floorplan check (18 of 18).

Recorded run
------------

The ECO was run again against sign-off's extraction of this layout, which added the same two
buffers, and the whole sign-off was run with ``--record`` to renew ``runs/signoff.csv``::

    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06) [open: 6.44 mm2 against 5.30 mm2; ...]
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN asmara_tdc (not signed off): 28 passed; open: goals; not applicable: frozen,
    rebuilt, levels, faults, record

Clean checkout
--------------

``make signoff`` on a clean checkout of commit ``07dfc6d`` rebuilt synthesis, the layout, the ECO
and the GDS. The layout's DEF equals the recorded run's byte for byte. The verdict::

    PASS  drc          3 of 3 items passed, 850 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06) [open: 6.44 mm2 against 5.30 mm2; ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN asmara_tdc (not signed off): 29 passed; open: goals; not applicable: frozen,
    rebuilt, levels, faults

The project's own checks passed in the same run: scan shift simulation through all 16 chains
(1,052 shift cycles, no bit wrong), four-state simulation of the RTL and the netlist, clock
insertion and skew at every corner and mode, hold buffers at 1.00% of the cell area, the
floorplan check (18 of 18), the banned-cell report and the slack gate.

Lines of the project's checks in that run::

    scan-sim PASS: 16 chains, 12733 flops, 795 to 796 stages, 1052 shift cycles, no bit wrong
    xprop PASS: rtl 38143 samples clean, netlist 38143 samples clean
    clock-latency ss_100C_1v60 func PASS: insertion 3.132 to 3.594 ns at 12643 flop and 28 SRAM
      clock pins, skew 0.461 ns, parasitics from 7_eco.slow.spef
    clock-latency tt_025C_1v80 func PASS: insertion 1.762 to 2.028 ns ..., skew 0.266 ns
    clock-latency ff_n40C_1v95 func PASS: insertion 1.194 to 1.376 ns ..., skew 0.182 ns
    hold-buffers PASS: build/flow/7_eco.v has 1777 hold buffers (hold*) of 7360 um2, 1.00% of
      738867 um2 in 61219 cells, limit under 2.0%
    check_floorplan: 18 passed, 0 failed
    slack_gate: 7_eco PASS, 10 figures

The shift mode gave the same insertion and skew as the functional mode at every corner.
