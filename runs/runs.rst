Runs
====

Each row is a run that decided something. Slack is at the slow corner (ss_100C_1v60) for setup and at
the fast corner (ff_n40C_1v95) for hold, in ns. Area is the standard-cell area without taps, fill and
macros. Figures up to global routing use the flow's own wire estimates, later ones extracted
parasitics. Records of the runs are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial synthesis, ``N_STOP = 8``
     - ``9143e06``
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 388,498
     - ``first_synthesis.rst``
   * - Synthesis, ``N_STOP = 10``
     - ``41443a4``
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 466,337
     - ``first_synthesis.rst``
   * - First placement
     - ``e03b40b``
     - placement
     - +1.140
     - 0
     - +0.047
     -
     -
     - 670,350
     - ``first_placement.rst``
   * - First routed layout
     - ``4a70aa4``
     - GDS
     - +0.825
     - 0
     - +0.038
     - 0
     - 0
     - 730,835
     - ``first_signoff.rst``
   * - First whole sign-off
     - ``4a70aa4``
     - sign-off, SIGNOFF FAIL
     - +0.799
     - 0
     - +0.023
     - 0
     - 0
     - 730,835
     - ``first_signoff.rst``
   * - Slew ECO
     - ``50e4cd1``
     - GDS after ECO
     - +0.825
     - 0
     - +0.038
     - 0
     - 0
     - 730,858
     - ``eco_slew.rst``
   * - Second whole sign-off
     - ``50e4cd1``
     - sign-off, SIGNOFF PASS
     - +0.799
     - 0
     - +0.023
     - 0
     - 0
     - 730,858
     - ``signoff_pass.rst``
   * - Clean ``make signoff``
     - ``6be2a9e``
     - sign-off, SIGNOFF PASS
     - +0.799
     - 0
     - +0.023
     - 0
     - 0
     - 730,858
     - ``signoff_pass.rst``
