First routed layout and whole sign-off
======================================

The flow was taken from the placed design through the clock tree, routing, fill and the GDS merge
(``make views``), and the sign-off command was run once on the result in both modes
(``signoff run signoff/asmara_tdc.toml``, commit ``4a70aa4`` with the configuration of that time).

Clock tree
----------

Two ``clkinv_16`` carry ``tdc_clk`` from the west pin to the die's centre. Inverter chains branch to
twelve regions (four parts of the west band, two halves of the table column, the central band and
the four bank rows), each padded with clock buffers against its measured arrival. The 28 SRAM clock
pins are taken off before the tree builder runs and hung on branches of their own, with a
``clkbuf_8`` beside each pin, so that they are balanced onto the registers. The west band is aimed
0.25 ns early to save hold buffers on the interpolator inputs.

.. list-table:: Clock figures at the final layout, ``make clock-latency``
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - 3.185 to 3.655
     - 0.471
   * - tt_025C_1v80
     - 1.802 to 2.050
     - 0.248
   * - ff_n40C_1v95
     - 1.229 to 1.389
     - 0.159

Sign-off report
---------------

Twenty-seven checks passed, among them bench, coverage (100% of lines, 99.3% of branches), mutants
(29 of 30 and 20 of 20), gatesim, equiv, rtl, crossings, slack in both modes at every corner,
clocks, power (179.8 mW on the workload), IR drop (0.04%), routing, antenna, DRC and LVS. Three
failed:

::

   FAIL  structure    4 of 6 items passed, 32 s
           fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_13_0, scan_lockup_13_1
           fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1], penable
   FAIL  electrical   17 of 19 items passed, 85 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew29090/A 0.5161 ns (at most 0.5), load_slew41943/X 0.512 ns (at most 0.5)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for asmara_tdc: run once with --record, and commit it
   SIGNOFF FAIL asmara_tdc (not signed off): 27 passed; failed: structure, electrical, record

Diagnosis and fixes
-------------------

* The two lockup latches are where chain 13 passes into the ``pclk`` domain and back, and the
  unread inputs are the byte offset of word-aligned registers and ``penable``, since the bridge takes
  a transfer in its setup phase. They are now listed under ``[[allow]]`` with those reasons.
* Two nets at the slow corner edge 12 ps and 16 ps past the 0.5 ns transition limit in sign-off's
  extraction, where the flow's own estimate left them inside it. They are fixed by an ECO stage on
  the routed database that reads sign-off's parasitics.
* The figures are recorded with ``--record`` on the run that follows the ECO.

Not checked in this run: density rules (not asked for), the inside of the SRAM macros (black boxes
in DRC and LVS), and glitch power.
