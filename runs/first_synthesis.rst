First synthesis and the stop-channel count
==========================================

The full RTL was synthesized at ``N_STOP = 8`` with the restricted cell list at the slow corner, and
again with the hierarchy kept to count cells and area by unit (``make synth-units``, which writes
``build/synth/units/units.rpt``). At 8 stop channels the design held 33,064 cells, about 3,000 for
each stop channel (capture, encoder, flight calculator, hit buffer and half a table) and 9,000
fixed. The requirements estimate of 8,000 cells a channel and 16,000 fixed did not hold.

The count grows by about 3,000 cells a channel, so the top of the accepted range comes nearest the
planned 80,000 instances. ``N_STOP`` was set to 10, which gives six table SRAMs and fourteen macros
in all. The planned size is corrected to about 40,000 synthesized cells, or about 60,000 placed
cells once repair buffers and scan are in, plus about 36,000 tap cells. No logic was added to reach
a size.

Count by unit at ``N_STOP = 10`` (excerpt of ``units.rpt``, written by ``scripts/unit_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells each
     - Area each (um2)
     - Cells in all
   * - ``hit_buffer``
     - 10
     - 1,598
     - 21,393
     - 15,980
   * - ``flight_calc``
     - 10
     - 790
     - 6,746
     - 7,898
   * - ``therm_encoder``
     - 11
     - 389
     - 4,418
     - 4,276
   * - ``port_capture``
     - 11
     - 130
     - 2,608
     - 1,430
   * - ``hist_bank``
     - 4
     - 644
     - 7,506
     - 2,574
   * - ``correction_table``
     - 6
     - 154
     - 1,791
     - 921
   * - ``regfile``
     - 1
     - 1,886
     - 19,271
     - 1,886
   * - other control, bridge, crossbar and readout
     -
     -
     -
     - 4,580
   * - total
     -
     -
     - 466,337 um2
     - 39,545

The flat synthesis of the same RTL gives 40,135 cells and 12,720 registers. The hit buffers are
40% of the logic, since each stop channel holds 64 entries of ten bits in flip-flops.
