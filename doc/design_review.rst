Design review
=============

The plan was reviewed against the requirements alone before design work, and each finding below
was fixed as shown. A second set of cases, found by reading the plan, was taken into the
specification later (S1 to S5). Each row names the test or run that covers it. Bench runs are
named by their plusargs and listed in the verification document.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two hits to one bin reach a bank three cycles apart. The second read is latched on the edge
       of the first write, and with forwarding from only two writes the bin ends one short.
     - serious
     - Forward from every write that a read cannot see (write register, SRAM input latch, and the
       write latched with the read), with a registered one-hot select. A read latched with a write
       of its own address is not issued.
     - bench ``test=bank``; bank unit test (spacings 1 to 6, a tenth of hits on one bin); SRAM
       wrapper assertion
   * - R2
     - The readout starts at close + 16 while the last hit of the finished set is still past its
       queue. That bin is streamed without the hit, cleared, then written to old + 1.
     - serious
     - An in-flight count per set, from the range check to the SRAM write with merges, drops and
       refusals. The readout waits for it to reach zero and ``LATE_DRAIN`` records a late start.
     - bench ``test=drain``; bank assertion that no drain meets a hit of its set
   * - R3
     - In code-density mode the bank is ``code[1:0]``, so at saturation the busiest bank's codes are
       dropped and every code class reads 25%.
     - serious
     - A channel's hit is admitted only while all four of its queues have room, and refusals are
       counted per channel.
     - bench ``test=density``
   * - R4
     - Table writes and swaps at the window's close meet the lookups of the stops captured in the
       last three window cycles.
     - serious
     - The table gap begins four cycles after the close. Writes outside it complete with
       ``pslverr``, swaps wait for it. An assertion flags port 0 carrying a write and a lookup.
     - bench ``test=tables``; table assertion
   * - R5
     - The other domain's reset reached each bridge half asynchronously, so a write could be left
       half done and APB outputs could change between ``pclk`` edges.
     - serious
     - Each half takes the other's reset through a reset synchronizer on its own edges. A started
       write completes.
     - bench ``test=resets``, ``test=reset_sweep``
   * - R6
     - The planned outline could not hold the macros with their halos and the wires between them.
     - serious
     - 30 um halos, gaps sized from the crossing wires, and an outline derived from the macro
       arrangement (specification, Floorplan).
     - floorplan check in CI (``make check-floorplan``); run record "Floorplan arrangements for
       the 56% outline"
   * - R7
     - 56% utilization needs about 1.0 mm\ :sup:`2` of cells, about twice what the units give.
     - serious
     - Cells counted by unit at the first synthesis, ``N_STOP`` set from the count, and the
       utilization reached reported against 56% with its cause. No logic is added for size.
     - run record "First synthesis and the stop-channel count"; utilization in the floorplan
       check
   * - R8
     - Code 128 had no code-density bin.
     - minor
     - 128 is taken as 127 in lookups and bins.
     - bench ``test=density`` (full thermometers on every channel)
   * - R9
     - An odd ``N_STOP`` left one stop without a table.
     - minor
     - The odd stop uses port 1 of the start's table.
     - bench built at ``N_STOP`` = 4, 5 and 10 (``tests/sized/run.sh``)
   * - R10
     - A start that never comes held the sweep armed until ``rst_n``.
     - minor
     - ``CMD.ABANDON`` ends the armed sweep and counts it.
     - bench ``test=registers``
   * - R11
     - Code-density mode could change in mid-sweep.
     - minor
     - The mode is taken when acquisition starts, and the header shows it.
     - bench ``test=modes``
   * - R12
     - Tables held unknown values after reset.
     - minor
     - Both halves are written with a linear default during initialization.
     - bench ``test=registers`` (a sweep before any table load); four-state simulation
       (``make xprop``)
   * - R13
     - Leaving test mode could give one domain a short reset from scan data in a reset
       synchronizer.
     - minor
     - Test mode is entered and left with both resets asserted.
     - bench ``test=reset_sweep``; scan shift simulation (``make scan-sim``)
   * - R14
     - Port 1 of each SRAM also has address pins on the lower edge.
     - minor
     - Scripts take each pin's edge from the LEF.
     - floorplan check in CI (``make check-floorplan``)
   * - S1
     - A reset of one domain clears the bridge's held address and data while the other half is
       performing the write, so a wrong word is written.
     - serious
     - Held address, data, direction and read data have no reset and change only when a new
       transfer is loaded. The handshake is four-phase, so a reset makes no false request.
     - bench ``test=resets``
   * - S2
     - With one pulse source on every channel, start and stop 0 hit in the same cycle, so stop 0
       is counted only near clock edges and its code-density spectrum depends on the code.
     - serious
     - ``CTRL.CD_SOURCE`` selects the start or stop 0 for a whole code-density run.
     - bench ``test=density``
   * - S3
     - Stopping part-way through a spectrum left its counts in the set, and the next run in
       code-density mode added to them.
     - serious
     - A stop lets an open sweep close, switches and streams the partial spectrum, and only then
       reports acquisition stopped. The mode is taken when acquisition starts.
     - bench ``test=modes``
   * - S4
     - A deferred switch waited for a window's close, so with no further trigger the last spectrum
       was never streamed.
     - serious
     - A deferred switch is taken as soon as the other set is idle and no window is open.
     - bench ``test=modes``
   * - S5
     - Table writes between reset and the first sweep were undefined and could be overwritten by
       initialization.
     - minor
     - The gap is open once initialization is complete with no sweep armed or open. Table accesses
       during initialization complete with ``pslverr``, and ``STATUS.INIT_DONE`` shows the end.
     - bench ``test=registers``

Floorplan review
----------------

The floorplan of bank rows with a central band was reviewed before it was built, in the same way
as the plan, against the requirements, the specification and the kit's views only. The cases were
worked through as arithmetic: tracks in each channel and gap, the west band's capacity, clock
insertion to the farthest SRAM clock pin, and the wires and stages of a hit from the west edge to
the farthest bank. The findings below were taken into the floorplan, and the arrangements that
followed are recorded in the run record "Floorplan arrangements for the 56% outline".

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Channels were sized only by the pins that face them. Every wire between the central band
       and the rows must cross a bank row in the west band or a gap beside a narrow SRAM edge, and
       with 30 um gaps rows 1 to 3 need 264 to 365 vertical tracks against about 246.
     - serious
     - The gaps are sized from the global route's crossing counts. The shared 30 um halos of
       steps A2 and A3 were dropped. The west band is 90 um, the gap beside the row tables 120 um
       and the gap between the sets 90 um.
     - run record "Floorplan arrangements for the 56% outline"; the global-route stage, which
       stops on an overflow that the pending list does not name
   * - F2
     - With 5 ns of output delay, the readout registers fail if their clock arrives later than
       about 3.4 to 3.6 ns at the slow corner.
     - serious
     - The readout outputs are timed at every corner in sign-off, counted from the mean clock
       arrival as the port budgets are.
     - sign-off slack, func mode, ``rd_*`` outputs (run record "Sign-off of the rows
       floorplan")
   * - F3
     - The specification gave the arrangement's outline beside the frozen design's older outline
       and utilization, so only one of them could be checked.
     - serious
     - The freeze section gives the synthesized cells, and the outline is derived once from their
       area in the floorplan section. The old outline stays in its run records only.
     - floorplan check (``make check-floorplan``)
   * - F4
     - A3 is bound by the height of its rows, not by their width, and the 56% outline used
       macros with halos counted without overlap.
     - minor
     - The figures were corrected. With overlaps counted once, 56% gives a core of about
       1,964 x 2,553 um, still narrower than the rows and shorter than their 2,610 um.
     - the floorplan report of the flow; specification, Floorplan
   * - F5
     - Port 1's address pins lie on three edges, and with set 1 on the core edge (A3) its east
       pins could be reached only through the die margin.
     - minor
     - Set 1 keeps its halo to the core edge, and scripts take each pin's edge from the LEF.
     - floorplan check (keep-out and halos); detailed route without violations
   * - F6
     - The die centre, where the clock trunk ends, fell inside the second central table, and the
       60 um gap between the central tables overflowed.
     - minor
     - The central tables stand below the set 0 and set 1 SRAMs, 290 um apart, so the lines of
       the gaps run on through the band, and the trunk ends at the nearest open point.
     - global route without overflow and detailed route without violations (run r15 of the run
       record "Floorplan arrangements for the 56% outline"); ``make clock-latency``
   * - F7
     - The register-to-register budget of 8.6 ns left out the 5% derate on the clock paths below
       the common trunk.
     - minor
     - The budget is 8.44 ns.
     - sign-off slack (run record "Sign-off of the rows floorplan")
   * - F8
     - The SRAM top-edge rule on the 6.9 um grid does not set the phase of the pins to the
       routing tracks.
     - minor
     - None. The rule aligns the macros to the global router's 6.9 um tiles, where it was seen to
       matter, and pin access is left to the router.
     - detailed route without violations

Slice floorplan review
----------------------

Arrangement D, with every unit in a placement region beside the macro that it drives, was
reviewed before it was placed, against the requirements, the specification with the new
floorplan section and the kit's views only. The cases worked through were the nets crossing each
bank row against the tracks on met2 and met4 less the grid, each region's capacity at the
planned density, clock insertion from the west clock pin to the farthest SRAM clock pin, hold at
the fast corner on the interpolator inputs, and the readout from the farthest bank to the east
edge. D then missed at global route and the rows arrangement stayed, so several fixes were taken
only as far as the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan's outline was 5.741 mm\ :sup:`2` at 34% and could not reach 56%: a bank row is at
       least 2,026 um wide with shared 30 um halos, which gives at least 5.34 mm\ :sup:`2` and at
       most 43.5% at 1.3:1, and the central band was as wide as the core but held only the
       central tables and units.
     - serious
     - The halos stay at the specification's 30 um. The hit buffers and flight calculators were
       kept in the central band to fill it, and the die-area goal and the utilization stand in
       ``signoff/pending`` with this bound as their cause.
     - runs D1 to d6 (run record "Floorplan arrangements for the 56% outline"); floorplan check
       (``utilization_floorplan`` open)
   * - G2
     - The central tables' read data pins faced the fenced strips of banks 1 and 2, 170 to 267 um
       from the nearest free site, over the pins' 27.56 fF limit.
     - serious
     - From d3 the central band's middle, with about 70 um of free rows above and below the
       central tables, is open to the central units.
     - placement of d3 to d6 (sign-off electrical was not run on D); in the rows arrangement,
       sign-off electrical
   * - G3
     - About 500 nets cross the fullest bank row against about 445 usable tracks: flight times to
       the queues of every bank (130), the start's timestamp and coarse count (61), table
       maintenance and read-back (106), readout words and each bank's own read data.
     - serious
     - The flight calculators and the hit buffers stay in the central band (from d3). Chained
       read-back words and a bin bus per side were not made. Measured counts were 199 to 672
       nets a row and the global route still overflowed.
     - cut counts of d5 and of releases 1.0 and 1.1 (run record "Cut counts")
   * - G4
     - The specification put most of port 0's address on the lower edge; seven address bits are on
       the west short edge, and port 1's address reaches the north, east and south edges.
     - minor
     - The pin description was corrected, and scripts take each pin's edge from the LEF.
     - specification, Floorplan; floorplan check
   * - G5
     - The region sizes did not follow the stated formula (118,000 against 124,615 um\ :sup:`2`
       for a bank), and the listed heights did not add up.
     - minor
     - The floorplan script derives every region from the formula and reports its fill; the plan
       text was replaced by the figures of the runs.
     - floorplan reports of d3 to d6
   * - G6
     - If the readout's 5 ns output delay counted from the ideal clock edge, the readout path would
       miss by 0.16 ns at ss.
     - serious if so
     - None needed: port budgets count from the mean clock arrival at the registers, as the
       constraints state.
     - sign-off sdc and slack on the output ports
   * - G7
     - The die centre, where the clock trunk would end, lies inside the table of stops 4 and 5.
     - minor
     - The trunk ends at the nearest open point, as in the rows arrangement.
     - ``make clock-latency`` (insertion and skew within limits)
   * - G8
     - The 6.9 um tile rule holds only the SRAMs' top edges; the bottom edges with twice as many
       pins fall 1.0 to 4.1 um into a tile.
     - minor
     - None. The rows arrangement routes with the rule as it stands.
     - global route without overflow and detailed route without violations (run r15)
   * - G9
     - Eleven pin bands of about 260 um do not fit on a 2,730 um edge.
     - minor
     - The bands are sized from the edge (259 um each at the signed-off outline), and the
       specification states it.
     - floorplan check (interpolator bands)


Spare-cell and change review
----------------------------

The spare-cell plan and the plan of release 1.2's metal-only change were reviewed before the base
with spares was built, against the requirements and the specification's sections on spare cells
and the change only. The cases worked through were the change mapped onto the nearest clusters
with the nets that the base's netlist offers, a spare register's clock and its hold at the fast
corner, the new wires against the tracks where the register file stands, the scan and four-state
simulations and the sign-off checks with spares present, and the area and reach of the cover.
Registers, the write-strobe polarity, the trigger-ignored event, the read select of ``ID`` and
the hold of the new paths held. Runs named below are in the run record "Release 1.2".

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The address decodes of ``IRQ_STATUS`` and ``IRQ_ENABLE`` in the read multiplexer carry no
       read strobe. Joined to read data bit 5 as they stand, a refused table read at 0x430 while
       ``TRIG_IGNORED`` is set returns 0x20, and a write to 0x030 loads bit 5 of the response.
     - serious
     - The bit 5 terms are qualified by the register read strobe, found by its function, in the
       ``a21oi_1`` that joins them to the register data.
     - ``equiv`` and ``rtl`` of the change's sign-off; the equivalence proof in CI
   * - P2
     - Plain spare registers used by a change are on no chain, so the design is no longer full
       scan, and no check notices.
     - serious
     - The spare registers are ``sdfrtp_1`` scan cells with the scan enable tied. The change
       splices each one it uses into the chain of the nearest functional register in metal, and
       the scan simulation and the scan check count spares apart from the chains.
     - scan shift simulation of the change; spare check (scan); floorplan check (scan chains)
   * - P3
     - The ``IRQ_STATUS`` write strobe exists only inverted, and write data bit 5 reaches the
       register file only inverted, so the listed cells were one inverter short.
     - minor
     - The change takes each found net in the polarity that a gate needs where a copy is near,
       and otherwise inverts it with a spare ``inv_1``, ``xor2_1`` or ``nand2_1``.
     - change stage (20 spare cells)
   * - P4
     - The claim that one cluster builds a whole status bit did not hold for the mapping table,
       which needs two ``a21oi_1`` and three inverters.
     - minor
     - The cluster mix is stated with the cells of each function, and the change is stated to
       take three clusters.
     - specification, Spare cells
   * - P5
     - ``nor2_1``, ``a21oi_1`` and ``o21ai_1`` reach the 0.5 ns transition limit at about 15 fF at
       the slow corner, about 85 um of wire, and the response registers stand 330 um south of the
       status registers.
     - minor
     - Taps on existing nets stay in the cluster beside their drivers, the one wire between
       clusters is driven by a ``buf_2`` (two in each cluster), and the connections into the
       response registers use ``and2_1`` and ``or2_1`` on short wires.
     - sign-off electrical and slack of the change
   * - P6
     - A metal-only change cannot add the diode that an antenna repair would place.
     - minor
     - The change script checks antennas after routing and stops on any fault.
     - change stage (antenna nets)

Power review
------------

The power plan of release 1.3 (specification, Power) was reviewed before the release was built,
against the requirements and the specification, with the trial layouts of the SRAM port gates
at hand. The cases worked through were each gated group's enable in the first cycle after each
reset and in scan shift and capture, the enable paths' setup at the slow corner against the
gates' own setup and the tree's skew, hold at the fast corner on the gated branches, insertion to
the deepest gated leaves, the four-state simulation with the new gates, and every consumer of
data that a gate now holds. Those held: after ``rst_n`` ends the register-file gates pass no edge
but the one of a write, the SRAM gate enables have at least 1.47 ns of setup and 0.21 ns of hold,
the deepest gated leaves stay under 3.8 ns, no control output is unknown after reset, and the
bank and table read registers are used only after a selected read. The expected savings were
recomputed within 0.2 mW. Runs named below are in the run record "Power on the workload".

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A second central region adds a twelfth branch inverter (38 fF) to the net of the trunk's
       last ``clkinv_16``, 517 fF in all, whose edge then takes 0.51 ns at the slow corner
       against the 0.5 ns limit. Both trials showed 13 pins over.
     - serious
     - A copy of the trunk's last inverter drives the branches that run east. The central band
       stays one region, since its split moved no latency that the pads had not already taken.
     - sign-off electrical (slew) of release 1.3
   * - W2
     - The specification's clock section still described a clock buffer at every SRAM pin,
       gates on the capture registers and rows alone, and a tree of inverter pairs below them.
     - minor
     - The section describes the port gates beside the pins, every group of gates and the trees
       below them.
     - specification, Clocks and resets
   * - W3
     - The table's read registers load on every edge, so after the fill port 0 leaves them
       unknown until the first lookup or table read, while the plan said that read data is
       registered only after a selected read.
     - minor
     - The specification states it. Nothing reads them without ``fine_valid`` or the table
       acknowledge.
     - four-state simulation; bench ``test=tables``
   * - W4
     - A comment of the tree script said that small gates drive their registers themselves,
       while its setting gave every gate a tree.
     - minor
     - The comment and the setting agree: trees below gates of 16 registers or fewer take clock
       buffers alone.
     - flow, clock tree stage
   * - W5
     - The power record gave 3.3 mW for the inverter pairs below the row gates, which draw
       0.16 mW.
     - minor
     - Corrected in the record.
     - run record "Power on the workload"

125 MHz grade review
--------------------

The plan of release 1.4 (specification, "125 MHz grade") was reviewed before the RTL was changed,
against the requirements, the specification, the interface and the run record "125 MHz speed
grade", with the retargeted layout at hand. The cases worked through were two hits to one bin in
consecutive cycles at a bank and at the set swap, ``rd_ready`` falling on the edge a word leaves,
on ``rd_last`` and while the set clears, the table gap around a swap, the SRAM read from the
falling edge at 8 ns with the 10% derate, a clock-gate enable against the gate's setup and the
tree's skew, reset release and recovery at 8 ns, scan and the four-state simulation through the
new registers, writes of ``OFFSET`` and ``SHIFT`` on each edge around a start and back-to-back
short windows against the queue's depth, the registered code-density select in the first cycles of
a run, the crossing bounds against the bridge's RTL, and latency and throughput at both grades.
Those held: no change adds a bank or table stage, the SRAM read keeps about 2.9 ns after its data
at 8 ns (an estimate on the typical view), a gate enable keeps about 6.2 ns, the new control
registers reset, a window's values are written before any of its stops reads them, the queue
never holds more than two entries, the held words have at least two ``tdc_clk`` periods, and the
latency stays at 14 cycles (112 ns at 125 MHz).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The readout's registers sit 0.7 mm from the east pins. A skid register alone at the port
       leaves ``rd_ready`` to ``done`` at +0.329 ns, moves the header load (+0.369 ns) or the
       output path (+0.594 ns) across the same gap, and cannot give the +1.5 ns expected, since
       only 1.5 to 1.8 ns remain from the pin at 8 ns.
     - serious
     - The output register, the skid register, their valid flags, ``rd_last`` and ``done`` form
       a port group that ``rd_ready`` alone steers. The word buffer moves a word only while the
       skid register is empty, and the header loads one edge after the start from a registered
       copy, still shown 19 cycles after the switch. Expected figure restated at +0.5 to +0.8 ns.
     - extra bench ``test=readout_stall``; sign-off slack of release 1.4 (run record "125 MHz
       speed grade")
   * - V2
     - The changes missed the worst path of their own classes: the encoder's second stage
       (+0.242 ns), ``start_time`` to ``distance`` (+0.334 ns), the start table's port 1 gate
       enable (+0.235 ns) and a table's ``init_done`` to its address pins (+0.242 ns). The
       register file's ``OFFSET`` already sat among the flight calculators.
     - minor
     - ``OFFSET`` is folded into the window's start time, so the flight subtraction loses its
       carry-save layer. The plan states why the encoder, the gate enable and ``init_done`` keep
       their logic.
     - run record "125 MHz speed grade", figures by class after the changes
   * - V3
     - The 8 ns register budget of 6.7 ns left out 5% of the clock path below the common trunk.
     - minor
     - About 6.5 ns.
     - specification, "125 MHz grade"
   * - V4
     - The interface and the integration notes still gave ``tdc_clk`` as 100 MHz only.
     - minor
     - Both state the two grades and that the cycle counts hold at both.
     - interface document; integration notes, "Clocks"

Four-channel derivative review
------------------------------

The plan of release 1.5 (specification, "Four-channel derivative") was reviewed before the
derivative's layout was signed off, against the requirements and the specification, with the
RTL, the flow scripts and the first routed layout of the chosen arrangement at hand. The cases
worked through were the start table's unused port 1, the start as code-density source on stop 0's
buffer, all four stops on one bank for many cycles, the hit buffers full in a burst, the set
switch and the readout's start, the tree with fewer sinks and its insertion and hold on the
interpolator inputs, scan and the spare clusters in the smaller die, the static drop with eleven
macros, and the outline and pins against 56%. Those held: port 1 of the start's table is
deselected and its data unread, and tables 3 to 5 read 0 without error; the start counts in bins
512 to 639 through stop 0's buffer and its refusals do not depend on its code; with four stops on
one bank the arbiter grants them in turn, the first drop is stop 3's 21st hit and each stop then
loses three hits in four; a full queue keeps its 16 oldest entries and counts each drop; an
uncontended hit is written 13 edges after the switch and the readout samples on the 16th; insertion
is 2.76 to 3.16 ns at ss with 0.41 ns of skew; 16 chains of 408 to 410 flops; the macros' 30 mW on
the block's grid in a smaller die; and the outline, the 15.8% at the floorplan and every pin side
as the plan gives them. No serious fault was found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The central band is 598 um as placed, not the 616 um that its pins need: with no height to
       spare, the rows' SRAM top edges take the routing tiles' grid by moving row 1 down 7.1 um
       and row 2 up 11.7 um, which leaves 40 um of rows above and below the tables against 49 um.
       The plan's height sum used the placed band.
     - minor
     - The plan gives both figures and the sum with 616 um. The layout is kept, since it routes
       without overflow.
     - run record "Floorplan of the four-channel derivative"; sign-off routing of release 1.5
   * - D2
     - The plan sends the chip team to the integration notes for the derivative's insertion,
       which the interpolators' capture clocks must match, and the notes gave only the block's.
       Interpolators matched to the block would launch about 0.47 ns late at ss, and the
       derivative's own hold margin on ``ip_*`` at ff (38 ps) was stated nowhere.
     - minor
     - The integration notes give the derivative's insertion and its hold margin on the
       interpolator inputs.
     - integration notes, "Four-channel derivative"
   * - D3
     - The workload's 4.00 hits a cycle is free of contention, since its codes put each stop in
       a bank of its own; the uniform run's 3.99 lets the queues drain between sweeps; with
       uniform bins the drops come from each queue's random fill, not from runs of one channel's
       hits to one bank; and the interface said that four hits a cycle are taken in steady state
       with bins spread evenly, which is false at four stops.
     - minor
     - The plan gives the uniform figure as the sustained rate with contention, the mechanism and
       the loss of about 1% in long windows. The interface limits its sentence to more stop
       channels than banks.
     - workload run of the derivative's bench; interface document, "Hit buffers and crossbar"
   * - D4
     - The derivative's spare cluster left out the or2 of the block's read term and kept the
       counter bit's second nand2.
     - minor
     - None: with one nand2 swapped for an or2 (120 um2, 57 clusters 2.91%), a cluster in the
       rows of a set gap was legalized 43 um from its site and five registers were left 155 um
       from a cluster, over the 150 um reach. The cluster keeps the second nand2, and a change
       that needs an or2 takes one from a neighbouring cluster.
     - project spare check of release 1.5; run record "Floorplan of the four-channel
       derivative"
   * - D5
     - Port 1 of the start's table is deselected, but its address pins are driven by stop 3's
       code, over up to 1.6 mm with buffers, which serve nothing.
     - minor
     - None: the wiring is the block's RTL at an even stop count, and the block at ten stops has
       the same unused port, so a change would alter the block's netlist, which release 1.5 keeps.
       The pins are timed and the port is never selected.
     - listed in the verification document
   * - D6
     - The pending list's utilization row gave only the block's figure and cause, and the plan
       gave the block as 24.6% and 24.7% in two places and the macros with halos as 3.58 mm2.
     - minor
     - The row gives each level's figure and cause. The block's floorplan figure of release 1.4
       and 1.5 is 24.6% (24.7% was release 1.3's), and the macros cover 3.57 mm2.
     - ``signoff/pending``
   * - D7
     - The plan said every region had an SRAM branch of its own; the tree has six SRAM branches
       for eleven register regions, and the start table's two port gates hang on different ones.
     - minor
     - The plan describes the branches as built.
     - specification, "Four-channel derivative"

Release 1.6 review
------------------

The bench additions, the proofs of four mutants and the clock-tree change of release 1.6 were
reviewed before the release was built, against the interface, the specification and the mutant
list, by a reader who had no part in them. The reader looked for a test that a broken design would
still pass and for a target that the tree change trades away. The proofs' assumptions were checked
against the interface's reset lengths and test mode, the two proofs that assume each other's
property were found sound because each uses it only up to the edge before, and the correction
table's miter was seen to give no proof for an observable mutant. Insertion, clock pin slew, skew
and hold buffers on the new tree were read from the project's reports and found within their
limits. The timing of ``rd_ready`` and the readout outputs, the derivative's reports and the bench
in simulation were not part of the review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The branch check printed OPEN and passed for a miss of any size while the pending list
       named it: estimates moved 0.5 ns would still pass.
     - major
     - A listed miss is open only up to 0.08 ns, and the bad case runs with the pending list and
       must fail over that bound.
     - ``make clock-branches-case``
   * - R2
     - The pending row named four branches over 0.05 ns where the check's report gives six, bank 1
       (+0.055 ns) and the north table (+0.052 ns) left out.
     - minor
     - The row and the run record name all six.
     - ``signoff/pending``; run record "Clock skew at its cause"
   * - R3
     - The check skipped a pin without an arrival and did not compare pin counts, so the south
       table passed with 2,767 of 2,768 pins; the missing pin was the scan lockup latch.
     - minor
     - Latch clock pins are timed, and a pin without an arrival or a branch whose pin count
       differs from the estimate fails the check.
     - ``make clock-branches``, 2,768 of 2,768
   * - R4
     - The check reads the ECO's layout, which resizes a clock cell, while the run record put every
       gap down to routing.
     - minor
     - The record says which layout each figure comes from. The ECO's one clock change drives
       ``pclk``, and the block's gaps on ``6_final`` and on the ECO's layout are the same.
     - run record "Clock skew at its cause"
   * - R5
     - The specification gave the interpolator registers' lead as 0.1 ns before the other
       regions; the block aims them 0.13 ns before the mean of the other branches.
     - minor
     - The specification gives the lead of each level and what it counts from.
     - specification, "Clock tree"
   * - R6
     - The run record cited a release record that did not yet exist, gave no sign-off skew for the
       new tree, and put bank 0's 0.097 ns down to the 8 ns period in a trial that also changed
       the lead.
     - minor
     - The record gives sign-off's ``clock_skew_ns`` on the new tree (0.442 and 0.404 ns) and says
       that trial 4 does not separate the two changes. The release record follows the release.
     - run record "Clock skew at its cause"; run record "Release 1.6"
   * - R7
     - The held write direction mutant passed the committed bench: placed ``pclk`` edges at 20 ns
       do not show it in Verilator.
     - major
     - Transfers with ``pclk`` at 24, 28 and 36 ns, each setup phase driven on the falling edge,
       are added to ``registers``, and the interface states that ``pclk`` may run at any rate up
       to 50 MHz. The mutant fails ``registers`` at both levels, at 10 and 8 ns.
     - ``test=registers``; verification document, "Release 1.6"
   * - R8
     - The bench drives APB inputs on the rising edge of ``pclk``, and in Verilator some of the
       block's flip-flops take a value driven on an edge at that same edge, so tests that judge
       exact edges may judge the simulator's order.
     - major
     - None in the bench, whose existing tests may not change. All twelve runs at both levels
       pass in the team's simulator as well, which has no such race, and there the held write
       mutant also fails the placed transfers at 20 ns. Only the slow transfers drive the setup
       phase on the falling edge.
     - the team's simulator, all runs at both levels; verification document, "Release 1.6"
   * - R9
     - The refusal counter's saturation test runs only with ``+saturation``, in no run of the
       bench that sign-off counts.
     - minor
     - None: the flood needs 73,277 edges at ten stops, and the block's bench is already over its
       40 s without it. The mutant stays listed as a survivor of the release run, and the extra
       bench's ``saturation`` run catches it.
     - verification document, "Release 1.6"
   * - R10
     - The bench of release 1.6 had not been run in the team's simulator.
     - minor
     - All twelve runs at both levels were run there, at 10 and 8 ns, and pass, and each mutant
       gives the same verdict as in Verilator.
     - verification document, "Release 1.6"
   * - R11
     - Only the start join's miter has a bad case that shows it can fail; nothing shows the other
       six proofs can.
     - minor
     - Each of the seven proofs has a bad case, a real bug made in a copy of one module, and
       ``make mutant-proofs-case`` passes only when every proof fails on its case with a
       counterexample, at both stop counts. A sweep controller that opens a window while the
       table gap is open was tried for the table port proof and was proved, so it does not serve
       as its case.
     - ``make mutant-proofs-case`` in CI; verification document, "Mutant proofs"
