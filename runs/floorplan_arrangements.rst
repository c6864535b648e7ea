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

So the flow goes on to detailed routing past an overflow that ``signoff/pending`` names with its
cause, and k1's arrangement is the one that is signed off.

Outcome
-------

The die is 2,226.74 x 2,890.48 um (6.436 mm\ :sup:`2`) against the goal of 5.30 and the 7.22 of
the column arrangement. The synthesized cells with taps fill 24.7% of the free core at the
floorplan, and the placed cells 35.0%. What sets the outline is the width of a bank row: two
bank SRAMs of 683 um and a table of 480 um with their halos, the west band, and 240 um of gaps
that carry about 900 wires across the row, at 1.3:1. The die-area goal stays in
``signoff/pending`` with this figure.
