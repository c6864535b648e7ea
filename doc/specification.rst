Asmara-TDC specification
========================

Asmara-TDC is a time-to-digital histogrammer for time-of-flight mass spectrometry. One start
channel and ``N_STOP`` stop channels deliver registered 128-tap thermometer snapshots and hit
strobes from the abutting interpolator macros on the west edge. Every hit is encoded, corrected for
bin width by a lookup table, joined to a coarse count, turned into a flight time relative to the
sweep's start and windowed into one of 2,048 bins. Four interleaved banks add the hits of thousands
of sweeps into a spectrum held in SRAM. Two sets of bank SRAMs alternate, so one set accumulates
while the other streams out on the east readout port and is cleared. The block is configured over
APB on the south edge.

The block is one flat level, ``asmara_tdc``, on sky130hd with the restricted cell list, closed at
100 MHz at the slow corner (ss, 1.60 V, 100 C). Behaviour at the ports and registers is specified in
the Asmara-TDC interface document. This document describes the implementation and its results.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Function
   * - Port capture
     - ``port_capture``
     - ``N_STOP + 1``
     - Registers each thermometer (clock-gated by its strobe) and strobe at the west edge.
   * - Thermometer encoder
     - ``therm_encoder``
     - ``N_STOP + 1``
     - Ones count of the 128 taps in a carry-save tree, code 0 to 128, two stages.
   * - Coarse counter
     - ``coarse_counter``
     - 1
     - 24-bit count of ``tdc_clk``.
   * - Correction table
     - ``correction_table``
     - ``floor(N_STOP / 2) + 1``
     - One 256x32 SRAM per stop pair, the start with the odd stop in the last. Port 0 serves
       channel A, initialization and APB access. Port 1 serves channel B.
   * - Start join
     - ``start_join``
     - 1
     - Holds the sweep's start time.
   * - Flight calculator
     - ``flight_calc``
     - ``N_STOP``
     - Time join, flight subtraction, offset, range check and shift to an 11-bit bin.
   * - Hit buffer
     - ``hit_buffer``
     - ``N_STOP``
     - Four 16-entry queues per stop channel, one per bank.
   * - Crossbar
     - ``crossbar``
     - 1
     - ``N_STOP`` to 4, one round-robin arbiter per bank.
   * - Histogram bank
     - ``hist_bank``
     - 4
     - Read-modify-write of 32-bit counts with forwarding and same-bin merging, two 512x32 SRAMs.
   * - Readout
     - ``readout``
     - 1
     - Streams the finished set and clears it behind the read.
   * - Sweep controller
     - ``sweep_ctrl``
     - 1
     - Trigger, arming, window, sweep count, set switch, in-flight counts, table gap and swap.
   * - Register file
     - ``regfile``
     - 1
     - Registers and counters in ``tdc_clk``.
   * - APB bridge
     - ``apb_bridge_pclk``, ``apb_bridge_tdc``
     - 1
     - APB in ``pclk``, one four-phase handshake crossing per transfer.
   * - Wrappers
     - ``sram_256x32``, ``sram_512x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     -
     - The only places where library cells or macros are instantiated.

Pipeline and latency
--------------------

Each line is one register stage. Edge E1 is the port-capture edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E1
     - Port capture
   * - E2, E3
     - Encoder
   * - E4
     - Table SRAM latches the address ``{active_half, code7}``
   * - E5
     - Table data registered at the macro
   * - E6
     - Time join. A start's join takes the window's ``OFFSET`` in, from a sum registered at E5
   * - E7
     - Flight subtraction, the stop's time less the window's start time
   * - E8
     - Range check and shift to bin, with the window's shift carried beside each stop
   * - E9
     - Hit-buffer write, with the head loaded directly when the queue is empty
   * - E10
     - Arbitration and crossbar register
   * - E11
     - Repeater register at the bank
   * - E12
     - Bank SRAM latches the read address
   * - E13
     - Read data registered at the macro
   * - E14
     - Forwarding select, saturating add, write register
   * - E15
     - Bank SRAM latches the write

An uncontended hit is written 14 cycles after its capture, within the 16-cycle bound with one cycle
spare for a repeater on a long wire.

Histogram bank
~~~~~~~~~~~~~~

Port 1 of the accumulating set's SRAM carries the read and port 0 the write of each
read-modify-write. A read latched on edge E12 sees none of the writes of the three hits ahead of
it: the one in the write register, the one in the SRAM's input latch and the one latched with the
read. A hit entering the repeater register with the same set and bin as the valid hit already there
is merged into that hit, which then adds two, and the entering hit becomes a bubble. The hit just
ahead therefore never holds the same bin, and the add stage selects the newest value of the bin
from the SRAM data of either set, the write two hits back or the write three hits back. The set
and address compares are made at the repeater input and registered as a one-hot select, so the E14
stage holds only a 4-way select and a 32-bit saturating add. A read is not issued when a forwarded
value is selected, so a read and a write of one address are never latched on one edge, which the
macro does not define. The SRAM wrapper's simulation model reports such an access as an error.

The other set's ports serve the readout (port 1) and its clear (port 0), so no port is ever
requested by two units in one cycle, which an assertion in the bank checks.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Size
   * - Correction table
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``floor(N_STOP / 2) + 1``
     - 479.78 x 397.50 um
   * - Histogram bank, two sets
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 8
     - 683.10 x 416.54 um

Only a typical Liberty view exists for the macros. Slow and fast figures through them rest on that
view with a 10% cell-delay derate and are estimates. Read data is launched by the falling edge, at
5.0 + 0.53 x 1.10, about 5.6 ns after the rising edge at the slow corner, so it is registered right
at the macro. The address and mask pins carry a 0.04 ns slew limit that no cell meets. The
constraints hold them to the design's own transition limit instead.

Clocks and resets
-----------------

``tdc_clk`` enters at the middle of the west edge, beside the start channel's pin band, because the
interpolators' capture clocks are matched to the block's insertion delay. Insertion delay is at most
4.0 ns at the slow corner to every flop and SRAM clock pin, with skew within 0.6 ns. ``pclk``
enters on the south edge and clocks only the ``pclk`` half of the APB bridge.

The ``tdc_clk`` tree starts with a trunk of ``clkinv_16`` inverters from the west pin along an open
row to the die's centre. From the centre, even chains of clock inverters branch to seven regions:
the north and south halves of the strip of tables and flight logic west of the bank SRAMs
(``table_north`` and ``table_south``), the central band (``central``) and the four bank rows
(``bank_0`` to ``bank_3``). Two copies of the trunk's last inverter share those branches, one the
table strip's and one the five that run east, to keep the edge at the centre under the 0.5 ns
limit. The four parts of the west band (``west_0`` to ``west_3``) are fed from the pin itself, by
a copy of the trunk's first inverter and odd chains that run along the band. Each region is
padded with clock buffers against its measured arrival. Each SRAM clock pin is driven by its
port's clock gate, which stands beside the pin. The 28 gates are taken off before the tree
builder runs and hung on branches of their own, and these branches are balanced onto the
registers. The registers that take the interpolator buses are aimed before the mean arrival of
the other branches, weighted by their sinks, to spare hold buffers on those inputs: 0.13 ns in
the block and 0.1 ns in the derivative. The insertion and skew of the built tree are
given under Results.

The tree step balances the branches on global routes and at the functional period, and it writes
each branch's mean and latest arrival at the slow corner to ``4_cts.branches``. The project's
branch check (``make clock-branches``) holds each branch's latest arrival on the signed-off
layout to within 0.05 ns of that estimate, and it also fails on a clock pin that it cannot time
or a branch whose pin count differs from the estimate's. A miss that the pending list names is
shown as open up to 0.08 ns, and fails beyond it. Three rules keep the estimate close. No branch wire is
longer than 1.2 mm, the tree builder uses clock cells of drive 4 and up, and each SRAM macro's two
port gates get a branch cell of their own.

Skew is read in two ways. The project's clock check takes the late arrival, with the 5% derate,
at every flop and SRAM clock pin of ``tdc_clk`` on the flow's own extraction of the signed-off
layout. Sign-off's ``clock_skew_ns`` extracts the layout again with its own rules and takes the
latency without the derate at every register clock pin, spare registers and the scan lockup latch
included and the SRAM clock pins left out. Its extraction loads long clock wires more, so its
latest pins come later than the project's. Both figures are held to the 0.6 ns limit, and the
project's to 0.50 ns.

Clock gates (``sky130_fd_sc_hd__sdlclkp`` with its test enable tied to ``scan_en``) sit on the
thermometer capture registers, enabled by the strobe, on the hit-buffer rows, on the banks' read
data registers, on every SRAM port and on the register file's configuration registers and
counters, one level deep. Below a gate with more than 16 registers the tree builder may use any
clock buffer or inverter. Below a smaller gate, such as a row's, it uses clock buffers alone,
because a pair of inverters there made the rows the latest leaves and no cell made them early.

``rst_n`` reaches the ``tdc_clk`` domain through a reset synchronizer. Each half of the APB bridge is
reset asynchronously by its own domain's reset and synchronously by the other's, through a reset
synchronizer in its own clock. The four-phase request and acknowledge pass through two-flop
synchronizers. The address, write data, direction and read data are held in registers without
reset that change only when a new transfer is loaded, so a reset of either domain never turns held
data into a false write. The minimum reset length of 120 ns is derived in the interface document.

Scan
----

Full scan uses 16 chains balanced within 5%, stitched by placement after the first global placement.
A chain crosses between clock domains only through a lockup latch, and never ends on a
synchronizer's first stage. In test mode the reset synchronizers pass the reset pins through and the
clock gates are enabled by ``scan_en``. Test mode is entered and left with both resets asserted.

Power
-----

Power is the sign-off figure on the workload run of the bench, in which every stop channel strobes
on every cycle, the window is open 83% of the time and the banks take four hits a cycle. It
includes the macros' own 3 mW per 512x32 and 2 mW per 256x32 SRAM (36 mW). Release 1.2 drew
183.0 mW (run record "Power on the workload"), and release 1.3 must draw at most 165.0 mW. Of the
147.0 mW that the cells and the macros' views give, the SRAM clock pins took 67.9 mW, the
registers 32.5 mW, the clock tree and its gates 26.3 mW and the other logic 20.2 mW.

The SRAMs' typical view charges 13.8 pJ on each edge of a 512x32 port's clock and 9.6 pJ on a
256x32 port's, whether or not the port is selected, so a port costs 2.76 or 1.92 mW at 100 MHz
in every cycle. On the workload the accumulating set's ports are selected in about 60% of the
cycles and the other set's in about 40%, the stop tables' in 83% and the start table's in 0.2%.
The registers that load on every cycle are mostly pipeline registers with a hit in 83% of the
cycles, and the capture registers, whose strobe gates stay open on every cycle of this workload.
Of the register file's 471 registers, 411 hold their value in almost every cycle, mostly its
configuration registers and counters, but all are clocked on every one.

Release 1.3 makes these changes, each judged at placement and after the tree and recorded before
the next.

.. list-table::
   :header-rows: 1

   * - Change
     - Gate enable
     - Place in the tree
     - Expected saving
   * - A gate on each SRAM port's clock, inside the SRAM wrapper
     - the port's select. Port 1 of the start table, which has no channel at even ``N_STOP``, is
       clocked with port 0.
     - beside the macro's clock pin, in place of the clock buffer that stood there, and fed from
       the region's SRAM branch
     - 29.9 mW: 29.7 mW of idle port edges (8.17 port-cycles a cycle on the banks, 1.71 on the
       stop tables, 2.0 on the start table) and 0.3 mW of pin buffers, less 0.1 mW for the gates
   * - A gate on each configuration register of the register file
     - a write to the register's address, or the reset
     - a leaf of the central band
     - 0.4 mW (94 registers)
   * - A gate on each saturating counter of the register file
     - a count or a clear, or the reset
     - a leaf of the central band
     - 1.3 mW: 0.75 mW on the refusal counters, which count only in code-density mode, 0.4 mW on
       the drop counters, which count in 43% of the cycles, and 0.15 mW on the trigger and
       abandon counters
   * - Trees below gates of 16 registers or fewer built from clock buffers alone
     - none
     - below each gate
     - little power, since the hit-buffer rows are clocked in 0.6% of the cycles. The 600 pairs of
       ``clkinv_16`` below the row gates become one buffer each, which takes back about 20,000
       um\ :sup:`2` and the rows' extra delay, which set the tree's latest leaves.
   * - The west band's branches fed from the clock pin, and two drivers at the centre
     - none
     - from the pin along the band, in place of chains from the centre back west
     - little power. The tree's insertion falls by about 0.6 ns, since the southern west branch,
       2 mm out and back, set the aim of every region and the pads that brought them to it.

The expected total is about 151.5 mW, and release 1.3 draws 150.7 mW (Results). The register
file's gates also open while the reset is asserted, so that their registers see clock edges in
reset as every other register does. The registers' reset is asynchronous, but the simulator of
the bench runs a reset branch only on a clock edge or on the reset's own falling edge, which a
reset held from the start never has.

A gated register loads only where its ungated form would have loaded a new value, so no later
stage can read a value that the ungated design would have replaced. For the register file this is
proved against release 1.2's register file (verification document, Release 1.3). An idle SRAM
port's output now keeps the last data read instead of changing after every edge. The bank's read data is registered only in the cycle after a selected read. The
table's read registers load on every edge, so after the fill or a table write they hold an
unknown value until the next read, and they are used only with a valid hit or the table's
acknowledge.

Some groups were left as they are. The pipeline registers from the encoder to the flight
calculator have a hit in 83% of the workload's cycles, so a gate on the hit would save about
1.5 mW for some 40 gates on the slowest stages. The capture registers' strobe gates stay open
on this workload. The readout's buffer would save about 0.6 mW. The 231 spare registers (1.1 mW)
stay clocked, so that a metal change can use them without a new clock connection.

Floorplan
---------

The outline is a rectangle of 1.3:1 with the west and east sides long. Utilization is the
standard-cell area with taps, without fill, over the core area outside the macros and their 30 um
halos, where two halos that overlap count once. The outline is the larger of the one that 56%
gives and the smallest that holds the macro arrangement below at 1.3:1.

At ``N_STOP = 10`` the design holds about 466,000 um\ :sup:`2` of synthesized cells (run record
"First synthesis and the stop-channel count") and fourteen SRAMs. At 56% the cells need about
0.86 mm\ :sup:`2` outside the macros and halos. The macros with their full halos cover
4.31 mm\ :sup:`2`, which gives a core of about 1,995 x 2,593 um and a die of about
5.26 mm\ :sup:`2`, within the goal of 5.30 mm\ :sup:`2`. The arrangement binds instead, as derived
below, and gives a die of 2,226.74 x 2,890.48 um (6.436 mm\ :sup:`2`). The synthesized cells and
taps then fill 24.6% of the free core at the floorplan in releases 1.4 and 1.5 (24.7% in release
1.3, run record "Floorplan arrangements for the 56% outline"), and the die-area goal stays open.

Arrangement
~~~~~~~~~~~

Every SRAM edge carries connected pins. In N orientation the lower long edge carries port 0's
data in and out, its write mask and one or two address bits, and two to four of port 1's
address bits; the upper long edge carries port 1's read data, its clock and one or two address
bits; the west short edge carries the rest of port 0's address, its select and write enable
(and on the bank SRAM its clock); the east short edge carries the rest of port 1's address and
its select. Each long edge needs a channel with logic rows, and port 1's address reaches three
edges. The short edges carry at most ten pins, whose wires run in the gap beside the edge to the
channels at its ends. Macros therefore stand in rows, side by side across their short
edges, and the rows are separated by channels along their long edges. SRAMs block met1 to met4,
so every wire between the central band and the rows must cross a bank row in the west band or in
a gap beside a narrow edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West band
     - Capture registers and encoders, one band per channel in pin order, and the north-south
       wires of the rows beside it, 90 um wide beyond the table halos
   * - Bank rows 0 to 3
     - From north to south, each row holds at its west end the table of a channel pair (stops 8 and
       9, 6 and 7, 2 and 3, 0 and 1) beside that pair's pin bands, then the bank's set 0 and set 1
       SRAMs, 120 um and 90 um apart. Rows 0 and 1 are north of the central band, rows 2 and 3
       south of it
   * - Row channels
     - Along both long edges of every row: lookup, time join and flight logic at the tables, and
       each bank's read-modify-write logic at its SRAMs
   * - Central band
     - Between rows 1 and 2: the tables of stops 4 and 5 and of the start, below the set 0 and
       set 1 SRAMs, with the flight logic at the band's west end and the hit buffers, crossbar,
       sweep controller, registers and readout around the tables, and ``rd_*`` on the east edge
       at the band's height
   * - South edge
     - APB bridge, ``sweep_trig``, ``rst_n`` and the scan ports

All macros are in N orientation. A channel's logic depth is the tracks that its pins need at half
the horizontal track capacity of met1 and met3 (2.2 tracks per um), and at least 14 um, so that
a row takes a tap. The facing long edges of two rows carry at most 35 + 74 = 109 pins, so a
channel between rows is 60 um of halos and 49 um of rows. The top channel holds port 1 (35 pins,
46 um with its halo) and the bottom channel port 0 (74 pins, 64 um). The central band holds the
central tables with 49 um of rows above and below them, at least 616 um between the bank rows,
and takes all height that the outline leaves.

.. list-table::
   :header-rows: 1

   * - Height
     - um
   * - Top channel
     - 46
   * - Bank rows 0, 1, 2 and 3
     - 4 x 416.54
   * - Channels between rows 0 and 1, and 2 and 3
     - 2 x 109.4
   * - Central band, at least
     - 615.5
   * - Bottom channel
     - 63.5
   * - Rows and channels
     - 2,610

The gaps were sized from the global route. At most 523 nets cross a bank row (run record "Cut
counts"), under half the tracks that the west band and the gaps offer on met2 and met4 (3.26 per
um, less the met4 straps), but they gather at the ends of the gaps, where with 60 um gaps the
router's tiles overflowed. With 120 um beside the tables, 90 um between the sets, 10% taken off
met1 and a lane along each central table's north edge, no tile overflows. At 90 um beside the
tables the layout also routed, but the west band's southern clock branch then drove edges over
the slew limit. The row's width is then:

.. list-table::
   :header-rows: 1

   * - Width
     - um
   * - West band and table halo
     - 90 + 30
   * - Table
     - 479.78
   * - Gap beside the tables
     - 120
   * - Set 0, gap between the sets, set 1
     - 683.1 + 90 + 683.1
   * - East halo
     - 30
   * - Bank row
     - 2,206.3

At 1.3:1 the core is 2,206.62 x 2,869.60 um, and the height above the 2,610 um of rows and
channels goes to the central band. Each central table stands below a column of bank SRAMs, so
the lines of the gaps run straight through the band from row 0 to row 3.

Three arrangements were judged at placement and global route before this one was routed (run record
"Floorplan arrangements for the 56% outline"). The first put the macros of each row 60 um or 30 um
apart with a 60 um west band (dies of 5.339 to 5.764 mm\ :sup:`2`) and overflowed where wires cross
the rows. The second widened the gap between the sets to 120 um (6.099 mm\ :sup:`2`) and overflowed
beside the central tables and then in the west band and the gap beside the tables. The third widened
the west band and the gap beside the tables, moved the central tables below the bank columns and is
the one above. The 56% outline is narrower than a bank row even with shared halos and no crossing
width (a core of about 1,964 um with overlapping halos counted once, against 1,996 um), and its core
is shorter than the 2,610 um of rows and channels.

A fourth arrangement (D) kept the rows with shared halos and put every unit in a placement region
beside the macro that it drives: each bank's read-modify-write logic in strips along both long
edges of its row, each row table's lookup above and below it, each channel's capture registers
and encoder beside its pins, and the APB bridge with the registers between the central tables.
It gave a die of 5.63 to 5.87 mm\ :sup:`2` and 32% to 38% at the floorplan, and overflowed in
the tree step's global route in every run (run records "Floorplan arrangements for the 56%
outline" and "Cut counts"). What crosses a bank row is narrow already: the APB bus, the table
maintenance bus, the interpolator inputs of the south channels, the start's thermometer for
stop 0's code-density path and each bank's own read path, 120 to 523 nets a row in this
arrangement at under half the tracks. With shared halos the same wires need 0.6 to 0.9 of the
tracks, and they gather in the gap between the sets. The same slices with a wider gap between the
sets and more room for repair (E) still overflowed at 5.81 to 6.15 mm\ :sup:`2`.

A sixth arrangement (F) stood the bank SRAMs upright in four columns north and four south of the
central band, with every channel opening onto the band, so that no bank's wires pass another
macro. It took 5.60 to 5.93 mm\ :sup:`2` and 32% to 41% at the floorplan. The south columns cover the south edge,
and the APB and scan ports need rows beside them. Without such rows one run routed without
overflow, but the ports' nets ran 700 um to the nearest cell and broke the slew limit. Each run
that gave them rows, below the columns or at the west band's end of the south edge, overflowed or
missed timing at global route (run record "Floorplan arrangements for the 56% outline"). The flow
keeps F as a trial option (``arrangement columns``), off by default, and releases 1.2 and 1.3 use
the rows arrangement.

The 56% outline cannot hold any packing of the fourteen macros with 30 um halos in N orientation
at 1.3:1: a bank row is at least 2,026 um wide, a core of at least 5.34 mm\ :sup:`2` at 1.3:1 with
at most 43.5% at the floorplan. The die-area goal and the utilization stay open.

Pins and macros
~~~~~~~~~~~~~~~

Interpolator pins are grouped on the west edge in one band per channel, stop 9 to stop 5, the
start, then stop 4 to stop 0 from north to south, 259 um each at this outline (129 pins at
about 2 um). ``tdc_clk`` enters at the
middle of the west edge beside the start band. Macros are placed by script from queries on the
placement grid, with each SRAM's top edge 0.1 to 1.5 um above a multiple of 6.9 um, the global
router's tile, where edges further into a tile left the channel short of tracks. Where a gap meets
a channel, soft placement blockages keep the turn free of cells for the gap's width and 40 um on
either side. A lane of soft blockage 10.88 um deep runs along each central table's north edge,
where the first global routes left a tile one track short. Signals route on met1 to met4.

Power grid
----------

The grid has met4 straps of 1.6 um at a 27.14 um pitch and met5 straps of 1.6 um at a 27.2 um pitch,
on the standard-cell rails of met1. Met5 crosses every macro and is joined to the macro's met4
supply pins (``vccd1`` and ``vssd1`` on ``VPWR`` and ``VGND``). The block's supply pins are on every
met5 strap. The static drop limit is 2% of the supply per rail. The macros draw 3 mW each for the
512x32 and 2 mW each for the 256x32 SRAMs, 36 mW in all.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Derivation
   * - Register to register at ss
     - about 8.44 ns of data delay
     - 10 ns less 0.3 ns setup uncertainty and up to 0.6 ns skew, over the 5% late derate, less
       5% of the 2.4 ns of each clock path below the common trunk
   * - SRAM read stage
     - about 2.7 ns after the data
     - data at 5.6 ns, a buffer at the pin for its 27.6 fF limit, setup of the capturing register
   * - Add and forward
     - about 5 ns
     - registered one-hot select, 32-bit prefix add and saturation
   * - Interpolator inputs
     - 3.5 ns
     - specification
   * - ``sweep_trig``
     - 4 ns
     - specification
   * - APB inputs
     - 8 ns of 20 ns
     - specification
   * - APB outputs and ``irq``
     - 8 ns of 20 ns
     - registered in ``pclk``, with the master's capture behind the same 8 ns of wiring as its outputs
   * - Readout outputs
     - 5 ns
     - specification
   * - ``rd_ready``
     - 5 ns
     - the reader's registered output under the same budget as the readout outputs
   * - Scan ports
     - 10 ns of 40 ns in shift, 2.5 ns in functional mode
     - a quarter period on each side for the tester's skew and the pads

Hold repair must keep its buffers under 2% of the cell area.

Timing exceptions are limited to the clock-domain crossings, the asynchronous reset inputs and case
analysis of ``scan_en`` and ``test_mode`` in each mode. Each has its reason beside it in the
constraints. In functional mode the crossings between ``tdc_clk`` and ``pclk`` keep a bounded maximum
delay with the hold check removed, and the reset inputs keep a bound too. In shift mode the tester
drives both clocks in phase at 25 MHz, so they are timed as related, and setup and hold are checked
through the lockup latches where a chain changes clock. Only the bridge's handshake crossings keep
their hold checks off in shift mode, because the handshake never completes while shifting.

125 MHz grade
-------------

An instrument with a 12.5 MHz reference runs ``tdc_clk`` at 125 MHz, where the 128 taps span 8 ns
and a bin of the fine code is 62.5 ps. The same layout and netlist serve both grades, and the chip
team picks one by its reference clock. Sign-off times the functional mode ``func`` at 10 ns and
``func125`` at 8 ns, on the same constraints with the period as a variable. The port budgets are
the outside world's delays and stay in nanoseconds, so ``func125`` bounds ``func`` on every path,
and synthesis and every repair of the layout run against ``func125``. Power stays measured at
100 MHz against its goal.

At 8 ns a register-to-register path at ss has about 6.5 ns of data delay: 8 ns less 0.3 ns of
uncertainty and up to 0.6 ns of skew, over the 5% late derate, less 5% of the 2.4 ns of each clock
path below the common trunk. Release 1.3's routed layout, timed
at 8 ns with sign-off's parasitics, missed by 1.334 ns with 835 failing endpoints. Synthesis and
repair aimed at 8 ns, with no other change, closed it at +0.204 ns, with clock skew at 0.658 ns
(run record "125 MHz speed grade"). The changes below start from that layout.

.. list-table::
   :header-rows: 1

   * - Path class
     - Release 1.3 at 8 ns
     - Aimed at 8 ns
     - Change
   * - Reset recovery and removal
     - -1.334 ns, 79 endpoints
     - +0.672 ns
     - none: the repair builds the reset tree for 8 ns
   * - Crossing bounds
     - -1.180 ns, 115
     - +0.261 ns
     - each held word's bound set from its handshake, below
   * - Clock-gate enables
     - -0.675 ns, 39
     - +0.235 ns
     - none
   * - ``rd_ready`` into the readout
     - -1.267 ns, 7
     - +0.204 ns
     - output and skid registers at the port, header loaded a cycle later, below
   * - SRAM read data
     - +1.143 ns
     - +1.257 ns
     - none
   * - Bank read-modify-write and merge
     - -0.560 ns, 35
     - +0.728 ns
     - none
   * - Encoder
     - -1.262 ns, 79
     - +0.242 ns
     - stop 0's code-density source selected after the encoders, below
   * - Correction add
     - -0.843 ns, 56
     - +0.649 ns
     - none
   * - Flight subtract and window
     - -1.172 ns, 150
     - +0.334 ns
     - ``OFFSET`` and ``SHIFT`` held per window, ``OFFSET`` folded into the window's start time, below
   * - Crossbar arbitration
     - -0.621 ns, 7
     - +0.641 ns
     - none
   * - Hit-buffer pointers
     - -0.682 ns, 46
     - +0.555 ns
     - none
   * - Readout start and stream
     - -1.100 ns, 91
     - +0.369 ns
     - none
   * - Register file and APB bridge
     - -1.108 ns, 47
     - +0.242 ns
     - none
   * - Sweep controller
     - -1.206 ns, 80
     - +0.367 ns
     - none
   * - Coarse counter
     - -0.806 ns, 4
     - +0.699 ns
     - none

Synthesis at 10 ns had left every path of release 1.3 with a few logic levels more than it needed
(the coarse counter's 24-bit increment took 17 levels), and aiming at 8 ns removed them for 2,540
more cells and 0.3% more cell area. The classes that the retargeted layout closes with 0.5 ns or
more keep their logic. Four changes go where the margin stays thin for a structural reason.

* ``rd_ready`` comes 5 ns late from the sink and enters on the east edge, 0.7 mm from the readout in
  the central band. In the retargeted layout four paths cross that gap with little margin: from
  ``rd_ready`` to the word buffer's count (+0.204 ns) and to ``done`` (+0.329 ns), from the in-flight
  count through the combinational start to the header load (+0.369 ns), and from ``rd_data`` to its
  pin (+0.594 ns, 0.635 ns of it wire). The readout is therefore split. The output register, a
  second register beside it (the skid register), their valid flags, ``rd_last`` and ``done`` stand
  at the port, and ``rd_ready`` drives only them. The word buffer and its pointers stay in the
  central band and move a word towards the port while the skid register is empty, a registered
  condition, so the move is a register-to-register path across the 0.7 mm. A word that moves on an
  edge where the sink stalls waits in the skid register, so no word is lost and none is repeated,
  and the stream keeps one word a cycle while ``rd_ready`` stays high. The header is loaded into
  the output register one edge after the start, from a registered copy of it. The header is shown
  only when the first count arrives, three edges after the start, so it still reaches ``rd_valid``
  19 cycles after the switch. ``done`` crosses back to the sweep controller as a registered
  signal. Expected: ``rd_ready`` has 1.5 to 1.8 ns from the pin to the registers beside it, which
  the input buffer, its fan-out and a 2:1 select share, so about +0.5 to +0.8 ns.
* ``OFFSET`` and ``SHIFT`` are read in the flight calculators as they stand, and the model fixes
  them when a window opens. The interface now fixes them per window (interface document,
  "Sweeps"). The sweep controller takes both registers two cycles behind, as the window length
  already does, and latches them when a start opens a window. A two-entry queue carries them to the
  start's join. There ``OFFSET`` is folded into the window's start time: one edge before the join,
  ``{coarse + 1, 16'b0} + OFFSET`` is registered, and the join subtracts the start's fine value
  from it. The flight subtraction then takes two operands, the stop's time and the window's start
  time with its offset, and loses its carry-save layer. The shift is loaded beside the start time
  and follows each stop one stage further, so every stop of the window meets the window's values on
  the edge where it meets its start time. Expected: the 162 paths from ``start_time`` to
  ``distance`` (+0.334 ns) lose one full-adder level, about 0.5 ns, and the paths from the
  register file's ``OFFSET`` and ``SHIFT`` into the flight calculators are gone.
* Stop 0's encoder took the start's thermometer in code-density mode with the start as source,
  through a 128-bit select driven from the sweep controller in the central band (+0.257 ns at the
  encoder). A copy of the select registered beside the encoder still left +0.218 ns, the worst
  path of the layout, because one register drove 128 selects. The encoders now take their own
  thermometers, and stop 0's pipeline takes the start's code from the start's own encoder at E4,
  an 8-bit select on a register-to-register path. Both encoders count their thermometers on the
  same edges, and the tables are bypassed in that mode, so stop 0's lookup keeps its own code.
  The registered select lags the mode by one edge. The mode changes only on the edge that starts
  a run, and no hit is accepted in the cycle after it, so the lag meets no hit.
* The held address, write data and direction of an APB transfer are launched on the ``pclk`` edge
  that raises the request, or earlier. The request passes two synchronizer stages in ``tdc_clk``
  and the access is performed on the edge after the second, so the held words have at least two
  ``tdc_clk`` periods to their capturing registers. Their bound is two periods less 1 ns for the
  skew between the synchronizer and those registers, 15 ns at 8 ns. Read data and the error flag go
  back under the acknowledge, which passes two ``pclk`` stages before the ``pclk`` half loads them,
  so theirs is two ``pclk`` periods less 1 ns. The request, acknowledge, interrupt and reset inputs
  of the synchronizers keep one ``tdc_clk`` period.

Three thin classes keep their logic. The encoder's second stage (+0.242 ns) and its first (+0.356 ns
from the capture registers once stop 0's select is local) are balanced, so moving a carry-save
layer between them gains nothing, and both are already of log depth. The gate enable of the start
table's port 1 (+0.235 ns) comes from the bridge's table request over 2 mm; a register there would
add a cycle to every table access, whose back-to-back APB transfer already reaches the eighth
``pclk`` edge at 125 MHz. A table's ``init_done`` reaches the select of every SRAM input pin of its
macro (+0.242 ns), whose pins lie on all four edges, so the tree's length is set by the macro.

In the retargeted layout the west capture registers, aimed 0.2 ns ahead of the other regions,
set the early end of a 0.66 ns skew. They are aimed 0.1 ns ahead instead, which brought the skew
to 0.39 ns, and hold is repaired with 30 ps in hand after the tree for the interpolator inputs
that this makes tighter (run record "125 MHz speed grade"). The clock pin slew at the typical
corner is held to 140 ps by the project's clock check. No change adds a register to the hit path. The latency stays at 14 cycles
to the SRAM write, 140 ns at 100 MHz and 112 ns at 125 MHz, and the banks take four hits a cycle
(400 and 500 million hits a second).

RTL freeze
----------

The RTL is frozen at commit ``ccda2cd``, with ``N_STOP = 10``. At the freeze synthesis gives 40,047
cells (run record "Sign-off of the rows floorplan") beside the fourteen SRAMs, and the outline is
derived from their area in the floorplan section. After the freeze an RTL change needs a reason from
a report, a review or a failing test, and its run record names it. Release 1.2 changed copies of the
frozen RTL, model and bench through patches and made the change in metal (Metal-only change).
Release 1.3 takes that change into the sources and adds the clock gates of the Power section.

Spare cells
-----------

Since release 1.2 the layout carries spare cells, so that a late functional change can be made in
metal and vias alone. The spares stand in clusters. One cluster can build a status bit
with its event set, its write-one clear and its interrupt enable, a counter bit, and one term of
a read multiplexer.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sdfrtp_1``
     - 3
     - status, enable and counter registers with reset to 0. A register that resets to 1 takes
       an inverter on its input and its output.
   * - ``inv_1``, ``nand2_1``
     - 2 each
     - polarity, write-one clear and counter carry
   * - ``nor2_1``, ``and2_1``, ``or2_1``
     - 1 each
     - decode, read multiplexer term and its join to the existing read data
   * - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - event set and clear, interrupt term
   * - ``mux2_1``
     - 1
     - hold path of a writable register
   * - ``xor2_1``
     - 1
     - counter bit, or an inverter with one input tied high
   * - ``buf_2``
     - 2
     - drive on a new wire to another cluster
   * - ``conb_1``
     - 1
     - tie cell of the cluster

A status bit takes an ``o21ai_1``, a ``nand2_1`` and an inverter, its enable a ``mux2_1``, the
interrupt term an ``a21oi_1`` and an inverter, a counter bit an ``xor2_1`` and a ``nand2_1``,
and a read term an ``and2_1`` and an ``or2_1``. An inverter drives about 40 fF within the
0.5 ns transition limit at the slow corner, under 200 um of wire with its pins, and the
buffers carry a new signal further. A cluster takes 168.9 um\ :sup:`2`. Spare area must lie
between 1% and 3% of the synthesized cell area (465,639 um\ :sup:`2` of cells at the freeze,
as the spare check adds it up), that is 4,656 to 13,969 um\ :sup:`2` or 28 to 82 clusters.
The cover of the 1.2 base took 77 clusters, 13,006 um\ :sup:`2` or 2.79%, and that of release 1.3
77 clusters as well.

Every register of the design must have a cluster within 150 um, measured from the register's
origin to the centre of the cluster's cells. Clock gates are not counted, since a change to a
gate's enable is made in the logic that drives it. The sites are chosen after the timing-driven
global placement, once the cells are legalized, by a greedy cover of the registers' positions
with a radius of 140 um, which leaves 10 um for legalization and for the spread of the cluster's
own cells. No site stands in a macro's halo, and a site whose registers all lie within reach of
other sites is dropped. The registers fill the west
band, the central band and every gap between rows, so the clusters spread over all of them. The
project's spare check measures the distance and the area on the placed database, and fails when
the cluster nearest the most registers is taken away.

Each cluster's ``conb_1`` ties every data input and every scan input low and every ``RESET_B``
high, so the spare registers are plain registers that load 0 in both modes. Outputs are left
open. The logic cells and their tie nets are kept from repair with ``dont_touch``. The spare
registers are not, because the tree builder stops on a ``dont_touch`` sink.

The spare registers are clocked by ``tdc_clk`` in the base. They join the tree as sinks of their
region's branch and are balanced like every other register, so a change that uses one moves no
clock buffer and its insertion delay is that of its neighbours. No spare is on ``pclk``, which
clocks only the bridge's south half, so a change in that domain cannot be made in metal alone.

The clusters are inserted after the scan chains are stitched, so no spare register is on a chain
in the base. They are scan cells with the scan enable tied, so a change splices each register it
uses into the chain of the nearest functional register, ahead of it, by connecting the scan
input, the scan enable and that register's scan input in metal. The chain grows by one, well
within the 5% balance, and the design stays full scan. The scan check counts the spares apart
from the chains.

The clusters add 231 clock sinks to the 12,737 registers, about 2% more load on the tree's
leaves. A spare cell draws only leakage, besides the clock pins of the spare
registers.

Metal-only change
-----------------

Release 1.2 changed ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``ID`` (interface document, "Registers") as a
script on the routed database of its base. The script mapped the new logic onto 20 spare cells of
three clusters, cut their ties, joined them to existing nets found by their function, spliced the
two new registers into a scan chain and routed only the touched nets on met1 to met4. No base cell
was added, moved, resized or removed (run records "Spare cells and the metal-only change" and
"Release 1.2"). Release 1.3 carries the same function in the RTL, so its layout is built afresh and
no longer contains the change's wiring. The script, its patches and its sign-off configuration
remain in release 1.2's commit. The spare clusters and their check remain for a later change,
which would take the same steps.

Four-channel derivative
-----------------------

Release 1.5 adds ``asmara_tdc4``, a derivative with four stop channels, beside the released block
``asmara_tdc`` at ``N_STOP = 10``. It is built from the same RTL, constraints and flow. Its top
module only instantiates ``asmara_tdc`` at ``N_STOP = 4`` and is implemented as one flat level of
its own.

The derivative takes the start and stops 0 to 3. Stops 0 and 1 are corrected in table 0, stops 2
and 3 in table 1 and the start alone in table 2. Port 1 of table 2 has no channel, since
``N_STOP`` is even. That port is never selected and its read data is not used, but its clock gate
opens with port 0's, so its pins are timed like those of a used port. Each stop channel has a
64-entry hit buffer of four 16-entry queues, one per bank. A 4-to-4 crossbar with one round-robin
arbiter per bank feeds the four banks, which hold their two sets in eight 512x32 SRAMs. The
registers, the readout, the APB bridge and code-density mode are those of the block at
``N_STOP = 4``, and ``ID`` reads ``0x4154_0402``. In code-density mode a hit is counted in bin
``{channel, code7}``, that is ``channel * 128 + code7``. Stops 0 to 3 fill bins 0 to 511 and the
start, as channel 4, bins 512 to 639, which gives 5 x 128 = 640 bins. ``CTRL.CD_SOURCE`` counts
either stop 0 or the start in a run, so a run fills at most 512 of them. Bins 640 to 2,047 are
never counted and read 0.

The top module has the block's ports, with the stop buses four channels wide.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ip_stop_therm``
     - in
     - 512
     - Stop snapshots of stops 0 to 3, channel ``k`` in bits ``128*k+127 .. 128*k``
   * - ``ip_stop_hit``
     - in
     - 4
     - Stop hit strobes, channel ``k`` in bit ``k``

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Channels
     - Power for the static drop
   * - Correction table 0
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1
     - stops 0 and 1
     - 2 mW
   * - Correction table 1
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1
     - stops 2 and 3
     - 2 mW
   * - Correction table 2
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1
     - start on port 0, port 1 unused
     - 2 mW
   * - Histogram bank, two sets
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 8
     - stops 0 to 3
     - 3 mW each

The macros draw 3 x 2 mW + 8 x 3 mW = 30 mW in all for the static drop analysis, against 36 mW
in the block.

Relation to the block
~~~~~~~~~~~~~~~~~~~~~

The derivative leaves the RTL of ``asmara_tdc`` unchanged. It adds only ``rtl/asmara_tdc4.sv``,
and shares every other source, the constraints and the flow with the block. The block's netlist is
shown unchanged by an equivalence check of release 1.4's RTL (commit ``5fdd4fe``) against the
present RTL at ``N_STOP = 10``, which ``make equiv-release`` runs.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Four stop channels offer at most four hits a cycle, and each of the four banks takes at most one,
so the bound is four hits a cycle, the banks' capacity. At full rate the offered load equals that
capacity, where the block at ten stops offers two and a half times it. Each bank is fed by its
round-robin arbiter from the heads of the four channels' queues for that bank.

With the bins uniform, the hits that reach one bank in a cycle are binomial with n = 4 and
p = 1/4, one on average with a variance of 0.75, and none in about a third of the cycles. At full
load a bank's backlog is therefore a random walk without drift. A cycle in which the bank finds
its queues empty is lost, because the load never falls below the capacity to make it up, so the
backlog does not settle but grows with the square root of the time, to about 0.87 x
sqrt(2T / pi) hits after T cycles, or 16 hits after 512 cycles. Every channel has its own queue
for each bank, so a full queue holds up no other channel and no other bank, and what is counted
is decided within a queue. Each queue's share of that backlog wanders with it, and a hit that
finds its queue's 16 entries full is dropped and counted in ``DROP_COUNT``. The 16-entry queues
bound the walk, so the loss levels off at about 1% in long windows. The sustained rate with
uniform bins thus stays a little below four hits a cycle, and the more so the longer the window.

The bench's workload, in which every stop channel strobes on every cycle, takes its figure from
two runs with windows of 256 and 512 cycles (``SHIFT`` 13 and 14), as the difference of their
counts over the extra 256 cycles of each sweep. These two runs give each channel a code range of
its own, which at both bin widths puts the four channels' bins in four different banks. Each bank
then serves one channel, no queue holds more than one hit and no hit is dropped, so the figure
reaches the bound without contention. Uniform bins are met in the workload's third run, whose
codes are uniform and whose count the bench reports beside the figure, and which lets the queues
drain between sweeps. The workload run of the derivative's bench gives 4.00 hits a cycle, from
6,144 and 12,288 hits in six sweeps of each window. Its uniform run counts 12,252 of 12,288 hits
in six windows of 512 cycles, 3.99 hits a cycle, with 36 hits dropped (0.3%). That uniform figure
is the derivative's sustained rate with contention.

An uncontended hit passes the block's pipeline and is written 14 cycles after its capture,
within the 16-cycle bound. The block's throughput goal stays as locked, four hits a cycle at ten
stops.

Size
~~~~

The first synthesis of ``asmara_tdc4``, at 8 ns as the block's, gives 19,902 instances, the
eleven SRAMs among them. That is 19,891 cells with 6,557 registers and 234,944 um\ :sup:`2` of
cell area. The count by unit is:

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Cells
     - Registers
     - Area (um\ :sup:`2`)
   * - ``port_capture``
     - 5
     - 650
     - 645
     - 13,038
   * - ``therm_encoder``
     - 5
     - 1,601
     - 258
     - 20,252
   * - ``coarse_counter``
     - 1
     - 67
     - 24
     - 845
   * - ``correction_table``
     - 3
     - 424
     - 161
     - 5,258
   * - ``start_join``
     - 1
     - 594
     - 161
     - 7,358
   * - ``flight_calc``
     - 4
     - 3,027
     - 464
     - 24,844
   * - ``hit_buffer``
     - 4
     - 6,594
     - 2,768
     - 84,517
   * - ``crossbar``
     - 1
     - 233
     - 60
     - 2,307
   * - ``hist_bank``
     - 4
     - 2,657
     - 932
     - 30,743
   * - ``readout``
     - 1
     - 801
     - 277
     - 11,759
   * - ``sweep_ctrl``
     - 1
     - 1,133
     - 311
     - 12,398
   * - ``regfile``
     - 1
     - 842
     - 269
     - 9,824
   * - ``apb_bridge_tdc``
     - 1
     - 424
     - 39
     - 3,679
   * - ``apb_bridge_pclk``
     - 1
     - 145
     - 86
     - 2,805
   * - ``reset_sync``, ``sync_2ff``
     - 3
     - 6
     - 6
     - 150
   * - Top level, between the units
     -
     - 693
     - 96
     - 5,167
   * - Total
     -
     - 19,891
     - 6,557
     - 234,944

The requirements' estimate of 8,000 cells a channel and 16,000 fixed gives about 48,000 instances
at four channels, the size locked in the derivative's limits. It does not hold here either. The
ten-stop block synthesizes to 38,920 cells at 8 ns, so the six channels that the derivative leaves
out took about 3,200 cells each, and the hit buffers remain a third of the logic. The planned size
of the derivative is corrected to about 20,000 synthesized cells, as the block's was corrected to
about 40,000 (run record "First synthesis and the stop-channel count", and RTL freeze). No logic
is added to reach a size and none of the function is cut.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asmara_tdc4``
     - ``asmara_tdc``
   * - Stop channels
     - 4
     - 10
   * - ``ID``
     - ``0x4154_0402``
     - ``0x4154_0A02``
   * - SRAMs, 256x32 and 512x32
     - 3 and 8
     - 6 and 8
   * - Macro power for the static drop
     - 30 mW
     - 36 mW
   * - Code-density bins
     - 640
     - 1,408
   * - Throughput bound
     - 4 hits a cycle
     - 4 hits a cycle
   * - Bench workload
     - 4.00 hits a cycle, 3.99 with uniform codes
     - 4.00 hits a cycle
   * - Latency, uncontended
     - 14 cycles
     - 14 cycles
   * - Synthesized cells at 8 ns
     - 19,891, 6,557 registers
     - 38,920, 13,016 registers
   * - Cell area at synthesis
     - 234,944 um\ :sup:`2`
     - 463,100 um\ :sup:`2`
   * - Planned size
     - about 20,000 synthesized cells
     - about 40,000 synthesized cells

Outline and arrangement
~~~~~~~~~~~~~~~~~~~~~~~

The eleven macros with their 30 um halos cover 3.57 mm\ :sup:`2` (three tables of 540 x 458 um
and eight bank SRAMs of 743 x 477 um). At 56% the 235,000 um\ :sup:`2` of synthesized cells and
their taps need about 0.46 mm\ :sup:`2` outside them, a core of about 4.0 mm\ :sup:`2` in which
the halos alone would take 89%. No arrangement with the channels that the macros' pins need fits
that, so the outline is the smallest that holds the arrangement below, and the utilization is
reported against 56% with that cause.

The bank rows are the block's: banks 0 to 3 from north to south, set 0 west of set 1 with 90 um
between them, and channels sized from the pins (46 um at the top, 109 um between rows 0 and 1
and between rows 2 and 3, 64 um at the bottom). What differs with eleven macros is the tables. In
the block the bank row with a table at its west end set the width (release 1.1's three
arrangements, run record "Floorplan arrangements for the 56% outline"). Three tables fit in one
row across the central band, 3 x 480 um + 2 x 60 um, within the 2,056 um that a row with a table
would need, so here every table stands in the band and the rows are only the two bank SRAMs
wide. The flow takes this choice from the table count: when the tables do not fit one row, as at
ten stops, four stand at the rows' west ends as in the block.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West band, 90 um
     - Capture registers and encoders, one band per channel in pin order
   * - West channel, 372 um of rows
     - Between the west band and the bank SRAMs, over the whole height: flight logic, hit
       buffers and the north-south wires between the central band and the rows
   * - Bank rows 0 to 3
     - Set 0 and set 1 of each bank at the east edge, the bank's logic in the channels along
       both long edges and in the 90 um gap between the sets
   * - Central band, 598 um
     - Between rows 1 and 2: the start's table westmost, then the tables of stops 2 and 3 and of
       stops 0 and 1, 60 um apart, with 40 um of rows above and below them. The gap between
       the last two tables lies on the line of the gap between the sets, so that the wires in
       the set gap run on through the band. The band's west end holds the start join and flight
       logic, its east end the readout and the ``rd_*`` port registers
   * - South edge
     - APB bridge, ``sweep_trig``, ``rst_n`` and the scan ports

The start's table is westmost because its times go to every flight calculator. The bank array
stands at the east edge and the width that the outline leaves over goes to the west channel, where
the wires between the band and the rows cross them. One table, the most that fits above set 1,
stands east of the set gap's line.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asmara_tdc4``
     - ``asmara_tdc``
   * - Arrangement, width x height (um)
     - 1,709 x 2,610
     - 2,206 x 2,610
   * - Core at 1.3:1 (um)
     - 2,008.36 x 2,611.20
     - 2,206.62 x 2,869.60
   * - Die (um)
     - 2,028.48 x 2,632.08
     - 2,226.74 x 2,890.48
   * - Die area
     - 5.339 mm\ :sup:`2`
     - 6.436 mm\ :sup:`2`
   * - Synthesized cells and taps over the free core, at the floorplan
     - 15.8%
     - 24.6%
   * - Bound
     - arrangement height
     - arrangement width

The arrangement's height sets the outline: 46 + 4 x 416.54 + 2 x 109.4 + 616 + 64 um, with
the band at the 616 um that its pins need (49 um of rows above and below the tables), and at
1.3:1 the core is 2,008 um wide, 299 um more than the rows and the table row need. With no height
to spare, the rows' SRAM top edges take the routing tiles' grid (Arrangement) by moving row 1 down
7.1 um and row 2 up 11.7 um, so the band as placed is 598 um with 40 um of rows above and below
the tables. It routes without overflow (run record "Floorplan of the four-channel derivative"). The
interpolator pins take five bands of 129 pins on the west edge, 518 um each, in the order stop 3,
stop 2, start, stop 1, stop 0 from north to south, with ``tdc_clk`` at the middle of the start's
band. The readout pins stand on the east edge within the central band's height, the APB pins,
``sweep_trig`` and ``rst_n`` on the middle third of the south edge, and the scan ports on the
south edge.

Seven arrangements were judged at placement and global route before this one was routed (run
record "Floorplan of the four-channel derivative"). With the table row at the west band the
band's logic had only the rows above and below the tables and filled the channels between the
rows (setup -1.36 ns at placement). With the row at the band's east end but the banks beside the
west band, the set gap met the band under a table, and 553 nets crossed bank row 2 on 572
tracks, so the tree step's global route overflowed. With the set gap under a gap between tables
but the banks west of an empty strip, the 30 um of rows in the set gap took the APB logic at 88%
and overflowed again, also with 120 um of rows added above and below the tables
(5.93 mm\ :sup:`2`).

Clock tree, power grid, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built by the block's script from the macros and registers it finds. The trunk leaves
``tdc_clk`` at the middle of the west edge and runs east along the first open row beside the
start's table to the centre. The branches serve four parts of the west band, the west channel's
northern and southern halves, the central band and the four bank rows. The SRAM port gates, one
for each of the 22 SRAM clock pins, stand beside their pins at the largest size and hang on
branches of their own below the branch of their region: four in each bank row, five in the
central band and one in the west channel's southern half. With 6,557 registers against the
block's 13,016 the tree is a level shallower and the die smaller, so insertion is expected near
3.1 ns at ss against the block's 3.5 ns, under the 3.8 ns that the project holds at ss and
4.0 ns elsewhere, and skew within the block's 0.45 ns. The capture registers of the west band
are brought in 0.1 ns ahead of the mean, for hold at ff on the interpolator inputs. The interpolators' capture clocks must match the derivative's own insertion, which the
integration notes give.

The grid is the block's: met4 straps of 1.6 um at a 27.14 um pitch, met5 straps of 1.6 um at a
27.2 um pitch over the macros and joined to their rings, block supply pins on every met5 strap.
The macros take 30 mW for the static drop, against the block's 36 mW over a larger die, so the
drop stays well within 2%.

Scan uses 16 chains of about 410 flops (6,557 registers), balanced within 5%, and the spare
clusters cover every register within 150 um with sites at 140 um. Registers lie along the west
band, the west channel, the central band and both edges of every bank row, so the cover needs
about as many clusters as in the block (57 at the first placement against the block's 75), while
the synthesized area is half the block's. With the block's cluster of three registers, thirteen
gates and a tie (169 um\ :sup:`2`) that is about 4.1% of the synthesized area, over the 3% that
the specification allows. The derivative's cluster is the block's without its third register,
its xor2, its or2 and one buf_2: two registers, ten gates and a tie (118 um\ :sup:`2`). A change
that needs more takes cells from a neighbouring cluster. Fifty-seven of them come to 2.85%, and
59 fit under 3%.

Results
-------

Release 1.6 was signed off from a clean checkout of its release commit (run record "Release
1.6") in ``func``, ``func125`` and ``shift``, both levels in one ``make signoff``. The derivative
passed every check, SIGNOFF PASS. The block passed every check at every corner except the
die-area goal, which stays open, so its verdict is SIGNOFF OPEN. The utilization at the floorplan
and the clock branches against their estimates stay open in the project's checks at both levels.
Timing and power through the SRAMs rest on their typical view with the 10% derate and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asmara_tdc``, release 1.6
     - ``asmara_tdc``, release 1.5
     - ``asmara_tdc4``, release 1.6
     - ``asmara_tdc4``, release 1.5
   * - Setup slack, ss, 100 MHz
     - +2.151 ns
     - +1.909 ns
     - +2.336 ns
     - +1.718 ns
   * - Setup slack, ss, 125 MHz
     - +0.321 ns
     - +0.228 ns
     - +0.336 ns
     - +0.532 ns
   * - Hold slack, ss, tt and ff
     - +0.179, +0.088 and +0.017 ns
     - +0.185, +0.076 and +0.017 ns
     - +0.260, +0.118 and +0.045 ns
     - +0.261, +0.113 and +0.040 ns
   * - Insertion delay, ss, tt and ff
     - 3.237 to 3.623, 1.777 to 2.062 and 1.198 to 1.402 ns
     - 3.106 to 3.689, 1.738 to 2.068 and 1.183 to 1.389 ns
     - 2.687 to 3.094, 1.519 to 1.738 and 1.031 to 1.182 ns
     - 2.710 to 3.111, 1.503 to 1.747 and 1.019 to 1.183 ns
   * - Skew, ss, tt and ff (project's check)
     - 0.387, 0.284 and 0.204 ns
     - 0.583, 0.330 and 0.206 ns
     - 0.407, 0.219 and 0.151 ns
     - 0.400, 0.244 and 0.164 ns
   * - Skew, sign-off's ``clock_skew_ns``
     - 0.442 ns
     - 0.621 ns
     - 0.404 ns
     - not recorded
   * - Clock pin slew, tt
     - 130.3 ps
     - 135.8 ps
     - 128.5 ps
     - 134.2 ps
   * - Hold buffers
     - 1.25% of the cell area
     - 1.50%
     - 1.19%
     - 1.23%
   * - Static IR drop
     - 0.03%
     - 0.03%
     - 0.03%
     - 0.03%
   * - Power on the workload, 100 and 125 MHz
     - 151.5 and 180.0 mW
     - 150.4 and 179.0 mW
     - 103.1 and 121.2 mW
     - 103.4 and 121.8 mW
   * - Placed cells
     - 61,638
     - 61,989
     - 29,170
     - 32,000
   * - Scan chains
     - 16 of 813 to 814 flops
     - 16 of 813 to 814 flops
     - 16 of 408 to 410 flops
     - 16 of 408 to 410 flops
   * - Spare cells
     - 68 clusters, 2.48% of the synthesized area, every register within 148.3 um
     - 68 clusters, 2.48% of the synthesized area, every register within 148.3 um
     - 57 clusters, 2.85%, within 144.2 um
     - 57 clusters, 2.85%, within 144.2 um
   * - Utilization at the floorplan
     - 24.6%
     - 24.6%
     - 15.8%
     - 15.8%

The new tree moved the readout's registers in the block from 0.012 to 0.088 ns before the mean
clock arrival, from which its port budgets count, so ``rd_ready`` kept +0.436 ns at 125 MHz
against +0.540 ns in release 1.5, and the readout outputs gained, +1.178 ns against +1.077 ns.
The derivative's ``rd_ready`` keeps +1.397 ns at tt against +1.507 ns. Three attempts to place the
readout's clock again are recorded in the run record "Clock skew at its cause".
