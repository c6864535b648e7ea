Hand-off constraints and timing views
=====================================

The mode constraints source the sign-off installation's helper, which counts every port delay
from the register clock pin nearest the mean clock arrival of the layout in hand. An integrator
can't load them, so ``make views`` now writes each mode's hand-off SDC with those delays resolved
to plain commands (``scripts/handoff_sdc.tcl``). The script loads the hand-off layout with
sign-off's extraction at all three corners, reads the mode's constraints with the tree marked as
built, writes them back with ``write_sdc`` and refuses the result unless it holds only SDC
commands and object queries, and every port delay names its clock and reference pin.

Sign-off chooses a reference pin for each corner in a session of its own. A plain SDC names one
pin for every corner, so the script keeps the pin that lies nearest the mean at every corner and
fails if it lies more than 5 ps from any corner's mean. On the rows floorplan both clocks' pins
lie within 1.9 ps.

The parasitics that the views hand off are sign-off's extraction of the hand-off layout
(``signoff run --only parasitics`` on stage ``7_eco``). The flow's own extraction differs from it
by 15 to 63 ps of slack, because sign-off uses its own via resistances (on the column
arrangement's layout the flow's files held 716.6 pF of wire capacitance at ss against sign-off's
675.0 pF). The timing views are written from the same extraction, one corner in each session.

Fresh STA against sign-off
--------------------------

``make handoff-sta`` opens one ``sta`` session for each mode and corner, which reads only the kit's
Liberty for that corner, the SRAM views, the hand-off netlist, that corner's SPEF and the
hand-off SDC, and reports the worst setup and hold slack. On the layout of the recorded sign-off
of the rows floorplan (commit ``159e879``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Sign-off setup (ns)
     - Hand-off setup (ns)
     - Sign-off hold (ns)
     - Hand-off hold (ns)
   * - func
     - ss_100C_1v60
     - 0.6748
     - 0.6731
     - 0.2551
     - 0.2566
   * - func
     - tt_025C_1v80
     - 2.6892
     - 2.6910
     - 0.0993
     - 0.0977
   * - func
     - ff_n40C_1v95
     - 3.3306
     - 3.3306
     - 0.0311
     - 0.0311
   * - shift
     - ss_100C_1v60
     - 10.9182
     - 10.9182
     - 0.2551
     - 0.2566
   * - shift
     - tt_025C_1v80
     - 15.3798
     - 15.3798
     - 0.0993
     - 0.0977
   * - shift
     - ff_n40C_1v95
     - 16.9700
     - 16.9700
     - 0.0311
     - 0.0311

The two agree within 1.8 ps. The difference is the single reference pin: at ss and tt the pin
that serves all corners lies 1.5 to 1.9 ps from that corner's mean, and only paths limited by a
port budget move with it.
