Release 1.0
===========

Release 1.0 is the rows floorplan at commit ``1488bad``. The commit that adds this record and the
README's release status changes no file that the build reads. Both runs below were made on a
clean checkout of ``1488bad``, one after the other, and the hand-off views were then built from
the same checkout.

``make signoff``
----------------

The run rebuilt synthesis, the layout, the ECO and the GDS. The layout's DEF equals, byte for byte,
that of the earlier clean checkout of ``07dfc6d``. The sign-off command gave::

    PASS  slack        45 of 45 items passed
    PASS  lvs          11 of 11 items passed, 654 s
    PASS  drc          3 of 3 items passed, 1087 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06) [open: 6.44 mm2 against 5.30 mm2;
            a bank row sets the outline at 1.3:1 ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN asmara_tdc (not signed off): 29 passed; open: goals; not applicable: frozen,
    rebuilt, levels, faults

and the project's own checks passed::

    scan-sim PASS: 16 chains, 12733 flops, 795 to 796 stages, 1052 shift cycles, no bit wrong
    xprop PASS: rtl 38143 samples clean, netlist 38143 samples clean
    clock-latency PASS: every corner and mode within 4.0 ns and 0.6 ns skew
    hold-buffers PASS: build/flow/7_eco.v has 1777 hold buffers (hold*) of 7360 um2, 1.00% of
      738867 um2 in 61219 cells, limit under 2.0%
    check_floorplan: 18 passed, 0 failed
    banned_cells: no banned cell among 61233 instances of build/flow/7_eco.v
    slack_gate: 7_eco PASS, 10 figures

``signoff run --release``
-------------------------

The release bars allow nothing open, so the die-area goal that the pending list names fails the
run. Every other check passed::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 6.4363e+06 (at most 5.3e+06) [open: 6.44 mm2 against 5.30 mm2; ...]
    SIGNOFF FAIL asmara_tdc (not signed off): 29 passed; failed: goals; not applicable: frozen,
    rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Reason
   * - Die area, at most 5.30 mm\ :sup:`2`
     - failed in the release run, open in ``make signoff``
     - 6.436 mm\ :sup:`2`. A bank row sets the outline at 1.3:1: two bank SRAMs, a table, the west
       band and 240 um of gaps that carry about 900 wires across the row, which the SRAMs block on
       met1 to met4. Three arrangements were tried (run record "Floorplan arrangements for the 56%
       outline").
   * - Final global route overflow (project row)
     - listed in the pending list
     - One gcell edge is one track over the router's capacity less its layer adjustment, at a
       corner of the first central table, and detailed routing leaves no violation.
   * - Frozen, rebuilt, levels and faults
     - not applicable
     - The design is one flat level with no ECO configuration, hardened block or planted fault.

Hand-off views
--------------

``make views`` on the same checkout built every view under ``build/views``: ``asmara_tdc.gds``,
``asmara_tdc.lef``, ``asmara_tdc.v``, the Liberty and SPEF files of the three corners, the two mode
SDC files, ``dont_use.txt`` and ``asmara_tdc.banned.rpt`` (no banned cell among 61,233 instances).
Both SDC files were written with their reference pins within 1.9 ps of every corner's mean
arrival. ``make handoff-sta`` then timed each mode and corner in a fresh session from the views
alone:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns), views
     - Setup (ns), sign-off
     - Hold (ns), views
     - Hold (ns), sign-off
   * - func
     - ss_100C_1v60
     - 0.673
     - 0.675
     - 0.257
     - 0.255
   * - func
     - tt_025C_1v80
     - 2.691
     - 2.689
     - 0.098
     - 0.099
   * - func
     - ff_n40C_1v95
     - 3.331
     - 3.331
     - 0.031
     - 0.031
   * - shift
     - ss_100C_1v60
     - 10.918
     - 10.918
     - 0.257
     - 0.255
   * - shift
     - tt_025C_1v80
     - 15.380
     - 15.380
     - 0.098
     - 0.099
   * - shift
     - ff_n40C_1v95
     - 16.970
     - 16.970
     - 0.031
     - 0.031
