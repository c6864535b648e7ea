Slew ECO on the routed layout
=============================

The first whole sign-off found two pins over the 0.5 ns transition limit at the slow corner, in both
modes, on the scan output nets:

::

   FAIL  electrical   17 of 19 items passed, 85 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew29090/A 0.5161 ns (at most 0.5), load_slew41943/X 0.512 ns (at most 0.5)

The flow's own extraction had put both nets inside the limit, so the repair during routing did not
see them. The misses are fixed by a scripted stage on the routed database (``make eco``,
``flow/eco.tcl``), which reads sign-off's own extraction of ``6_final`` from a parasitics-only run,
lifts the scan controls' case analysis, removes fill, locks every placed cell, repairs slew with a
10% margin, reroutes only the touched nets and fills again. The stage stops on any router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``6_final``
     - ``7_eco``
   * - Slew misses at ss (sign-off)
     - 2 (0.516 and 0.512 ns)
     - 0
   * - Worst repaired pin at ss
     - 0.516 ns
     - 0.378 ns
   * - Setup slack, ss / ff (sign-off)
     - +0.799 / +3.424 ns
     - +0.799 / +3.424 ns
   * - Hold slack, ss / ff (sign-off)
     - +0.251 / +0.023 ns
     - +0.251 / +0.023 ns
   * - Cells added, resized, moved
     -
     - 3, 0, 0
   * - Nets rerouted
     -
     - 6
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0

Three buffers were added, one on each scan output net within 10% of the limit. Two runs of the stage
gave identical DEF, netlist and parasitics. The fast-corner hold slack stays at +0.023 ns on an
interpolator input (``ip_stop_therm[341]`` to a capture register), which the ECO does not touch.
