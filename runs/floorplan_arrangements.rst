Floorplan arrangements for the 56% outline
==========================================

The column of six tables beside a two-by-four bank array needed a die of 7.22 mm\ :sup:`2`, where
the synthesized cells and taps filled 18% of the free core. The specification asks for 56%, a
die of about 5.26 mm\ :sup:`2`. The table column set the height, so the tables were taken into
the bank rows and the central band, and the arrangement was rebuilt in three steps, each judged
at placement and global route. All runs are the flat netlist at ``N_STOP = 10`` with scan, at the
slow corner for setup and the fast corner for hold, with the flow's own wire estimates. Trial runs
took 5 threads each, three side by side. The final one took the flow's 8.

.. list-table::
   :header-rows: 1

   * - Run
     - Gaps in a bank row (um)
     - Die (um)
     - Die (mm\ :sup:`2`)
     - Synthesized cells at the floorplan
     - Cells after placement
     - Setup after placement (ns)
     - Global route
   * - A1
     - band 60, 60, 60, east 30
     - 2,107.14 x 2,735.44
     - 5.764
     - 36.2%
     - 55.9%
     - +0.782
     - 917 nets across row 2 on 837 tracks
   * - A2
     - band 60, 30, 30, east 30
     - 2,047.34 x 2,656.56
     - 5.439
     - 42.1%
     - 66.1%
     - -0.177
     - stopped in the tree step, 1,994 nets on 1,296 tracks
   * - A3
     - band 60, 30, 30, on the core edge
     - 2,028.48 x 2,632.08
     - 5.339
     - 44.4%
     - 70.0%
     - +0.257
     - stopped in the tree step, 1,766 nets on 1,172 tracks
   * - B (c1)
     - band 60, 60, 120, east 30
     - 2,166.94 x 2,814.32
     - 6.099
     - 29.3%
     - 43.2%
     - +0.752
     - 180 edges over
   * - B (c2)
     - as c1, no repair inside placement
     - 2,166.94 x 2,814.32
     - 6.099
     - 29.3%
     - 42.6%
     - +0.679
     - 90 edges over, beside the central tables
   * - B (d1)
     - as c2, central tables 200 apart
     - 2,166.94 x 2,814.32
     - 6.099
     - 29.3%
     - 42.4%
     - +0.706
     - 283 edges over, west band and gap beside row 2
   * - B (d2)
     - as d1, central tables at the east end
     - 2,166.94 x 2,814.32
     - 6.099
     - 29.3%
     - 42.2%
     - +1.012
     - 520 edges over, west band
   * - C (e1)
     - band 90, 90, 90, east 30
     - 2,196.84 x 2,852.40
     - 6.266
     - 26.9%
     - 38.3%
     - +0.952
     - 11 edges over, top of the gap beside row 2's table
   * - C (g1)
     - band 90, 100, 90, east 30
     - 2,206.96 x 2,866.00
     - 6.325
     - 26.1%
     - 37.8%
     - +0.596
     - 1 edge over by one track
   * - C (i1)
     - as g1, no rows on the line of the gaps across the band
     - 2,206.96 x 2,866.00
     - 6.325
     - 26.0%
     - 37.8%
     - +0.647
     - 21 edges over, beside the first central table
   * - C (j1)
     - as g1, central tables below the bank columns
     - 2,206.96 x 2,866.00
     - 6.325
     - 26.1%
     - 37.1%
     - +0.525
     - 1 edge over, at the end of row 2's gap beside the table
   * - C (k1)
     - band 90, 120, 90, east 30
     - 2,226.74 x 2,890.48
     - 6.436
     - 24.7%
     - 35.0%
     - +0.837
     - 1 edge over by one track, above the first central table

The gaps are listed west to east: the west band beyond the table halos, the gap between a row's
table and set 0, the gap between the sets, and the east edge. Cells after placement include scan,
repair buffers and taps, over the free core with overlapping halos counted once.

Step A: rows with narrow gaps
-----------------------------

The tables of stops 6 to 9 and 0 to 3 stand at the west end of the four bank rows, and those of
stops 4 and 5 and of the start in the central band between rows 1 and 2. The SRAMs' short edges
carry at most ten connected pins, so macros in a row were put two halos apart (A1), then one
shared halo apart (A2), and in A3 set 1 also stood on the east core edge. A3 is the narrowest
that holds the rows, 5.339 mm\ :sup:`2`, against the goal of 5.30.

None of them routed. The SRAMs block met1 to met4, so every wire between the central band and
the rows crosses a bank row in the west band or in a gap. A2 and A3 stopped in the tree step's
global route::

    [WARNING GRT-1285] 1766 nets must cross the edge of the area from (0.0, 1021.2) to
    (2028.5, 2035.5) um, but at these settings the router counts 1172 tracks across it

A1 passed the tree step but not the final global route (917 nets across row 2 on 837 tracks).
Its tree also came out slow, with insertion up to 5.55 ns and 1.93 ns of skew, because the
central band was full and its 3,150 registers' branch took 3.9 ns before any balancing.

Two changes to placement were tried on the way. Keeping the hit buffers, crossbar and control to
the central band as a region made the placer treat the band as closed to all other cells, and
placement ended at 62% overflow, so it was dropped. Placing without buffering and sizing inside
timing-driven placement (c2 against c1) saved 10,000 um\ :sup:`2` of cells and 0.34 ns of tree
delay, because the repairs on rough places at 30% and 18% overflow had added 29% of the cell
area, of which the repairs on final places took back 14,000 buffers. The flow keeps that.

Step B: a crossing channel between the sets
-------------------------------------------

The gap between the sets became 120 um, to carry the rest of A1's crossings with a margin. The
global route then overflowed beside the central tables, where their 60 um gap and the strips
above and below them carried the wires from the west band into the band (c2). With the central
tables 200 um apart (d1), the overflow moved to the west band and the gap beside the tables next
to row 2, vertical and about 5% over their capacity, while the gap between the sets had tracks to
spare. The central tables at the band's east end (d2) sent more wires down the west band and
doubled that overflow.

Step C: crossing width where the wires go
-----------------------------------------

The west band and both gaps became 90 um (e1), which left 11 gcell edges over, one or two tracks
each, at the top of the gap beside row 2's table. At 100 um (f1) eight edges were still over
there and beside the first central table, on the line of the gaps that runs from row 2 through
the central band to row 1. With a soft blockage on that line and blockages that span each gap's
whole mouth (g1), one horizontal edge was left one track over, below the first central table's
east corner. The nets through it were short ones between the flight logic of stops 0 to 3, the
start join and the lookups of rows 2 and 3, which meet at the band's south-west corner, with
repair buffers standing on the soft blockage. Taking the rows off the line (i1) packed that logic
against the table and left 21 edges over.

The central tables then went below the set 0 and set 1 SRAMs (j1), which leaves the band's west
end to the flight logic and lets the lines of both gaps run straight from row 0 to row 3. One
vertical edge was left at the end of row 2's gap beside the table, which became 120 um (k1).

At k1 the global route ends with one gcell edge one track over, above the first central table:
the router's capacity there is 13 tracks after the layer adjustment, on a gcell that two clock
nets cross, and free tracks remain. Taking 15% rather than 20% off met1 (k2) raised that
capacity to 14 and the router used 15, so the adjustment was left at 20%. Detailed routing of
k2's global route (run k2dr) ended with no violation and no antenna net::

    route router_violations                  0
    route antenna_nets                       0
    route setup_slack_slow_ns                0.622
    route hold_slack_fast_ns                 0.054
    route clock_skew_slow_ns                 0.476

Release 1.0 went on to detailed routing past that overflow, which ``signoff/pending`` named.
The flow no longer reads the pending list and stops on any overflow, and the edge was removed
for release 1.1 (see the outcome below).

Step D: slices of the data flow
-------------------------------

Arrangements A, B and C changed only the width of the gaps. D changed where the logic stands.
Every unit was given a placement region beside the macro that it drives: each bank's
read-modify-write logic in strips along both long edges of its row, each row table's lookup in
strips above and below it, each channel's capture registers and encoder in the west band beside
its own pins, and the APB bridge with the registers between the central tables. Units were found
from register names; the numbered gates first took the unit of most of their neighbours and
later (from d4) the unit of the registers that they compute. Regions were sized from the cells
with scan at a planned density of 0.65 with 8% for the tree, repair and hold. Neighbouring macros
shared one halo, and the bank rows were closed to cells.

The plan as first written (D1) also put each bank's queue of every hit buffer and the flight
calculators into the slices. A review of that plan (design review, findings G1 to G9) and a
count of the nets between the slices of the synthesized netlist changed it before anything was
placed: the flight calculators need the start's timestamp, the coarse count and the
configuration, about 106 wires each, so in table slices about 100 more wires would cross every
row; with the queues in the bank rows every flight time (130 wires) would reach every row. Both
stayed in the central band (D3 onwards).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Die (um)
     - Die (mm\ :sup:`2`)
     - Cells at the floorplan
     - Cells after placement
     - Repair buffers (um\ :sup:`2`)
     - Setup after placement (ns)
     - Global route
   * - D1
     - plan as reviewed, floorplan only
     - 2,103.00 x 2,730.00
     - 5.741
     - 34.0%
     - 
     - 
     - 
     - not run
   * - d3
     - flight calculators and queues central
     - 2,081.38 x 2,702.80
     - 5.626
     - 36.8%
     - 54.4%
     - 135,774
     - +0.571
     - tree step: 1,271 nets across bank rows 2 and 3 on 1,122 tracks
   * - d3b
     - west band per channel, 60 um between the sets
     - 2,086.44 x 2,708.24
     - 5.650
     - 37.7%
     - 55.7%
     - 140,931
     - -2.495
     - not reached (tree step)
   * - d4
     - bridge and registers fenced, 90 um between the sets, rows closed to cells, gates by the registers they compute, only new buffers join a region
     - 2,116.34 x 2,746.32
     - 5.812
     - 33.6%
     - 51.9%
     - 173,192
     - +0.427
     - tree step: 1,318 nets across the bottom channel on 858 tracks
   * - d5
     - outer strips to the core's edge
     - 2,116.34 x 2,746.32
     - 5.812
     - 33.6%
     - 51.9%
     - 181,001
     - +0.167
     - tree step: 10,876 gcell edges over, most in the west half of bank row 2
   * - d6
     - 30% growth allowance
     - 2,126.92 x 2,759.92
     - 5.870
     - 32.4%
     - 43.6%
     - 88,062
     - -4.896
     - tree step: 2,230 gcell edges over, in the gap between the sets in rows 1 and 2

Runs d3c to d3g, between d3b and d4, found two faults of the flow, not of the arrangement, and are
left out: a change had dropped the bank and table regions, and the legalization took every cell
that global placement had left inside a region into that region's group, hit buffer rows
included. Only new repair and tree buffers join a region now. The tree step's global route
stops on overflow, so no D run reached the final global route. The overflow counts of d5 and d6
come from a global route of the placement that was allowed to end congested, 30 iterations.

D missed for three reasons that the cut counts (run record "Cut counts") and the global route
show. Each bank's logic straddles its row, so its read data and port 1 address cross it; every
channel's encoder held beside its pins sends the start's thermometer across the two southern
rows for code-density runs; and the APB bus still runs from the south edge to the registers. With
shared halos the rows offer a third fewer tracks than C, and the wires gathered in the gap
between the sets and at the west end of row 2. The regions also left the repair buffers no
room: repair grew to 33% of the cell area in d5. The die was 5.63 to 5.87 mm\ :sup:`2`, not
5.30, since the central band must hold the flight calculators, hit buffers and control beside
the central tables, and the synthesized cells reached 32% to 38% at the floorplan, not 56%.

Step E: D with its limits answered
----------------------------------

E kept D's slices and answered what limited it: the gap between the sets, where D's wires
gathered, the room for repair buffers, and the start's thermometer, which crossed the two southern
rows at their west end for stop 0's code-density path. The last needed an RTL change, which was
tried on a copy of the design and not kept: the start's own encoder coded its hits and stop 0's
pipeline took the code (8 bits and a strobe) rather than the thermometer (128 bits), with the
select delayed to the codes' capture cycle. The locked bench passed on it, and the copy was
synthesized and placed; coverage, mutants and the equivalence proof were not run on it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from d5
     - Die (mm\ :sup:`2`)
     - Setup after placement (ns)
     - Tree step's global route
   * - e1
     - 150 um between the sets, 30% growth allowance
     - 5.881
     - -13.149
     - 17% of the die over capacity, up to 404% at the west end of row 2
   * - e2
     - the RTL change
     - 5.812
     - +0.362
     - 2,297 gcell edges over (against d5's 10,876), in the gaps between the sets of rows 1 and 2
   * - e3
     - the RTL change, 150 um between the sets
     - 6.148
     - 
     - 9% of the die over capacity, up to 201% beside the first central table

The RTL change cleared the west end of row 2, and what remained crossed the rows in the gaps
between the sets and beside the central tables. With the same change the rows arrangement at
60 um beside the tables (r25, 6.099 mm\ :sup:`2`) still left one edge over and lost 0.42 ns of
setup at global route, so the change was not kept. E gave no outline that routes below the rows
arrangement's.

Step F: bank SRAMs upright in columns
-------------------------------------

E showed that what crosses a bank row can be narrowed but not removed, since each bank's logic
straddles its row and rows lie between the central band and the rows beyond. F stood the bank
SRAMs upright (R90 and its mirrors, which the LEF allows), so that no wire between a bank's logic
and the band has to pass another macro.
Banks 0 and 1 stand north and banks 2 and 3 south of a central band, four columns on each side.
A bank's two sets face each other across the channel that takes their port 0 data, their read
data faces the neighbouring bank or the west band, and their address, select and clock face the
band. Every channel opens onto the band, which holds the six tables in two rows of three with
their port 0 edges facing across a middle channel. The columns and their channels set the
width: the west band and a halo, four SRAMs of 416.54 um, 90 um channels within each bank, 60 um
between the banks and a halo at the east edge. The option is ``arrangement columns`` in the flow
settings, with the trial settings under ``runs/floorplan_f/``.

Upright SRAMs turn the met4 sides of their supply rings east-west, under the horizontal met5
straps, and the first run stopped in pdngen (PDN-0233, no shapes for the upright SRAMs). With a
met5 pitch of 27.56 um and the two halves a whole number of pitches apart, a power strap lies on
each SRAM's lower power side and a ground strap on its upper ground side, 24.5 pitches apart, and
the grid joined all fourteen macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Die (mm\ :sup:`2`)
     - Cells at the floorplan
     - Cells after placement
     - Setup after placement (ns)
     - Global route
     - Setup, skew at global route (ns)
   * - F2
     - channels open to cells, tables at the band's west end
     - 5.603
     - 40.7%
     - 59.9%
     - +0.700
     - 25,075 over (met1 6,578, met2 8,080, met3 6,122, met4 4,295)
     - 
   * - F3
     - channels and the strip beyond the columns closed to cells
     - 5.603
     - 40.5%
     - 60.5%
     - +0.389
     - tree step: 1,122 nets into the west band's south end and the first south column on 1,013 tracks
     - 
   * - F4
     - tables at the band's east end
     - 5.603
     - 40.5%
     - 59.0%
     - +0.877
     - 8 edges over (met1 3, met2 26), west band beside the south columns
     - +0.353, 0.764
   * - F5b
     - west band 110 um
     - 5.709
     - 37.2%
     - 54.1%
     - +0.698
     - 2 edges over
     - +0.226, 0.485
   * - F6a
     - west band 120 um
     - 5.765
     - 35.7%
     - 52.3%
     - +1.043
     - no overflow
     - +0.101, 0.495
   * - F7
     - a strip of rows below the south columns for the south ports
     - 5.765
     - 35.8%
     - 53.5%
     - +0.751
     - 4 edges over
     - -1.698, 0.552
   * - F9b
     - the strip, scan ports beside the APB ports, clock regions for the band's strips
     - 5.765
     - 35.8%
     - 53.5%
     - +0.738
     - 11 edges over (met1 9, met2 14, met3 10)
     - +0.026, 0.512
   * - F11a
     - as F9b, channel mouths at both ends
     - 5.765
     - 35.8%
     - 53.0%
     - +0.779
     - no overflow
     - -1.320, 1.250
   * - F11b
     - as F11a, west band 150 um
     - 5.928
     - 32.1%
     - 46.8%
     - +0.913
     - 10 edges over
     - +0.339, 1.136
   * - F13
     - no strip, APB and scan ports at the west band's end of the south edge
     - 5.765
     - 35.7%
     - 52.2%
     - +0.913
     - 204 edges over (met1 41, met2 23, met3 110), at the mouth of bank 2's channel
     - +0.323, 0.436
   * - F14a
     - as F13, west band 150 um
     - 5.928
     - 32.0%
     - 47.0%
     - +0.481
     - 202 edges over (met1 211, met2 20, met3 288), beside the lower tables
     - -0.108, 0.511

The cells after placement include scan, repair buffers and taps. Across these runs the repair
buffers took 129,000 to 180,000 um\ :sup:`2`, the tree 51,000 to 55,000 um\ :sup:`2` and the hold
buffers 1.3% to 1.9% of the cell area at global route, against 119,000, 51,000 and 0.6% in r15.
The insertion-delay estimate at the slow corner reached 3.70 to 5.51 ns. Runs F2 to F11 were made
while the option was being written, and only their arrangement is in the committed code. F13 and
F14a were built again from commit ``ee0cfd1`` with the settings in ``runs/floorplan_f/`` (for
example ``make FLOW_DIR=build/f13 FLOW_SETTINGS=runs/floorplan_f/f13.tcl build/f13/5_1_global.odb``,
which stops on the overflow) and gave the same figures. The picture
``runs/floorplan_f/f13_place.png``, drawn by ``flow/picture.py``, is F13's placement.

With the channels open (F2) the placer filled them and the strip that the alignment left above
the north columns, and 1,379 nets had to enter bank 1's channel on 901 tracks. Closed to cells
(F3), the channels carried only wires, and the congestion moved to the west band beside the lower
table row and to the middle channel, where the band's logic met the tables. With the tables at
the band's east end (F4) the logic faced the west band along the whole band, and 8 edges were left
in the west band beside the south columns, where the south channels' capture and encoder wires
run north past the read data pins of the first column. A west band of 120 um (F6a) gave the first
global route without overflow, and it was taken on through detailed routing with no violation,
setup +0.173 ns, fast hold +0.029 ns, skew 0.577 ns and hold buffers 2.06% of the cell area, over
the 2% limit. Its APB and scan ports, though, stand on the south edge under the south columns,
700 um from any row, and sign-off's parasitics gave 184 slew misses up to 1.35 ns on their nets::

    eco before: slew_misses_slow 184 slew_worst_slow_ns 1.351
    eco after slew repair: slew_misses_slow 138 slew_worst_slow_ns 1.351

A port's own net can't be buffered where no row lies, so the south ports need rows. A strip of
rows below the south columns (F7 to F12) held their buffers and the APB bridge, but the bridge's
read path then ran from the strip up a channel to the register file in the band and back, a
10 ns crossing that lost up to 1.9 ns, and each run left overflow in another place or lost the
tree's balance where its nets were detoured (skew 0.51 to 1.87 ns). With the ports at the west
band's end of the south edge (F13) timing held (setup +0.323 ns, skew 0.436 ns), but bank 2's
logic and the lower tables' port 1 wires met in the 73 um of rows between the south columns and
the lower tables, and 204 edges overflowed there. A wider die (F14a) moved the same overflow
beside the lower tables.

The cut counts of F13's placement (``make cut-counts``) show what F changed. Every channel opens
onto the band, so the cuts through the columns carry only the west band's own traffic, the SRAM
pins at the columns' far ends and scan (241 to 466 nets), but the table rows still stand across
the band, with 595 to 995 nets through the cuts across them. F took 5.60 to 5.93 mm\ :sup:`2` and 32% to 41% at the floorplan. None of its runs gave a
global route without overflow and with the south ports served and timing met, so F missed at
global route like D and E.

Outcome
-------

The rows arrangement of C stays. Its final global route (k1) left one horizontal gcell edge,
above the first central table, one track over the router's capacity. With a lane of soft
blockage, 10.88 um deep, along each central table's north edge and 10% rather than 20% taken off
met1, the global route had no overflow (r15). Lanes on both long edges (r12) left five edges
over, and the lane alone (r13) or the adjustment alone (r16) one. The extra met1 tracks then let
the gap beside the row tables narrow:

.. list-table::
   :header-rows: 1

   * - Run
     - Gaps beside the tables and between the sets (um)
     - Die (mm\ :sup:`2`)
     - Global route
     - After detailed route and ECO
   * - r15
     - 120, 90
     - 6.436
     - no overflow
     - no violation, setup +0.343 ns, fast hold +0.073 ns, skew 0.527 ns
   * - r17
     - 90, 90
     - 6.266
     - no overflow
     - no violation, setup +0.673 ns, fast hold +0.084 ns, skew 0.591 ns, hold buffers 1.78%;
       sign-off electrical failed on two clock pins
   * - r18
     - 100, 90
     - 6.325
     - 1 edge over
     - 
   * - r19
     - 60, 90
     - 6.099
     - 1 edge over, the west band beside the channel between rows 2 and 3 full along 80 um
     - 
   * - r20
     - 90, 60
     - 6.099
     - 1 edge over, at the end of the gap beside row 2's table
     - 
   * - r22
     - 90, 60, channel mouths 60 um deep
     - 6.099
     - 1 edge over, in the gap between the sets of row 2
     - 
   * - r23
     - 75, 75
     - 6.099
     - 1 edge over, beside the central tables
     - 

Run r17 was taken through sign-off on a clean checkout. Every check passed but two items of
``electrical``: the west band's southern clock branch drove 0.563 ns and 0.502 ns edges at the
slow corner, over the 0.5 ns limit::

    FAIL  electrical   17 of 19 items passed
    slew/func/ss_100C_1v60  2 pins over; worst clock_west_0_1/A 0.5634 ns (at most 0.5),
                            clock_west_0_0/Y 0.5019 ns (at most 0.5)

Its clock skew at the slow corner was 0.591 ns in the project's measure, 9 ps inside the limit
(sign-off's own figure was 0.610 ns), against 0.528 ns in r15,
and its hold buffers took 1.78% of the cell area against 1.21%. With the branch cells 1,500 um
rather than 2,000 um apart (r17b) the edges were short enough, but the extra stages raised the
skew at the slow corner to 0.760 ns. The gap beside the tables went back to 120 um, and r15's
arrangement is signed off: a die of 2,226.74 x 2,890.48 um (6.436 mm\ :sup:`2`) against the goal
of 5.30, with the synthesized cells and taps filling 24.7% of the free core at the floorplan
and the placed cells 35.0%. What sets the outline is the width of a bank row: two bank SRAMs of
683 um and a table of 480 um with their halos, the west band, and 240 um of gaps that carry the
wires across the row, at 1.3:1. At 6.1 mm\ :sup:`2` every trial left one tile over, in a
different place each time. The die-area goal and the floorplan utilization stay in
``signoff/pending`` with these figures.
