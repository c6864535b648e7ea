Integration notes
=================

Asmara-TDC is handed to chip integration as one hard block with its layout, abstract, timing views
and constraints. ``make views`` writes the set below under ``build/views`` from the last stage of the
layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``asmara_tdc.gds``
     - Layout with the kit's cells and SRAM macros merged
   * - ``asmara_tdc.lef``
     - Abstract: outline, pins on met2 and met3, obstructions on met1 to met4, supply pins on met5
   * - ``asmara_tdc.v``
     - Netlist of the signed-off layout, scan stitched
   * - ``asmara_tdc_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - Timing models, one corner each, in the functional mode
   * - ``asmara_tdc_*.spef``
     - Parasitics at the matching corner
   * - ``asmara_tdc_func.sdc``, ``asmara_tdc_shift.sdc``
     - Constraints by mode, as signed off
   * - ``asmara_tdc.sdc``
     - Functional constraints as the layout tool wrote them
   * - ``dont_use.txt``, ``asmara_tdc.banned.rpt``
     - The restricted cell list and the banned-cell report of the netlist

Placement
---------

The block is 2,226.74 x 2,890.48 um with the west and east sides long. The west edge abuts the
interpolator macros, with each channel's 129 pins in its own band in the order stop 9 to stop 5,
start, stop 4 to stop 0 from north to south, and ``tdc_clk`` at the middle beside the start band. The
readout port is on the east edge at the height of the central band. APB, ``sweep_trig``, both
resets and the scan ports are on the south edge.

Clocks
------

``tdc_clk`` reaches every flop and SRAM clock pin 3.13 to 3.59 ns after the pin at the slow corner,
1.76 to 2.03 ns at the typical corner and 1.19 to 1.38 ns at the fast corner. The interpolators'
capture clocks are matched to this insertion delay. ``pclk`` is asynchronous to ``tdc_clk`` and
clocks only the APB side of the bridge.

The interpolator inputs are timed from the mean clock arrival at the block's registers, 1.30 ns
after the pin at the fast corner, with a minimum input delay of 0. In sign-off their worst hold
slack there is +39 ps beyond the 50 ps hold uncertainty (stop 8's bit 47 at the typical corner
has +99 ps, and the slow corner +255 ps). An interpolator's outputs must therefore not change
earlier than 39 ps before that mean arrival, so at the fast corner its capture clock plus its
shortest clock-to-output may lead the block's insertion delay by at most 39 ps.

Constraints
-----------

The functional constraints count port delays from the mean clock arrival at the block's registers,
through the ``at_mean_arrival`` helper of the sign-off installation (``/opt/signoff/sdc.tcl``), so
the helper must be on the integrator's path or the delays replaced by the figures it gives. The
budgets are the specification's: interpolator inputs 3.5 ns, ``sweep_trig`` 4 ns, APB inputs and
outputs 8 ns, readout outputs and ``rd_ready`` 5 ns. The resets and the crossings between
``tdc_clk`` and ``pclk`` carry bounded maximum delays with the hold check removed.

Power
-----

The supplies are ``VPWR`` and ``VGND`` on met5 straps of 1.6 um at a 27.2 um pitch, with block pins
on every strap. The SRAM macros draw 3 mW for each 512x32 and 2 mW for each 256x32 instance. The
static drop inside the block was 0.04% on the sign-off workload with the supply ideal at every
met5 pin, so most of the 2% budget is left to the levels above.

Resets and test
---------------

Each reset must be held low for at least 120 ns, and for 12 ``tdc_clk`` and 6 ``pclk`` cycles, with
both clocks running. Test mode is entered and left with both resets asserted. ``scan_out`` is low
outside shift.
