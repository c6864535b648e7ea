Floorplan of the four-channel derivative
========================================

``asmara_tdc4`` has three tables and eight bank SRAMs. The three tables fit in one row across the
central band, so the rows need not carry a table at their west ends, and the rows are only the
two bank SRAMs wide. The question was where in the band the tables stand and where the bank array
stands in the width that the 1.3:1 outline leaves over. Each arrangement was judged at placement
and at the global route of the tree step and of the routing step, on the derivative's first
synthesis (19,902 instances) at 8 ns with scan and spare cells. Runs A to F were made while the
floorplan script's derivative branch was being written, on the working tree after ``46f7a59``; G is
that branch as committed. Setup is at the slow corner, with the flow's own wire estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Tables in the band
     - Bank array
     - Die (um)
     - Setup after placement (ns)
     - Tree step
     - Global route
   * - A
     - row from the west band, start east
     - beside the west band
     - 2,028.48 x 2,632.08
     - -1.357, TNS -32.5
     - not run
     - not run
   * - B
     - row at the east end, start east
     - beside the west band
     - 2,028.48 x 2,632.08
     - -0.376, TNS -1.6
     - not run
     - not run
   * - B2
     - row at the east end, start west
     - beside the west band
     - 2,028.48 x 2,632.08
     - +0.179
     - overflow, 553 nets across bank 2 set 0 on 572 tracks
     - not run
   * - C
     - as B2
     - at the east edge
     - 2,028.48 x 2,632.08
     - +0.362
     - passed, skew 0.480 ns
     - 104 edges over, -1.095 ns after repair
   * - D
     - as B2
     - set gap under the gap after the start's table, empty strip east
     - 2,028.48 x 2,632.08
     - +0.267
     - overflow, 707 nets around bank 2 set 1 on 770 tracks
     - not run
   * - E
     - as D, 120 um of rows above and below the tables
     - as D
     - 2,137.04 x 2,773.52
     - +0.347
     - passed
     - 177 edges over
   * - F
     - as E, the gap after table 1 on the set gap's line
     - at the east edge
     - 2,137.04 x 2,773.52
     - +0.318
     - passed
     - none, +0.176 ns
   * - G
     - as F, band from the pins alone (598 um)
     - at the east edge
     - 2,028.48 x 2,632.08
     - +0.303
     - passed, skew 0.294 ns
     - none, +0.349 ns

A put the tables in the band from the west band east. The band is 598 um high, of which the
tables with their halos take 458 um, so the flight logic, hit buffers, crossbar and readout had
only the rows above and below them and filled the channels between the bank rows, and the east
strip of 430 um beside the rows stayed empty. The worst paths ran from the register file's read
multiplexer and the sweep controller's in-flight count across those channels (-1.36 ns).

B moved the row to the band's east end, which left the band's west end to the logic beside the
west band. The start's table stood furthest east, as the block's rule has it, and its read data
ran 1.45 mm to the start join (2.5 ns of wire and buffers, -0.376 ns). B2 put the start's table
westmost, beside the flight logic, and closed at placement, but the tree step's global route
overflowed where the set gap meets the band under a table: the gap's wires turn into the 40 um
between the table's halo and the row's.

C moved the bank array to the east edge, which made a 402 um channel between the west band and
the banks. The tree step passed, but the routing step's global route still overflowed at the set
gap's mouth under the tables (104 edges), and setup fell to -1.095 ns after its repair. D moved
the banks east only until the set gap lay under the gap after the start's table; the 30 um of
rows in the set gap then took the APB bridge and register-file logic at 88% (920 cells,
11,296 um2 on 12,900 um2 of rows), and the tree step overflowed again. E added 120 um of rows
above and below the tables, a 5.93 mm2 die, and still overflowed in the set gap of bank row 2.

F put the bank array at the east edge and the table row so that the gap after table 1 lies on the
set gap's line, with one table, the most that fits, east of it above set 1. The set gap's wires
then run straight through the band, the west channel carries the north-south wires and the band's
two ends hold the logic. It routed globally without overflow. G is F with the band sized from the
pins alone, the outline back at 5.339 mm2, and routed without overflow too, with more slack, so
it was kept.

Results of G, on to the ECO stage
---------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup, ss (ns)
     - Hold, ff (ns)
     - Hold buffers
     - Other
   * - Placement
     - 26,620
     - +0.303
     - +0.047
     - none yet
     - utilization 23.3%
   * - Tree
     - 32,485
     - +0.323
     - +0.060
     - 1.41%
     - insertion 2.73 to 3.02 ns at ss, skew 0.29 ns
   * - Global route
     - 32,754
     - +0.349
     - +0.045
     - 1.41%
     - no overflow, skew 0.39 ns
   * - Detailed route
     - 32,802
     - +0.345
     - +0.034
     - 1.41%
     - 0 violations, insertion 2.75 to 3.16 ns, skew 0.41 ns
   * - ECO
     - 32,802
     - +0.332
     - +0.035
     - 1.41%
     - 0 slew misses

The utilization at the floorplan is 15.8% against 56%, bound by the arrangement's height, and the
first cover of the spare clusters took 57 of the block's clusters, 9,628 um2 or 4.1% of the
synthesized area, over the 3% bound; the derivative's own cluster followed (specification,
"Four-channel derivative").

After the review
----------------

Three changes followed the review of the plan (design review, "Four-channel derivative review")
and the first project checks on G. The spare cluster shrank to the block's without its third
register, its xor2, its or2 and one buf_2: 57 clusters of 6,703.9 um2, 2.85% of the synthesized
area, with every register within 144.2 um. A variant with an or2 in place of the second nand2
(6,846.6 um2, 2.91%) had one cluster in the rows of a set gap legalized 43 um from its site, and
five of table 0's registers were left 155.2 um from a cluster, over the 150 um reach, so it was not
kept. The SRAM port gates are held at ``sdlclkp_4``: in the tree step table 0's port 1 gate came
out as ``sdlclkp_1``, and its clock pin's edge came to 151.1 ps at tt against the project's
140 ps, so the tree step puts any resized gate back at size once the trees are built and holds
every gate there through the repairs. And the routing step takes nothing off met3, for a tile of
the block's central band. The derivative's layout after them, to the ECO stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after the ECO
     - 32,000, of which 1,125 hold buffers (1.19% of the cell area)
   * - Setup, ss, 8 ns
     - +0.405 ns
   * - Hold, ff
     - +0.044 ns
   * - Insertion, ss
     - 2.711 to 3.090 ns (SRAM clock pins 2.936 to 3.111 ns), skew 0.400 ns
   * - Insertion, ff
     - 1.019 to 1.183 ns, skew 0.164 ns
   * - Router violations, slew misses
     - 0 and 0
