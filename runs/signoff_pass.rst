Passing sign-off
================

The sign-off command was run on the ECO layout (``signoff run signoff/asmara_tdc.toml --record``,
commit ``50e4cd1``), with the lockup latches and unread APB inputs listed under ``[[allow]]``.
Every check passed, in both modes and at every corner:

::

   PASS  structure    7 of 7 items passed, 31 s
   PASS  electrical   19 of 19 items passed, 99 s
   PASS  slack        45 of 45 items passed, 103 s
   PASS  clocks       16 of 16 items passed, 435 s
   PASS  mutants      2 of 2 items passed, 496 s
   PASS  lvs          11 of 11 items passed, 604 s
   PASS  drc          3 of 3 items passed, 1098 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS asmara_tdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures went into ``runs/signoff.csv`` (``--record``), against which later runs are held.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +0.799 ns (func, ss_100C_1v60)
   * - Hold slack, worst over modes and corners
     - +0.023 ns (func, ff_n40C_1v95)
   * - Clock latency and skew (sign-off's mean and spread)
     - 3.36 ns and 0.436 ns at ss
   * - Clock-pin slew at typical
     - 134 ps
   * - Register skew at port paths
     - 0.258 ns
   * - Power on the workload
     - 179.8 mW, of which 103.9 mW in the macros
   * - Static IR drop
     - 0.04% (0.77 mV)
   * - Coverage
     - 100% of lines, 99.3% of branches
   * - Mutants
     - 29 of 30, 20 of 20 in control logic
   * - Cells
     - 40,047 synthesized, 64,641 placed, 730,858 um2
   * - Wire length
     - 3.71 m on met1 to met4

The project's own checks passed on the same layout (``make signoff-checks``): the scan shift
simulation through all 16 chains, the four-state simulation of RTL and netlist, clock insertion
3.185 to 3.655 ns with 0.471 ns skew at ss, hold buffers at 1.17% of the cell area, the floorplan and
scan targets, and the banned-cell report.

What was not checked: the density rules of the DRC deck (not asked for), the inside of the SRAM
macros, which DRC and LVS take as the kit's black boxes, and glitch power. Timing and power through
the SRAMs rest on their typical view and are estimates. The shift mode times the two clocks as
asynchronous, so the lockup latches between them are held by construction, not by a hold check.

Clean rebuild
-------------

``make signoff`` was then run on a clean checkout of commit ``6be2a9e``. It rebuilt synthesis, the
layout, sign-off's extraction of ``6_final``, the ECO and the GDS, and gave
``SIGNOFF PASS asmara_tdc: 30 passed``, the record check now comparing the figures with
``runs/signoff.csv``. The project's own checks gave the same figures as above and the make target
exited 0.
