Integration notes
=================

Asmara-TDC is handed to chip integration as a hard block with its layout, abstract, timing views
and constraints, at ten stop channels (``asmara_tdc``) or at four (``asmara_tdc4``, section
"Four-channel derivative"). ``make views`` writes the set below for each level, under
``build/views`` and ``build/asmara_tdc4/views``, from the last stage of the layout, the one that
sign-off reads. The figures in these notes come from the sign-off of release 1.6 (run record
"Release 1.6").

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``asmara_tdc.gds``
     - Layout with the kit's cells and SRAM macros merged
   * - ``asmara_tdc.lef``
     - Abstract: outline, signal pins on met2 and met3, supply pins on met5, obstructions over the
       whole block on li1 and met1 to met4, which leave only the pins open, and on met5 only the
       supply straps, which the supply pins cover, so that met5 between the straps is open to
       the chip
   * - ``asmara_tdc.v``
     - Netlist of the signed-off layout, scan stitched
   * - ``asmara_tdc_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - Timing models from the functional constraints at 8 ns, each written in a session of its
       own. Their arcs do not depend on the period and serve both grades
   * - ``asmara_tdc_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``, ``_ff_n40C_1v95.spef``
     - Parasitics of sign-off's extraction at each corner
   * - ``asmara_tdc_func.sdc``, ``asmara_tdc_func125.sdc``, ``asmara_tdc_shift.sdc``
     - Constraints by mode, as signed off, with every port delay resolved to a plain command:
       100 MHz, 125 MHz and scan shift
   * - ``dont_use.txt``, ``asmara_tdc.banned.rpt``
     - The restricted cell list, as the cell-list script writes it from the installed Liberty,
       and the banned-cell report of the hand-off netlist

The mode constraints stand alone: they name each port delay's clock and the register clock pin
that it counts from, and source nothing. A fresh STA session that reads only the kit's Liberty,
the SRAM views, the netlist, a corner's SPEF and a mode's SDC gives sign-off's worst slack
within 2 ps for the block and within 7 ps for the derivative (``make handoff-sta``, run records
"Hand-off constraints and timing views" and "Release 1.5"). Each reference pin is the register
nearest the mean arrival at all three corners at once, 1.6 ps from it in the block and up to
9.6 ps in the derivative, whose fewer registers leave wider gaps. Sign-off picks the register
nearest the mean at each corner alone, so the derivative's port paths read a few picoseconds
apart from it.

Speed grades
------------

The same layout and netlist run ``tdc_clk`` at 100 MHz for an instrument with a 10 MHz reference,
or at 125 MHz for one with a 12.5 MHz reference. The chip team picks the grade by its reference
clock and reads the matching constraints. ``pclk`` runs at 50 MHz in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - 100 MHz (``func``)
     - 125 MHz (``func125``)
   * - Setup slack at ss, 5% OCV, 0.3 ns uncertainty
     - +2.151 ns
     - +0.321 ns
   * - Hold slack at ff and ss
     - +0.017 and +0.179 ns
     - the same
   * - Interpolator bin, one code of 128 taps over a period
     - 78.1 ps
     - 62.5 ps
   * - Latency from capture to the SRAM write, uncontended
     - 14 cycles, 140 ns
     - 14 cycles, 112 ns
   * - Hits counted in steady state
     - 4 a cycle, 400 million a second
     - 4 a cycle, 500 million a second
   * - Readout of a spectrum, one word a cycle
     - 2,049 cycles, 20.5 us
     - 2,049 cycles, 16.4 us
   * - Power on the sign-off workload
     - 151.5 mW
     - 180.0 mW

Every figure in cycles in the interface document holds at both grades, among them the 16-cycle
latency bound, the header within 20 cycles of a switch, the APB ``pready`` bounds and the resets'
minimum length of 120 ns with 12 ``tdc_clk`` and 6 ``pclk`` cycles. The port budgets below are the
outside world's delays and are the same in nanoseconds at both grades, so at 125 MHz the block's own
share of each port path is 2 ns shorter while the chip's is unchanged.

Outline and pins
----------------

The block is 2,226.74 x 2,890.48 um with the west and east sides long, and its origin at the
south-west corner. The LEF gives the position of every pin. Signal pins lie on met3 on the west
and east edges and on met2 on the south edge. No pin is on the north edge. The pins are those of
release 1.4. Its notes gave the readout, test-mode and scan pins of an earlier floorplan, and the
table below gives them as they are laid out in both releases.

.. list-table::
   :header-rows: 1

   * - Pins
     - Side
     - Layer
     - Position (um)
   * - ``ip_stop_therm``, ``ip_stop_hit``, ``ip_start_therm``, ``ip_start_hit``
     - west
     - met3
     - bands by channel, below
   * - ``tdc_clk``
     - west
     - met3
     - y 1,445.3, inside the start band
   * - ``rd_valid``, ``rd_ready``, ``rd_last``
     - east
     - met3
     - y 1,165.9, 1,169.9 and 1,174.0
   * - ``rd_data[31:0]``
     - east
     - met3
     - y 1,140.0 to 1,210.7
   * - APB (``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``, ``irq``), ``sweep_trig``, ``rst_n``
     - south
     - met2
     - x 742.7 to 1,484.2
   * - ``test_mode``, ``scan_en``
     - south
     - met2
     - x 691.1 and 2,096.0
   * - ``scan_in[15:0]``
     - south
     - met2
     - x 20.5 to 2,206.4
   * - ``scan_out[15:0]``
     - south
     - met2
     - x 1,107.9 to 1,123.5

Each interpolator channel's 129 pins lie in its own band on the west edge, at a pitch of about
2 um. In every band bit 127 is at the north end and bit 0 at the south end, with the hit strobe
between bits 64 and 63, in the middle.

.. list-table::
   :header-rows: 1

   * - Channel
     - Band, y (um)
     - Hit strobe, y (um)
   * - stop 9
     - 2,612.2 to 2,869.3
     - 2,740.7
   * - stop 8
     - 2,353.1 to 2,610.2
     - 2,481.7
   * - stop 7
     - 2,094.1 to 2,351.1
     - 2,222.6
   * - stop 6
     - 1,835.0 to 2,092.0
     - 1,963.5
   * - stop 5
     - 1,575.9 to 1,832.9
     - 1,704.4
   * - start
     - 1,316.8 to 1,573.9
     - 1,446.7
   * - stop 4
     - 1,057.7 to 1,314.8
     - 1,186.3
   * - stop 3
     - 798.7 to 1,055.7
     - 927.2
   * - stop 2
     - 539.6 to 796.6
     - 668.1
   * - stop 1
     - 279.8 to 537.5
     - 409.0
   * - stop 0
     - 20.7 to 278.5
     - 149.3

Clocks
------

``tdc_clk`` reaches every flop and SRAM clock pin within the figures below, measured on the routed
layout with extracted parasitics (``make clock-latency``). The tree is the same in both grades.
``pclk`` clocks only the APB side of the bridge and is asynchronous to ``tdc_clk`` in the
functional modes. In the shift mode the tester drives both clocks in phase at 25 MHz and they are
timed as related.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``tdc_clk`` insertion (ns)
     - Skew (ns)
     - Mean ``tdc_clk`` arrival (ns)
     - Mean ``pclk`` arrival (ns)
   * - ss_100C_1v60
     - 3.24 to 3.62
     - 0.39
     - 3.33
     - 1.16
   * - tt_025C_1v80
     - 1.78 to 2.06
     - 0.28
     - 1.89
     - 0.66
   * - ff_n40C_1v95
     - 1.20 to 1.40
     - 0.20
     - 1.29
     - 0.45

The clock pins see at most 130.3 ps of slew at the typical corner. Insertion and skew are the
project's clock check's, and the mean arrivals are sign-off's, from its own extraction, whose skew
reads 0.44 ns at ss.

The interpolators' capture clocks are matched to the block's insertion delay. Their outputs are
timed from the mean ``tdc_clk`` arrival with a minimum input delay of 0. In the sign-off of
release 1.6 their worst hold slack at the fast corner is +17 ps beyond the 50 ps hold uncertainty
(``ip_stop_therm[198]``), and it is the block's worst hold at that corner. An interpolator's
outputs must therefore not change earlier than 17 ps before the block's mean arrival: at the fast
corner its capture clock plus its shortest clock-to-output may lead the block's insertion delay
by at most 17 ps (also 17 ps in release 1.5 and 15 ps in release 1.4). The mean ``tdc_clk``
arrival of release 1.6 is the same as release 1.5's at the slow corner and within 0.01 ns at the
others, so interpolator clocks matched to release 1.5 stay matched; those matched to release 1.4
must be matched again. The margin holds at both grades, since hold does
not depend on the period.

The block gates its own clock: each SRAM port, the hit-buffer rows, the capture registers, the
banks' read data and the register file's configuration registers and counters sit behind
``sdlclkp`` gates whose test enable is ``scan_en``. With ``scan_en`` high every gate is open, so
scan needs nothing from the chip. The gates' enables are set by the block itself, and their
timing is inside the block's sign-off.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's registers in the given clock,
so an integrator who matches a clock's insertion at the chip level keeps the budget as stated.
Minimum delays are 0 throughout.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional modes, both grades (ns)
     - Shift mode (ns)
   * - ``ip_*``
     - ``tdc_clk``
     - input 3.5
     - input 3.5
   * - ``sweep_trig``
     - ``tdc_clk``
     - input 4
     - input 4
   * - ``rd_data``, ``rd_valid``, ``rd_last``
     - ``tdc_clk``
     - output 5
     - output 5
   * - ``rd_ready``
     - ``tdc_clk``
     - input 5
     - input 5
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - input 8 of 20
     - input 8 of 40
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - output 8 of 20
     - output 8 of 40
   * - ``scan_in``, ``scan_en``
     - ``tdc_clk``
     - input 2.5
     - input 10 of 40
   * - ``scan_out``
     - ``tdc_clk``
     - output 2.5
     - output 10 of 40
   * - ``rst_n``, ``presetn``
     - none
     - at most one ``tdc_clk`` period (10 or 8 ns) to every flop, no hold check
     - at most 20 ns to every flop, no hold check

The drivers of the inputs are taken as ``sky130_fd_sc_hd__buf_2`` and those of the clocks as
``sky130_fd_sc_hd__clkbuf_8``, and every output drives 10 fF.

Resets and test
---------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length, both clocks running
     - Clears
   * - ``rst_n``
     - 120 ns, and 12 ``tdc_clk`` and 6 ``pclk`` cycles
     - every ``tdc_clk`` register, both sets and both table halves, then initializes (512 cycles)
   * - ``presetn``
     - 120 ns, and 12 ``tdc_clk`` and 6 ``pclk`` cycles
     - the APB side of the bridge

Test mode is entered and left with both resets asserted. In test mode the reset pins reach every
resettable flop directly, so they must be released for shift and capture, or the chains hold 0.
The order is:

1. Assert ``rst_n`` and ``presetn``.
2. Raise ``test_mode``, then ``scan_en``.
3. Release both resets, and shift with both clocks in phase at 25 MHz.
4. Lower ``scan_en`` for each capture cycle, and raise it again to shift out.
5. Assert both resets, then lower ``scan_en`` and ``test_mode``.
6. Release the resets after their minimum length.

The scan shift simulation (``make scan-sim``) runs steps 1, 2, 3 and 5, without a capture cycle.

Each capture pulse must clock ``tdc_clk`` or ``pclk``, never both. The shift mode times the
bridge's crossings between the two halves without hold, because no scan flop takes its D input
while shifting, but in capture every flop does. With one tester edge on both clocks ``pclk``
reaches its registers 0.8 to 2.2 ns ahead of ``tdc_clk`` in the block and 0.7 to 1.8 ns ahead in
the derivative (mean arrivals under "Clocks" and "Four-channel derivative"). Timed as related, the
crossings from the ``pclk`` half into ``tdc_clk`` then miss hold at 184 endpoints in the block and
148 in the derivative at the fast corner, by up to 0.63 ns (run record "Scan capture across the
two clocks").

``scan_out`` is low outside shift.

Power
-----

The supplies are ``VPWR`` and ``VGND`` on met5 straps of 1.6 um at a 27.2 um pitch, with 105 block
pin shapes on ``VPWR`` and 106 on ``VGND``, one on every strap. The abstract obstructs met5 only
on the straps, and 12 um of met5 between neighbouring straps is open to the chip.

The block draws 151.5 mW at 100 MHz on the sign-off workload, in which every stop channel strobes
on every cycle and the banks take four hits a cycle. Sign-off computes it at the typical corner,
and all of it is drawn from ``VPWR`` at 1.80 V, about 84 mA. Of that, 74.3 mW are the SRAM
macros: 38.3 mW from their typical view, which charges each port for the clock edges that reach
it, and 36.0 mW from the figures of 3 mW for each 512x32 and 2 mW for each 256x32 instance. The
clock tree and its gates draw 26.7 mW, the registers 32.0 mW, the other logic 18.5 mW and leakage
0.2 mW. With the supply ideal at every met5 pin the static drop inside the block was 0.03%
(0.62 mV), so 1.97% of the 2% budget per rail is left to the levels above.

At 125 MHz the same workload draws 180.0 mW, from sign-off's power check run in ``func125``
on the bench at 8 ns with ``pclk`` at 50 MHz (``make signoff-power125``). The static drop was not measured at 125 MHz; scaled with the current it would
be about 0.04%.

The SRAM ports are clocked only in cycles that select them, so the block's power follows its
traffic: with no hits and no readout its SRAMs draw only their stated figures and leakage. Power
on other workloads was not measured.

Releases and spare cells
------------------------

Release 1.5 keeps the block's RTL, synthesized netlist, ports, registers and ``ID`` value
``0x4154_0A02`` of release 1.4. Its layout places the readout's port group (the registers that
drive ``rd_data``, ``rd_valid`` and ``rd_last`` and those that ``rd_ready`` steers) in a region
beside the east pins, which raised the slack of ``rd_ready`` at 125 MHz from +0.375 to +0.540 ns
and of the readout outputs from +0.610 to +1.077 ns (run record "Release 1.5"). The outline, pins
and supplies are those of release 1.4, so the abstract is unchanged in shape, and every other view
is new. Release 1.4 added the 125 MHz grade and fixed that a window took ``OFFSET`` and ``SHIFT``
as they stood two edges before its start (interface document, "Sweeps").

Spare cells stay in the layout for later changes. The block carries 68 clusters, each of three
``sdfrtp_1`` scan registers off the chains, two each of ``inv_1``, ``nand2_1`` and ``buf_2``, and
one each of ``nor2_1``, ``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1`` and
``xor2_1``, with a ``conb_1`` that ties their inputs. The derivative carries 57 clusters of two
``sdfrtp_1``, two each of ``inv_1`` and ``nand2_1``, and one each of ``nor2_1``, ``and2_1``,
``a21oi_1``, ``o21ai_1``, ``mux2_1`` and ``buf_2``, with their ``conb_1``. Every register of
either level has a cluster within 150 um. The spare registers are on the ``tdc_clk`` tree, and no
spare is on ``pclk``.

Four-channel derivative
-----------------------

``asmara_tdc4`` is the block at ``N_STOP`` = 4 in an outline of its own, for the instrument with
four stop channels, and is handed over as a second hard block. ``make views`` writes its set under
``build/asmara_tdc4/views``, with the same files as the block's under the name ``asmara_tdc4``.
Its ports, clocks, modes, port budgets, resets, test sequence and speed grades are those of the
block above, with the stop buses four channels wide (``ip_stop_therm[511:0]``,
``ip_stop_hit[3:0]``), and ``ID`` reads ``0x4154_0402``. The figures below come from the sign-off
of release 1.6 (run record "Release 1.6").

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asmara_tdc4``
     - ``asmara_tdc``
   * - Outline (um)
     - 2,028.48 x 2,632.08, 5.339 mm\ :sup:`2`
     - 2,226.74 x 2,890.48, 6.436 mm\ :sup:`2`
   * - SRAM macros, 256x32 and 512x32
     - 3 and 8
     - 6 and 8
   * - Synthesized and placed cells (sign-off's count)
     - 19,805 and 29,170
     - 38,920 and 61,638
   * - ``tdc_clk`` insertion at ss, tt and ff (ns)
     - 2.69 to 3.09, 1.52 to 1.74, 1.03 to 1.18
     - 3.24 to 3.62, 1.78 to 2.06, 1.20 to 1.40
   * - Skew at ss, tt and ff (ns)
     - 0.41, 0.22, 0.15
     - 0.39, 0.28, 0.20
   * - Clock pin slew at tt
     - 128.5 ps
     - 130.3 ps
   * - Worst hold slack at ff, and on the interpolator inputs
     - +0.045 ns, and +0.047 ns
     - +0.017 ns on the interpolator inputs
   * - Power on the workload at 100 and 125 MHz
     - 103.1 mW and 121.2
     - 151.5 mW and 180.0
   * - Supply pin shapes on met5, ``VPWR`` and ``VGND``
     - 96 and 96
     - 105 and 106

The derivative's interpolator bands are twice as tall as the block's, about 514 um for 129 pins
at a pitch of about 4 um, in the order stop 3, stop 2, start, stop 1, stop 0 from north to south.
In every band bit 127 is at the north end and bit 0 at the south end, with the hit strobe between
bits 64 and 63. Signal pins lie on met3 on the west and east edges and on met2 on the south edge,
and no pin is on the north edge.

.. list-table::
   :header-rows: 1

   * - Pins of ``asmara_tdc4``
     - Side
     - Position (um)
   * - stop 3
     - west
     - y 2,095.4 to 2,610.2, strobe 2,353.1
   * - stop 2
     - west
     - y 1,577.3 to 2,091.3, strobe 1,834.3
   * - start
     - west
     - y 1,059.1 to 1,573.2, strobe 1,317.5
   * - stop 1
     - west
     - y 540.3 to 1,055.0, strobe 797.3
   * - stop 0
     - west
     - y 22.1 to 536.2, strobe 279.1
   * - ``tdc_clk``
     - west
     - y 1,316.1, inside the start band
   * - ``rd_data[31:0]``, ``rd_last``, ``rd_ready``, ``rd_valid``
     - east
     - y 1,055.7 to 1,097.9, 1,099.2, 1,100.6 and 1,101.9
   * - APB, ``sweep_trig``, ``rst_n``
     - south
     - x 676.4 to 1,351.7 (``sweep_trig`` 751.9, ``rst_n`` 751.0)
   * - ``test_mode``, ``scan_en``
     - south
     - x 507.1 and 1,889.9
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - x 20.5 to 2,007.7, and 1,010.4 to 1,027.0

The three tables stand in one row across the middle of the die, the start's table westmost beside
its band, and the eight bank SRAMs in four rows of two, two rows above the tables and two below,
bank 0 at the north. The readout sits at the east end of the middle row, beside its pins. Because the
derivative's insertion delay is about 0.5 ns shorter than the block's at the slow corner and
0.2 ns shorter at the fast corner, interpolators matched to the block must be matched again for
the derivative. Its mean ``tdc_clk`` arrival is 2.85, 1.62 and 1.10 ns at ss, tt and ff, and its
mean ``pclk`` arrival 1.02, 0.58 and 0.40 ns. The interpolator inputs' worst hold slack at the fast
corner is +47 ps (``ip_stop_therm[442]``), so the limit of "Clocks" applies with 47 ps in place
of 17 ps.

The macros take 3 x 2 mW + 8 x 3 mW = 30 mW of the derivative's power, against 36 mW in the block.
The derivative draws 103.1 mW at 100 MHz on its bench's workload, about 57 mA from ``VPWR``, of
which 60.3 mW are the SRAM macros, 15.2 mW the clock tree and its gates, 17.8 mW the registers,
9.8 mW the other logic and 0.2 mW leakage. At 125 MHz it draws 121.2 mW. With the supply ideal
at every met5 pin the static drop inside the derivative was 0.03% (0.56 mV).

What was not checked
--------------------

* Density rules of the layout, which sign-off's DRC leaves out.
* The inside of the SRAM macros, which DRC and LVS take as black boxes.
* Slow and fast timing through the SRAMs, and their power, rest on the macros' typical view with
  a 10% derate and on the stated power figures, so those figures are estimates.
* The static drop at 125 MHz, and power on other workloads than the sign-off one.
* Timing of capture cycles across the two clocks, and of the ``scan_en`` transition into the scan
  enables and the clock gates' test enables. Every mode holds ``scan_en`` constant, so its budget
  under "Port budgets" is not timed.
