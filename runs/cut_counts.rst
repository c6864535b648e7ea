Cut counts
==========

``scripts/cut_counts.tcl`` (``make cut-counts``) reads a placed layout and counts, for the middle
line of each macro row and column, the nets that have pins on both sides of it. A net is traced
through the repair buffers, so a buffered net counts once with its real ends. Each end takes the
unit of the registers that it feeds (gates are named by number), and the count is set against
the tracks that cross the line outside the macros on met2 and met4 for a row (met1 and met3 for a
column), less those under the supply straps. ``make cut-counts-case`` runs it on a small layout
counted by hand and on the same layout with one cell unplaced, which must fail.

Release 1.0
-----------

Placement of commit ``1488bad`` (the rows arrangement, die 2,226.74 x 2,890.48 um). Rows are
named by their bank; the central row is the one of the tables of stops 4 and 5 and the start.

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets
     - Tracks
     - Nets per track
   * - Bank 0 row
     - 120
     - 1,103
     - 0.11
   * - Bank 1 row
     - 288
     - 1,103
     - 0.26
   * - Central tables
     - 883
     - 3,796
     - 0.23
   * - Bank 2 row
     - 523
     - 1,103
     - 0.47
   * - Bank 3 row
     - 453
     - 1,103
     - 0.41
   * - Table column
     - 1,040
     - 4,880
     - 0.21
   * - Set 0 column
     - 774
     - 3,183
     - 0.24
   * - Set 1 column
     - 177
     - 3,183
     - 0.06

What crosses the bank 2 row, the fullest, by the units at the two ends:

.. list-table::
   :header-rows: 1

   * - Units
     - Nets
     - What they carry
   * - Interpolator pins to capture registers
     - 109
     - the capture registers of stops 0 to 3 stand north of their pins, next to the encoders
   * - APB bridge, registers and tables
     - 173
     - the APB bus from the south edge, the table maintenance bus and the read-back words
   * - Bank 2 to bank 2
     - 61
     - the bank's read data and port 1 address between the strips on either side of its row
   * - Table lookups and flight times
     - 48
     - lookup results of stops 0 to 3 to their flight calculators in the central band
   * - Capture to encoder
     - 33
     - the start's thermometer to stop 0's encoder for code-density runs
   * - Readout
     - 44
     - bank 3's readout word and the readout's control
   * - Scan, clock and the rest
     - 55
     - 

The bank rows are not full: at most 0.47 nets per track. The earlier figure of about 900 wires
a row was the global router's own estimate at 60 um gaps (run A1), for an area that spans the
row and its channels, which this script does not reproduce. What a row
carries is mostly narrow interfaces already: the APB bus, the table maintenance bus, the
interpolator inputs of the south channels and each bank's own read path. No unit's wide data
crosses a row.

Arrangement D
-------------

The best placement of arrangement D (run d5 of the run record "Floorplan arrangements for the 56%
outline", die 2,116.34 x 2,746.32 um with 30 um and 90 um gaps) carried:

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets
     - Tracks
     - Nets per track
   * - Bank 0 row
     - 199
     - 764
     - 0.26
   * - Bank 1 row
     - 455
     - 764
     - 0.60
   * - Central tables
     - 1,297
     - 3,454
     - 0.38
   * - Bank 2 row
     - 672
     - 764
     - 0.88
   * - Bank 3 row
     - 492
     - 764
     - 0.64

The slices did not lower the counts. Each bank's logic now straddles its row, so its read data
and port 1 address cross it (45 to 87 nets), the code-density path from the start's capture
registers to stop 0's encoder crosses the two southern rows (124 nets, since every channel's
encoder is held beside its pins), and the APB bus still crosses them to the registers in the
central band (82 nets). With a third fewer tracks the bank 2 row went from 0.47 to 0.88 nets
per track, and the wires gathered in the gap between the sets, where the global route
overflowed.

Release 1.1
-----------

Placement of the rows arrangement as signed off (run r15): 118, 287, 984, 521 and 445 nets
across the bank 0, bank 1, central, bank 2 and bank 3 rows, on the same tracks as release 1.0.
