First placement at full size
============================

The flow was run from the flat netlist at ``N_STOP = 10`` through floorplan, power grid, scan
insertion and placement with repair at the slow and fast corners (``make place``, records in
``build/flow/*.rpt``).

Outline and utilization
-----------------------

At 56% the cells would need a core of about 1.2 mm\ :sup:`2` outside the macros, which cannot hold
the macro arrangement. The column of six table SRAMs with its gaps sets the height and the table
column and two bank SRAMs set the width, so the smallest core that holds the arrangement is about
2,290 x 3,039 um. The outline was therefore set by the arrangement at 2,357.84 x 3,061.84 um
(core 2,337.72 x 3,040.96 um, ratio 1.30). Utilization by the plan's definition is 21.2% at the
floorplan and 25.6% after placement, against the 56% target. The cause is the cell count, about half
of what the plan assumed (design review R7), with fourteen macros of 3.42 mm\ :sup:`2`.

The west band was widened from about 100 um to 140 um, because trial global routes at 100 um
overflowed its north-south tracks by about 2,300, and by about 420 at 140 um.

Timing
------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - ss_100C_1v60
     - +1.140
     - 0
     - +0.283
   * - ff_n40C_1v95
     - +3.487
     - 0
     - +0.047

Clocks are ideal at this stage and the SRAM figures rest on the typical view with a 10% derate, so
they are estimates. Setup is met at placement with scan flops, clock gates, 5% OCV and 0.3 ns
setup uncertainty, so no RTL change was needed for long paths. Hold is repaired after the clock
tree. ``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passing.

Cells after placement: 59,920 (670,350 um\ :sup:`2` without taps), 36,440 taps, 14 macros.
