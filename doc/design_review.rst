Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and the plan was fixed as shown. A second set of cases, found by reading the plan, was taken into
the specification later (S1 to S5). Each row names the test or run that covers it. Bench runs are
named by their plusargs and listed in the verification plan.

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
     - The planned outline could not hold the macro row and the table column with halos and the
       wires between them.
     - serious
     - 30 um halos, gaps sized from the crossing wires, and an outline of at least about
       2.15 x 2.8 mm.
     - floorplan check in CI (``make check-floorplan``); first placement record
   * - R7
     - 56% utilization needs about 1.0 mm\ :sup:`2` of cells, about twice what the units give.
     - serious
     - Cells counted by unit at the first synthesis, ``N_STOP`` set from the count, and the
       utilization reached reported against 56% with its cause. No logic is added for size.
     - first synthesis record; utilization in the floorplan check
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
