Verification
============

Asmara-TDC is verified at its ports by one self-checking testbench and a reference model. Both are
written from the interface specification alone, without reference to the RTL, so that a
misreading of the specification in the RTL shows as a mismatch rather than being copied into the
checks. The model predicts every count of every spectrum, every header word, every register read
and every status counter. The bench drives the ports, gives the model the same samples on the same
edges, and compares what the block returns.

Reference model
---------------

The model is a SystemVerilog class (``model/tdc_model_pkg.sv``) that is stepped once on every
``tdc_clk`` edge with the inputs sampled on that edge. It holds the sweep controller (arming,
start, window, close, set switch and deferral, stopping and restart, code-density windows), both
halves of every correction table with the table gap and the swap, and both sets of bank memory.

Hits are modelled cycle by cycle from capture to the bank. A hit that passes the range check is
written into its queue eight edges after its capture, each stop channel has four 16-entry queues,
and each bank grants one hit a cycle round robin from its pointer, as the specification states.
Drops in flight-time mode and refusals in code-density mode therefore follow exactly, and so does
the edge on which the last hit of each set leaves its queue. A count enters the model's bank
memory when its hit enters a queue, since the order inside a bank is free and only the final count
is defined. The readout takes each count from the model and clears it, as the block does.

Where the specification leaves timing open, the bench either keeps its stimulus away from the
uncertain edges or accepts each outcome that the specification allows:

* A register write is handled on the second ``tdc_clk`` edge after its access phase starts in
  every run so far, which is three to four cycles after its setup phase. The model applies it on
  the fourth edge, and the bench sends no trigger or start hit near writes whose edge matters
  (starting and stopping acquisition, ``CMD``). The one exception is the ``ABANDON`` test in
  ``registers``, which dates the handling edge from the ports.
* A register read passes if each bit equals the model's value on some edge between the start of
  the access phase and ``pready``. Bits that the ports cannot settle are not compared:
  ``READOUT_BUSY`` within 24 edges of a change, ``MODE`` while stopped, ``INIT_DONE`` during
  initialization, and interrupt bits that were cleared and set within the same few edges.
* A table access must complete with ``pslverr`` if the gap was closed on every edge that can handle
  it, and must be performed if the gap was open on all of them.
* A waiting switch is taken once the other set is idle, which the block can see an edge later than
  the bench. The model takes it on the edge after the last count, and the bench opens no window
  within six edges of a readout's end or while fewer than 25 words of it remain.
* A spectrum must not report ``LATE_DRAIN`` if its last hit left its queue by eight edges after the
  switch, because a hit granted then is written within 16 cycles of its capture. It must report it
  if the last hit left sixteen or more edges after the switch. Between the two either is accepted.

Testbench
---------

The top module ``asmara_tdc_tb`` instantiates the block as ``dut`` without parameters, beside the
bench module ``tdc_bench``. The bench drives all ten stop channels and reads ``N_STOP`` from the
``ID`` register, so the same bench serves every stop count. ``tdc_clk`` runs at ``+period_ns``
(10 ns by default). ``pclk`` runs at twice that period with a drift of 0.07% to 0.35% and a phase
offset, both set by ``+seed``, so that the two clocks take every relative phase within a run.
Stimulus is generated on each edge by one process per clock, random from a seeded generator of the
bench's own, or from schedules that a test writes for given edges. All APB transfers run in one
process. A watchdog ends a run after 4 ms of simulated time.

.. list-table:: Checks made in every run
   :header-rows: 1

   * - Check
     - Rule
   * - Readout stream
     - Every header and count equals the model. ``rd_data``, ``rd_last`` and ``rd_valid`` hold
       while ``rd_ready`` is low, ``rd_last`` marks bin 2047 only, and the stream does not pause
       while ``rd_ready`` stays high.
   * - Latency
     - With no late drain and a switch at a window's close, the header is valid within 20 cycles
       of the switch. No count is read before every hit of its set has left its queue.
   * - APB
     - ``pready`` comes 4 to 8 ``pclk`` cycles after the access phase starts. Register accesses
       never get ``pslverr``, table accesses get it exactly as the gap requires, and a failed read
       returns 0.
   * - Edges
     - ``pready``, ``pslverr``, ``prdata`` and ``irq`` change only on ``pclk`` edges or when
       ``presetn`` falls. ``rd_*`` change only on ``tdc_clk`` edges or when ``rst_n`` falls.
       ``scan_out`` stays low.
   * - Interrupt
     - ``irq`` equals the enabled ``IRQ_STATUS`` bits once the model's value has been stable for
       six ``pclk`` cycles.
   * - Resets
     - ``rd_valid`` is low while ``rst_n`` is low and until initialization ends. The APB outputs
       and ``irq`` are low while ``presetn`` is low.

Runs
----

The sign-off harness runs the twelve entries below, each ending with ``BENCH PASS`` or
``BENCH FAIL``. All twelve passed in the sign-off of the rows floorplan (run record "Sign-off of the
rows floorplan"), and the cycle counts, in ``tdc_clk`` edges, are from that run.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it checks
     - Covers
     - Cycles
   * - ``+test=workload``
     - Every stop channel hits every cycle. Two spectra with in-range spans of 256 and 512 cycles
       give the throughput as the slope of their totals, and a third uses uniform codes.
       Counters and drops against the model.
     - throughput
     - 12,563
   * - ``+test=registers``
     - Reset values, read and write, read-only registers, ``CMD``, unlisted addresses, ``SHIFT``
       saturation, ``irq``, default tables, ignored and close-edge triggers, ``CLEAR_COUNTERS``,
       ``ABANDON`` in each state, and 16 times with the start on the edge that handles it (below).
       Table accesses during initialization, ``ACQ_EN`` set during initialization, triggers and
       hits during initialization.
     - R8, R10, R12, S5
     - 19,611
   * - ``+test=bank``
     - Same-bin hits reaching bank 0 at spacings 1 to 6 with other bins of the bank between them,
       whole batches on one bin, and 120 sweeps in which a tenth of the hits fall on one bin.
     - R1
     - 9,497
   * - ``+test=drain``
     - An uncontended hit in the last cycle of a window at ``SHIFT`` 5 and 13 on every channel
       gives no late drain. Contended flight-time and code-density sweeps whose last hit leaves
       its queue 10 to 15 edges after the close, and one beyond, with spectra N and N + 2 of each
       set checked.
     - R2, latency
     - 40,292
   * - ``+test=density``
     - Code density at 0.5 and 1.0 hits a channel a cycle from a source with odd taps 1.4 times
       wider, with ``CD_SOURCE`` 0 and 1, and one pulse source on every channel and the start.
       Full thermometers, code 0 and ``CD_WINDOW`` 0.
     - R3, R8, S2
     - 21,227
   * - ``+test=tables``
     - Shadow loads and read-back, swaps, then table writes and separately swaps handled on each
       edge from ten before a window's close to six after it, with stops on both channels of a
       pair in the window's last three cycles. Eleven wide windows with every stop channel
       hitting every cycle (below).
     - R4, flight arithmetic
     - 61,704
   * - ``+test=modes``
     - Mode writes while running, armed, with a window open, while stopping and with a switch
       deferred. A stop part-way through a spectrum followed by code density. A deferred switch
       with the reader stalled and no further trigger, then with further sweeps. A stop with
       only an armed sweep, and triggers while stopped.
     - R11, S3, S4
     - 19,825
   * - ``+test=resets``
     - ``presetn`` alone in mid-traffic with a transfer in flight and ``rst_n`` alone during a
       readout, each followed by an access in the first ``pclk`` cycle after it ends.
       ``presetn`` falling in 44 steps across a held write of 0x55 to ``OFFSET``, and ``rst_n``
       falling in 36 steps across a read.
     - R5, S1
     - 14,379
   * - ``+test=reset_sweep``
     - Resets of 120 ns, ``presetn`` alone, ``rst_n`` alone and both together, stepped in 8.3 ns
       steps across a register read, a register write and a table write, from a random state
       with traffic running, each followed by an access in the first cycle after it. Test mode
       entered and left with both resets asserted, then a sweep.
     - R5, R13
     - 26,330
   * - ``+test=random +seed=1`` to ``+seed=3``
     - Six segments each of random flight-time and code-density configurations with random
       hits, bubbles, thermometer noise without strobes, trigger and start noise, a stalling
       reader, deferred switches, table loads and swaps in the gap, abandons, interrupt writes
       and counter clears.
     - all
     - 31,696 to 37,680

Abandon on the start's edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start sampled on the edge that handles ``CMD.ABANDON`` opens the window, and the command then has
no effect. The ports do not show the handling edge, so ``registers`` sends ``ABANDON`` and
``CLEAR_COUNTERS`` in one write of ``CMD`` while a trigger is sampled on every edge from the arming
trigger to a known last edge inside the window. The start comes on the second edge after the access
phase starts, the earliest that has handled a write. ``ABANDONED`` must then read 0, and
``TRIG_IGNORED`` counts the triggers from the handling edge to the last one, which dates the
handling edge. It must lie on or after the start's edge and within five edges of the access phase,
and the sweep must be counted at its close. An abandoned sweep would read 1 in ``ABANDONED`` and be
armed again by the next trigger. Of the 16 sweeps, at least one must be handled on the start's edge
itself, and all 16 are at ``N_STOP`` 4, 5 and 10.

Wide windows
~~~~~~~~~~~~

The other runs keep offsets below 2\ :sup:`18` and flight times below a few hundred cycles. The
subtraction of ``OFFSET`` from the flight time then never meets a set offset bit above bit 17, and
few hits fall on a coarse count with many low zero bits, through which the table value's borrow
runs when the hit time is formed. ``tables`` therefore ends with eleven windows in one spectrum.
In window ``q``, for ``q`` from 16 to 26, ``OFFSET`` is 2\ :sup:`q` and ``SHIFT`` is ``q`` - 7,
so the range is sixteen times the offset. Every stop channel hits every cycle with uniform codes.
Stops before the offset borrow through bit ``q`` and all bits above it, and stops after it reach
the top of the range.

The last window's range is thirty-two times its offset, so more than 2\ :sup:`14` consecutive
edges are in range whatever the table values. Whatever the coarse count's start, one of its stops
is captured at a coarse count with fourteen low zero bits, and a nonzero table value borrows
through all of them. The windows take 19 to 33,794 cycles, 51,205 in all. Once a bin spans a
cycle or more, one bank takes all the hits of a cycle and most of them are dropped, which the
model predicts hit by hit through ``DROP_COUNT``.

Mutant survivors
~~~~~~~~~~~~~~~~

The wide windows in ``tables`` catch the two mutants in the carry logic of the flight calculators
that earlier runs left alive, and the abandon test in ``registers`` catches the one in the abandon
logic. The one survivor of the mutant check in the sign-off of the rows floorplan is at
``rtl/therm_encoder.sv`` line 106, the valid flag of encoder ``g_encoder[9]`` with its reset
removed. No legal stimulus shows it. ``rst_n`` clears every ``tdc_clk`` register, the hit capture
ahead of the encoder among them, so the encoder's input valid is low throughout a reset and the flag
loads 0 on the first edge of it. The interface requires ``rst_n`` to stay low for at least 12
``tdc_clk`` cycles with the clock running, so the flag is 0 at every release, as it would be with
its reset. Only a reset without clock edges could show the difference, and the interface allows
none. The bench therefore adds nothing for it.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Covered by
   * - R1 bank forwarding
     - ``bank``, with the model's counts
   * - R2 readout before the last hit
     - ``drain``, last hit leaving its queue at close + 10 to close + 15, and the header and
       first-count checks in every run
   * - R3 code-dependent drops
     - ``density``, counts against the model and the odd-to-even admission ratio of each channel
       within four standard deviations of 1
   * - R4 table accesses at the close
     - ``tables``, with table port traffic that makes the RTL's own port assertions fire if they
       can
   * - R5 reset crossings
     - ``resets`` and ``reset_sweep``
   * - R6, R7, R14 floorplan
     - none in the bench
   * - R8 code 128
     - ``registers`` and ``density``
   * - R9 odd stop counts
     - the bench built at ``N_STOP`` 4, 5 and 10 (below)
   * - R10 abandon
     - ``registers``, in each state and with the start on the edge that handles it
   * - R11 mode changes
     - ``modes``
   * - R12 default tables
     - ``registers``, a sweep before any table load
   * - R13 leaving test mode
     - ``reset_sweep``, test mode entered and left with both resets asserted
   * - S1, resets across a transfer
     - ``resets``
   * - S2, one pulse source
     - ``density``
   * - S3, stop part-way, then code density
     - ``modes``
   * - S4, deferred switch with the reader stalled
     - ``modes``
   * - S5, table writes around initialization
     - ``registers``

Measured figures
----------------

The figures below are from the bench, coverage and mutant checks of the sign-off of the rows
floorplan (run record "Sign-off of the rows floorplan").

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Run
   * - ``hits_per_cycle``
     - 4.00 (6,144 more counts over 6 sweeps of 256 more cycles)
     - ``workload``
   * - ``pready`` after the access phase starts
     - 4 to 7 ``pclk`` cycles
     - every run
   * - Header after a switch at a close, no late drain
     - at most 19 cycles
     - ``registers``, ``drain``, ``resets``, ``reset_sweep``, ``random +seed=3``
   * - Coverage of the RTL
     - lines 731 of 731 (100%), branches 278 of 280 (99.3%); in release 1.3 lines 740 of 740 and
       branches 276 of 278 by the bench alone; in release 1.4 lines 781 of 781 and branches 298
       of 300 with the extra bench, 99.6% and 99.0% by the bench alone
     - all
   * - Mutants
     - 29 of 30 over all modules and 20 of 20 in control logic caught, 2 more proved equivalent;
       the same in release 1.4 with the extra bench, and 19 of 20 in control logic by the bench
       alone, whose survivor is the window queue's second entry, which ``short_windows`` reaches
     - all

Checks outside the bench
------------------------

The sign-off of release 1.3 also ran the following checks on its layout, and every one passed,
apart from the floorplan utilization, which stands open in the pending list.

.. list-table::
   :header-rows: 1

   * - Check
     - What it covers
   * - Scan shift simulation
     - All 16 chains of the netlist shifted end to end, 1,052 shift cycles with no bit wrong
   * - Spare cells
     - Every register within 150 um of a complete cluster, spare area between 1% and 3%, spare
       registers scan cells with the scan enable tied; the check fails with the busiest cluster
       taken away (``make check-spares-case``)
   * - Four-state simulation
     - The RTL and the netlist simulated from unknown initial values (R12)
   * - Gate-level simulation
     - The bench tests on the synthesized netlist, from several initial register states
   * - Equivalence
     - The layout's netlist against the synthesized netlist and against the RTL
   * - Timing, functional mode
     - Setup and hold at every corner, with the crossings between ``tdc_clk`` and ``pclk`` bounded
       and their hold checks off
   * - Timing, shift mode
     - Setup and hold at every corner with ``tdc_clk`` and ``pclk`` timed as related, so the two
       lockup latches where a chain enters and leaves the ``pclk`` domain are checked. Only the
       bridge's handshake crossings keep their hold checks off.
   * - Clock insertion and skew
     - Every corner and mode, against the limits in the specification, and 3.8 ns at ss
   * - Register file's clock gates
     - Proved equal to release 1.2's register file in every cycle (``make gating-proof``); the
       proof fails with the ``OFFSET`` gate opened by a ``SWEEPS`` write
       (``make gating-proof-case``)
   * - Floorplan and scan targets
     - Outline, utilization at the floorplan and after placement, macros, halos, keep-outs, pin
       sides and bands, routing layers and the 16 chains; a miss is open only where the pending
       list names it, and a listed check that passes fails
   * - Abstract
     - The hand-off LEF read back: met1 to met4 obstructed over the block, met5 only on the supply
       straps, every met5 gap between straps open

Each of the project's layout checks is also run on a bad input and must fail there:
``make check-floorplan-case`` (a floorplan that misses its targets), ``make slack-gate-case``,
``make banned-case``, ``make check-abstract-lef-case`` (met5 obstructed over the whole block) and
``make cut-counts-case`` (a hand-counted layout, then one cell unplaced).

Other stop counts
-----------------

``tests/sized/run.sh`` builds the bench around the block at each stop count in ``SIZES`` (4 and 5
and 10 by default) through the wrapper ``tests/sized/asmara_tdc_sized_tb.sv``, with ``-GN_STOP`` on
the wrapper's parameter, and runs every test. It exits non-zero on any failure. The wrapper
``tests/cases/sized_crossed_channels_tb.sv`` swaps the thermometers of stops 0 and 1 and must fail
(``WRAPPER=tests/cases/sized_crossed_channels_tb.sv SIZES=10 tests/sized/run.sh``). The bank
spacings that one cycle's batch can produce are limited to ``N_STOP`` - 1, so at ``N_STOP`` 4 the
``bank`` test reaches spacings 1 to 3.

Not covered
-----------

* Saturation at 2\ :sup:`32` - 1 cannot be reached at the ports in a run of this length, nor can
  that of the 16-bit drop counters or of the header's sweep count. The bench of release 1.2
  saturates ``TRIG_IGNORED``; the base's bench does not.
* The coarse count wraps after 2\ :sup:`24` cycles, beyond every run.
* The SRAM port checks are assertions in the RTL. The bench only provokes them, with traffic
  during readout and clear and table accesses near the close.
* The header's ``SEQ`` wraps after 32 spectra, which take at least 65,568 cycles to stream, so no
  run reaches the wrap.
* Offsets of 2\ :sup:`27` and above and ranges above 2\ :sup:`31` are not run, since each such
  window adds 2\ :sup:`15` cycles or more to a run. The subtraction of ``OFFSET`` therefore never
  meets a set offset bit above bit 26, no in-range result reaches 2\ :sup:`31`, and the coarse
  count's upper bits stay near its start.
* The valid flag of an encoder without its reset is the one mutant that survives, and no port
  shows it, as Mutant survivors above explains.
* The scan chains are not shifted in this bench, only in the scan shift simulation listed under
  Checks outside the bench.

Release 1.2
-----------

Release 1.2 made its change in metal and tested it with patched copies of the model and the bench.
Since release 1.3 those patches are part of the sources, and ``tb/`` is the release 1.2 bench.

The model gains ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5 and version 2 of ``ID``. The new tests
are in the ``registers`` run, written from the interface document.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - Arming trigger
     - A trigger that arms a sweep, and one on the edge of a window's close, leave the bit clear
       and ``irq`` low
   * - Ignored while armed, and while open
     - Each sets the bit. With only bit 5 enabled ``irq`` rises, and falls after the write-one
       clear
   * - Enable
     - With bits 4 to 0 enabled and only bit 5 set, ``irq`` stays low for 12 ``pclk`` cycles.
       Clearing bits 4 to 0 leaves bit 5, and enabling and disabling bit 5 moves ``irq``
   * - ``CLEAR_COUNTERS``
     - The counter reads 0 and the bit and ``irq`` stay set
   * - Clear on the edge of an event
     - The edge that handles a write is dated from the count that a ``CLEAR_COUNTERS`` write
       leaves while a trigger arrives on every edge. A write-one clear placed on the edge of the
       last ignored trigger must leave the bit set, in each of 15 placements
   * - Triggers not counted
     - Triggers while stopping, stopped and during initialization leave the bit clear and the
       counter unchanged
   * - Saturation
     - After 65,536 ignored triggers the counter reads ``0xFFFF``, and a further ignored trigger
       sets the cleared bit
   * - ``ID``
     - The version field reads 2 in every run

The patch changes nine existing lines of the bench, each because the change alters its expected
value, and weakens no check.

.. list-table::
   :header-rows: 1

   * - Line
     - Change
     - Reason
   * - ``irq_state`` and the state in ``track_irq``
     - 10 to 12 bits
     - a value and an unsure bit for each of six ``IRQ_STATUS`` bits
   * - ``model.irq_resolve`` in ``check_history``
     - ``rdata[4:0]`` to ``rdata[5:0]``
     - a read settles all six bits
   * - ``clear_irq``
     - writes ``0x3F``
     - clearing every bit includes bit 5
   * - ``power_up``, the version check
     - ``8'h01`` to ``8'h02``
     - the version field reads 2
   * - ``IRQ_ENABLE`` writes in ``registers`` and ``resets``
     - ``0x1F`` to ``0x3F``
     - every bit enabled includes bit 5
   * - random ``IRQ_STATUS`` and ``IRQ_ENABLE`` writes
     - mask ``0x1F`` to ``0x3F``
     - random clears and enables reach bit 5, with the same random sequence

In release 1.2 nine mutants of the new logic were each applied to the patched register file and
all were caught (run record "Release 1.2"). Release 1.3 keeps no separate list of them, and the
sign-off command's mutant check draws over the merged register file with the rest. The 12 runs
together take 15 to 17 s in the simulator, against 40 s allowed.

Where the interface leaves timing open, the new tests allow six ``pclk`` cycles for ``irq`` to
follow an event or an ``IRQ_ENABLE`` write, as the existing ``irq`` check does, and keep
triggers away from the edge of an ``ACQ_EN`` clear. Triggers in an open code-density window are
checked only against the model, in ``density`` and the random runs.

Release 1.3
-----------

Release 1.3 puts clock gates on every SRAM port and on the register file's configuration
registers and counters (specification, Power). An extra bench of the same top,
``tests/power/asmara_tdc_power_tb.sv`` with ``tests/power/tdc_power_bench.sv``, written from the
interface document by an author other than the RTL's, tests the cases in which a gated register
or SRAM port could hold a stale value or miss an edge, at the ports and against the model. The
sign-off command runs it in its coverage and mutant checks, but not at a release.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=registers``
     - The six configuration registers written and read back about 220 times in random order,
       back to back and among writes to other registers, tables and unlisted addresses. Reset
       values after ``rst_n``, ``presetn`` and both, twice each. Sixty writes from four ``pclk``
       cycles before the release of ``rst_n`` to five after, and 54 writes cut by a reset at a
       random point
   * - ``test=counters``
     - Exact drop counts after queue overflow, read again after 4,000 idle cycles. Refusals in
       code-density mode from the stops and from the start. Ignored triggers and abandons.
       ``CLEAR_COUNTERS`` apart from events and among them
   * - ``test=memories``
     - Table reads after 4,000 idle cycles, shadow loads read back at once and after idle and then
       swapped in, new ``OFFSET`` and ``SHIFT`` between sweeps with every spectrum compared with
       the model, table loads in the gap while running, a spectrum read out after idle banks with
       reader stalls, and a sweep armed on the first edge after reset
   * - ``test=saturation``
     - The drop, refusal and ignored-trigger counters reach ``0xFFFF``, hold there, clear and
       count again

The four runs take 12.6 s. With the register file's ``OFFSET`` gate opened by a ``SWEEPS`` write,
every run fails. The register file's gates are also proved. ``make gating-proof`` builds a miter
of the register file against release 1.2's, which loads the same registers through enables on
the free clock (``tests/cases/regfile_ungated.sv``), with a model of the gate cell as a latch
that is open while the clock is low, and proves with SBY's ``abc pdr`` that every output is equal
in every cycle after the first reset, with ``scan_en`` low and the reset free to come again. The
proof takes about two minutes, and ``make gating-proof-case`` shows it failing on the ``OFFSET``
gate above. A register that loads less often therefore never shows a value that the ungated
register file would have replaced.

No register behind an SRAM port loads less often. An idle port's read data now keeps its last
value, where the macro's model made it unknown after every edge, and the bank registers read data
only after a selected read, while the table registers load on every edge and are used only with
a valid hit or the table's acknowledge (design review, Power review).

The register file's gates also stay open while the reset is asserted. Without that term the
``registers`` run of the bench read ``SWEEPS`` and ``CD_WINDOW`` as 0 after reset: their gates
stayed shut through reset, so the simulator never ran the registers' reset branch. On a register
whose reset value is 0, as the simulator's starting value also is, no check at the ports or in the
proof can see the term, since every gated register also has an asynchronous reset. A mutant that
removes it there survives (the extra bench's trial on ``SHIFT``), and it is listed here.

The extra bench found two differences between the model and the RTL. With ``ABANDON`` and
``CLEAR_COUNTERS`` in one ``CMD`` write the RTL leaves ``ABANDONED`` at 1, as the interface's rule
for an event on the edge of a clear says, while the model abandoned first and then cleared, and
gave 0. The model now clears first, and the ``counters`` run checks the count against it. The
flight calculator and the sweep controller read ``OFFSET`` and ``SHIFT`` as they stand, while the
model fixes them when the window opens, so a write while a window is open or its hits are in
flight would bin differently in the two. The interface document does not settle when such a
write takes effect, both benches write them only while the pipeline is empty, and this is not
changed in this release.

Release 1.4
-----------

Release 1.4 adds the 125 MHz grade and changes three parts of the RTL (specification, "125 MHz
grade"): the readout's port group with its skid register, ``OFFSET`` and ``SHIFT`` held per window
with ``OFFSET`` folded into the window's start time, and stop 0's code-density source taken after
the encoders. The locked bench is unchanged and passes on the new RTL at 10 ns and at 8 ns. The
model now takes a window's ``OFFSET`` and ``SHIFT`` as they stood two edges before its start, as
the interface states (item 6 of "Sweeps"). The extra bench gains four runs, written from the
interface by an author other than the RTL's:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=window_write``
     - 27 windows with ``OFFSET`` and ``SHIFT`` written while the window is open, while its last
       stops are in the pipeline, and a few edges before a start, each with stops that the other
       value would bin elsewhere and a length that it would change, every spectrum against the
       model
   * - ``test=readout_stall``
     - ``rd_ready`` falling on the edge each word leaves, toggling every edge, stalls of one and
       nine cycles at the first and last bins, on ``rd_last`` and before the header, a
       1,500-cycle stall while the set is cleared and a switch is deferred, and random stalls:
       no word lost or repeated, words held while stalled, one word a cycle with ``rd_ready``
       high, the header within 20 cycles of the switch
   * - ``test=cd_source_switch``
     - code-density runs with the start as source, started from flight-time mode and from stop 0
       as source, with hits in the first cycles of each run, and ``CD_SOURCE`` written while
       running
   * - ``test=short_windows``
     - 2,400 windows of the shortest length, starts 3 and 4 edges apart, so that the window
       queue holds two entries and pushes on the edge of a pop, with about 330 writes of
       ``OFFSET`` and ``SHIFT`` between windows

The eight runs of the extra bench take 16.9 s. ``window_write`` fails on release 1.3's RTL, which
read the registers as they stood. ``readout_stall`` fails on copies of the readout that drop a
word or repeat one after a stall, and ``short_windows`` on copies of the start join with a
one-entry queue or a lost push on a pop edge. ``cd_source_switch`` fails with stop 0's source
select held at 0. The unit test of the flight stages (``tests/unit/flight_calc_tb.sv``) now runs
the start join beside the flight calculator with a reference from the interface's formulas,
across the 40-bit and coarse wraps and with window changes while a stop is in E7, and fails on
``tests/cases/flight_calc_next_window_shift.sed``.

Two weaknesses are known. An APB write is performed two or three edges after its access phase,
so no bench can place it on one exact edge, and ``window_write`` cannot tell a value taken after
edge m - 2 from one taken after m - 3; a trial copy that held the registers one edge too long
passed it. And a mutant that makes E8 take the live window shift instead of the one carried with
the stop is invisible at the block's ports: the next window's join comes no earlier than the edge
on which the last stop of a window reaches E8, so the live value is still right. Only the unit
test sees it.

Release 1.5
-----------

Release 1.5 adds the four-channel derivative ``asmara_tdc4`` (specification, "Four-channel
derivative"). Its bench is a top module of its own, ``tests/derivative/asmara_tdc4_tb.sv``, that
puts ``asmara_tdc4`` under the locked bench. The bench and the model read the stop count from
``ID``, so every run is the locked one at four stops, and the buses of the six absent channels
are left unconnected. ``tests/derivative/asmara_tdc4_power_tb.sv`` does the same for the extra
bench. The extra bench's saturation run floods channels that share one bank, and a flooded
channel keeps only one hit in ``N_STOP``, so at four stops its fixed flood lengths no longer
reached saturation (``DROP_COUNT[0]`` stopped at 56,104). The lengths now scale with the stop
count and are unchanged at ten stops, where the run's log is the same as before.

.. list-table::
   :header-rows: 1

   * - Check on ``asmara_tdc4``
     - Result
   * - Design and bench, 12 runs of the locked bench
     - passed, ``ID`` read as ``0x4154_0402``
   * - Workload
     - 4.00 hits a cycle; the uniform run 12,252 of 12,288 hits, 3.99 a cycle
   * - Coverage, with the extra bench
     - 781 of 781 lines, 298 of 300 branches (the block's two misses)
   * - Mutants
     - 26 of 30 in all modules, 18 of 20 in the control logic
   * - Gating proof at ``N_STOP = 4``
     - passed (``make LEVEL=asmara_tdc4 gating-proof``)
   * - Scan shift and four-state simulation on the layout
     - 16 chains of 408 to 410 flops; 38,123 samples clean on the RTL and the netlist

The gating proof's miter now takes the stop count as a parameter, and make sets it to the
level's. The scan and four-state benches take the level's top module and stop count.

The derivative's mutants draw a different sample from the same modules, and six survive. Two
are equivalent in the states that the modules' own assertions allow: ``start_join`` with
``queue_kept == 1`` stuck at 1, and ``correction_table`` with ``!a_valid`` stuck at 1. Two lie in
reset and clock-domain logic that zero-delay simulation cannot judge: the APB request
synchronizer's first stage without reset, which only shows a pending request one edge earlier
after reset, as the interface allows, and ``test_mode`` stuck at 1 in a reset synchronizer, which
makes the reset's release asynchronous. One needs a bin of 2\ :sup:`23` counts to show: bank 3's
write data bit 23 stuck at 0. The last loads the held write direction on the wrong phase of its
load, which the ``tdc_clk`` half reads wrongly only when its edge falls a few tens of picoseconds
after a ``pclk`` edge, and no bench here places the clocks that closely. No test was added for
them, and they stay listed.

The block's RTL is unchanged. ``make equiv-release`` takes release 1.4's RTL from its commit
(``5fdd4fe``) and proves the block's present netlist equal to it (eqcheck: EQUIVALENT), and the
block's synthesized netlist is the same file as release 1.4's, byte for byte.

Port 1 of the start's table is unused at an even stop count, but its address pins follow the
code of the highest stop over a long wire; the port is never selected, and the wiring, which the
block at ten stops has as well, is left as it is.

In the release's ``make signoff`` both levels passed the sign-off command's bench, coverage,
mutant, gate-level and equivalence checks and the project's scan shift and four-state
simulations (run record "Release 1.5"). The block's scan simulation shifted 16 chains of 813 to
814 flops and its four-state simulation gave 38,143 clean samples on the RTL and the netlist, as
in release 1.4.

At a release run only the locked bench counts for mutants. There the block's survivors are the
encoder's valid flag above, the window queue's second entry (``start_join.sv`` line 61), which
``short_windows`` reaches, and bit 11 of a refusal counter stuck at 0 in its saturation test
(``regfile.sv`` line 277). The extra bench catches the last two, since the full run with it
leaves only the encoder's flag. The
derivative's survivors at its release run are the six listed above, the same as with the extra
bench. Both passed the check's bars.

Running
-------

.. code-block:: sh

   files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
   cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
   verilator --binary --timing -j 3 --top asmara_tdc_tb --timescale 1ns/1ps -Wno-fatal \
     -DFUNCTIONAL -DUNIT_DELAY= -v $cells/primitives.v -v $cells/sky130_fd_sc_hd.v \
     -Mdir build/tb/rtl -o sim model/tdc_model_pkg.sv tb/models/*.v $files \
     tb/tdc_bench.sv tb/asmara_tdc_tb.sv
   build/tb/rtl/sim +test=workload +period_ns=10

``+verbose`` prints the model's windows, captures, switches and interrupt events, each APB
transfer and each readout's header and end, which is the quickest way to place a mismatch.

Release 1.6
-----------

``pclk`` now runs at its own period, ``+pclk_ns`` (20 ns by default), with the same drift of 0.07%
to 0.35% set by ``+seed``. At ``+period_ns=10`` every earlier run is as before. All twelve runs
pass at both levels at ``+period_ns=10`` and ``+period_ns=8`` with ``pclk`` at 20 ns, in Verilator
and in the team's simulator, and no time-out or wait needed a change.

Tests for the survivors of release 1.5's mutant check are added to existing runs, written from
the interface document. Each mutant is kept as a sed script in ``tests/cases``. It was applied to
a copy of the RTL, the bench was built by Verilator as the sign-off command builds it, and the run
named below was run at 10 ns at both levels. The team's simulator gave the same verdicts.

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - Mutant (``tests/cases``)
     - Result at both levels
   * - ``resets``
     - ``rst_n`` released at three places in the ``tdc_clk`` period, with triggers on edges 515
       and 516 (Resets)
     - ``reset_sync_core_test_mode.sed``
     - fails, ``TRIG_IGNORED`` reads 1
   * - ``resets``
     - ``presetn`` released at three places in the ``pclk`` period, ``irq`` sampled after each of
       the next six edges
     - ``reset_sync_apb_test_mode.sed``
     - fails, ``irq`` high after the second ``pclk`` edge
   * - ``resets``
     - 24 reads with ``rst_n`` rising in steps of a twelfth of a ``tdc_clk`` period across the
       boundary, each judged against the rule
     - ``apb_bridge_pclk_tdc_reset_test_mode.sed``
     - fails, reads without ``pslverr`` where the rule requires it
   * - ``resets``
     - 24 writes on an idle bus with ``presetn`` falling in steps of a quarter period across the
       first three ``tdc_clk`` edges of the access phase
     - ``apb_bridge_tdc_pclk_reset_test_mode.sed``
     - fails, writes lost when ``presetn`` falls after the first ``tdc_clk`` edge
   * - ``tables``
     - 240 windows of length 2 in 12 bursts, starts 3 and 4 edges apart, ``OFFSET`` and
       ``SHIFT`` set between bursts, stops chosen in range
     - ``start_join_second_entry.sed``
     - fails, counts missing and a readout that starts with hits still queued
   * - ``registers``
     - 97 transfers with ``pclk`` at 24, 28 and 36 ns, writes and read-backs alternating, each
       setup phase driven on the falling edge of ``pclk`` after three idle cycles
     - ``apb_bridge_pclk_load_inverted.sed``
     - fails, reads return 0 and writes are lost, also at 8 ns
   * - ``density +saturation``
     - every channel floods bank 0 for 65,536 * N / (N - 1) edges, all ``REFUSE_COUNT`` reach
       ``0xFFFF``
     - ``regfile_refuse_saturation_bit11.sed``
     - fails, ``REFUSE_COUNT[0]`` reads 0x18E (0x102 at four stops). Passes the twelve sign-off
       runs.

Held write direction
~~~~~~~~~~~~~~~~~~~~

The mutated held registers load on every ``pclk`` edge except the one that takes the setup phase.
Until the next edge they still hold the bus as it stood on the edge before, which is the previous
transfer's address and direction. The ``tdc_clk`` half handles the transfer two ``tdc_clk`` periods
after its first edge following the request, so the mutant shows only when that edge comes before the
next ``pclk`` edge. With ``pclk`` at 20 ns and ``tdc_clk`` at 10 ns this needs the placed edges of
``registers``, which put it tens of picoseconds ahead, and with the mutant the team's simulator
fails those placed transfers. In Verilator, a value that the bench drives on a rising ``pclk`` edge
reaches some of the block's flip-flops on that same edge, so the held registers had already taken
the new address on the edge before the setup phase and the mutant survived. The slow-``pclk``
transfers therefore drive the setup phase on the falling edge. At 36 ns the handling edge comes
before the next ``pclk`` edge at every phase, and at 24 and 28 ns at some.

Refusal saturation
~~~~~~~~~~~~~~~~~~

A channel that shares bank 0 with N - 1 flooding channels is refused N - 1 of every N hits, and its
counter wraps only after 65,536 refusals. The flood therefore lasts 73,277 edges at ten stops and
87,745 at four, and no choice of channels shortens it. Two flooding channels cost 13% less per edge
but need 131,404 edges (14.7 s against 7.4 to 8.4 s). A profile of the flood in Verilator puts most
of the time in its evaluation of the block on each clock edge, and under 1% in the model's handling
of hits. ``pclk`` is slowed to 1 MHz for the flood, which makes no transfer, because each of its
edges costs about as much as a ``tdc_clk`` edge. This saves about 10%.

With the flood in ``density``, the block's twelve runs took 56.1 s, against 49.1 s without it, at a
load average of about 6 on the 15-core machine with one build running beside them. In the sign-off
command's own build at a load below 2, the flood adds 4.7 to 5.9 s to ``density`` at ten stops and
4.4 s at four, and the sign-off bench takes 45.4 s for the block without it. The block's bench is
therefore over its 40 s budget even without the flood. The derivative's would stay under it, at
about 21 s, but both levels share the runs, so the flood stays behind ``+saturation`` and is not
part of the sign-off runs. The refusal mutant is caught only when ``density +saturation`` is run by
hand at each level, or by the extra bench's ``saturation`` run, and it remains a survivor at a
release run.

.. list-table:: Bench run times, twelve runs in sequence
   :header-rows: 1

   * - Level
     - Simulator
     - 10 ns
     - 8 ns
     - Load
   * - ``asmara_tdc``
     - Verilator
     - 51.3 s
     - 50.6 s
     - 1.0
   * - ``asmara_tdc``
     - team's simulator
     - 34.8 s
     - 41.5 s
     - 2.2 to 2.7, with a build beside them
   * - ``asmara_tdc4``
     - Verilator
     - 22.6 s
     - 21.0 s
     - 0.8
   * - ``asmara_tdc4``
     - team's simulator
     - 19.2 s
     - 19.9 s
     - 2.8, with a build beside them

Verilator's bench was built as under "Running". In the team's simulator each run compiles the
bench first, and its figures include that.

.. list-table:: Sign-off bench, ``rtl_simulation_s``
   :header-rows: 1

   * - Level
     - Release 1.5 bench
     - Release 1.6 bench
   * - ``asmara_tdc``
     - 34.4 s, and 40.0 s on a busier machine
     - 45.4 s, at a load of 0.3 to 1.6
   * - ``asmara_tdc4``
     - 15.4 s
     - 16.7 s, at a load of 0.4 to 1.3

On one machine within minutes, the sign-off command's bench check on release 1.5 (commit
``dd059ed``) took 37.3 and 33.9 s for the block, and on this bench 45.4 and 46.7 s. With both
builds run one after the other, all twelve runs took 37.3 s and 43.5 s. Single runs of one build
vary by up to 40% from one run to the next on this machine, so only sums are compared. The added
tests cost about 2.8 s in ``registers``, 1.0 s in ``tables`` and 0.8 s in ``resets``. Release 1.5's
bench was already close to 40 s here, so the block's bench is over the 40 s that a bench is
allowed, and no test could be taken out to bring it back. Sign-off's bench check passes with a
note on the time.

Verilator lets a value that the bench drives with a nonblocking assignment on a rising ``pclk``
edge reach some of the block's flip-flops on that same edge, so in Verilator the APB inputs can
appear one ``pclk`` edge early to those flip-flops. Every run of the bench drives APB this way
apart from the slow transfers. All twelve runs at both levels also pass in the team's simulator,
which has no such race, and each mutant above gives the same verdict there.

Release 1.5's text above says that the request synchronizer's first stage without reset only
shows a pending request one edge earlier after reset, as the interface allows. The proof
``apb_bridge_reset`` below shows that no reset waveform that the interface allows makes it
visible. It shows only when ``rst_n`` is held for 12 ``tdc_clk`` edges with no ``pclk`` edge, a
reset shorter than the interface's six ``pclk`` cycles.

Mutant proofs
-------------

Four mutants that survive the sign-off's mutant check are answered by formal proofs instead of
tests. Two are equivalent to their modules in every state that the modules' own assertions allow:
the start join with ``queue_kept == 1`` stuck at 1, which writes the queue's second entry on every
start, and the correction table with ``!a_valid`` stuck at 1, whose maintenance port ignores a
lookup. The other two lose a reset: the first stage of the request synchronizer in the ``tdc_clk``
half of the APB bridge, and the valid flag of an encoder, which then loads on every edge. For these
the proofs show that no reset waveform that the interface allows makes them visible. The mutated
copies are made from the sed scripts in ``tests/cases`` and renamed, so that each miter holds the
module and its mutant side by side.

``make mutant-proofs`` runs the seven proofs below at the level's stop count, and fails unless
every one is proved.

The proofs use two models of kit cells. The table macro returns a free word on every selected
edge, so a proof holds whatever the macro holds. Where the two copies of a miter read one address
on one edge they are given the same word, and their port 0 pins are proved equal, which keeps the
two macros' contents equal. The clock gate is held open in proofs on one clock, because every
gated register there is a macro port, which ignores an edge on which it is not selected.

The bridge proofs run on both clocks with every interleaving of their edges, so no frequency or
phase relation between them is assumed. Their environment is the interface's:

* ``rst_n`` and ``presetn`` are low at power-up, and each stays low for at least 12 ``tdc_clk``
  and 6 ``pclk`` edges (interface document, "Resets").
* APB inputs change only on ``pclk`` edges, a transfer is held until its ``pready``, and a master
  in reset starts no transfer (interface document, "APB transfers").
* ``test_mode`` is low (interface document, "Test mode").

The other proofs run on ``tdc_clk`` alone, with ``rst_n`` low at power-up and free after it.
Registers without reset are taken to power up alike in the two copies of the table and bridge
miters. The start join and encoder proofs need no such assumption.

.. list-table::
   :header-rows: 1

   * - Proof
     - Logic
     - Assumes
     - Proves
   * - ``start_join_cut``
     - Sweep controller, the start's encoder, lookup and fine stages, start join
     - Every other input of the sweep controller free
     - The start join's two assertions
   * - ``start_join_miter``
     - Start join and its mutant, the fine stage's valid one edge after the lookup's, as in the
       block
     - The start join's assertions in both copies
     - ``start_time`` and ``start_shift`` equal on every edge after the first
   * - ``table_port_cut``
     - Sweep controller, every encoder and table, ``tdc_clk`` half of the bridge
     - Held words unchanged on the edges of a table access. Registers, hits, thermometers and
       the banks' initialization free
     - Both assertions of every table, and every table access ended within three edges
   * - ``apb_bridge_held``
     - Both halves of the bridge and the reset synchronizers
     - The environment above, table accesses of at most three edges
     - Held words unchanged in every step of a table access
   * - ``correction_table_miter``
     - Every table of the level and its mutant
     - The table's assertions in both copies
     - Outputs, macro pins and registers equal on every edge
   * - ``apb_bridge_reset``
     - Both halves of the bridge, and beside them both halves with the mutated synchronizer, on
       shared reset synchronizers
     - The environment above, the register and table side free
     - Every output of both halves equal in every step
   * - ``encoder_reset``
     - The encoders of table 0 and of the start's table, lookup and fine stages, both tables and
       the core's reset synchronizer
     - Nothing on ``rst_n`` after power-up
     - Valids and sets equal on every edge, codes, fine values and read data equal while valid
       or acknowledged, encoder flags equal while the core is out of reset

``table_port_cut`` and ``apb_bridge_held`` each assume what the other proves. Each uses the
other's property only up to the edge before the one it checks, so the two hold together by
induction over the ``tdc_clk`` edges. Without its assumption each fails, at steps 262 and 58 at
``N_STOP`` = 4, so neither holds on its own.

.. list-table:: Verdicts and run times
   :header-rows: 1

   * - Proof
     - Engine
     - ``N_STOP`` = 10
     - ``N_STOP`` = 4
   * - ``start_join_cut``
     - abc pdr
     - proved, 2 s
     - proved, 2 s
   * - ``start_join_miter``
     - abc pdr
     - proved, 4 s
     - proved, 5 s
   * - ``table_port_cut``
     - abc pdr
     - proved, 4 s
     - proved, 2 s
   * - ``apb_bridge_held``
     - abc pdr, both clocks
     - proved, 19 s
     - proved, 22 s
   * - ``correction_table_miter``
     - smtbmc with yices, k-induction of depth 2
     - proved, 2 s
     - proved, 1 s
   * - ``apb_bridge_reset``
     - abc pdr, both clocks
     - proved, 12 s
     - proved, 13 s
   * - ``encoder_reset``
     - abc pdr
     - proved, 18 s
     - proved, 17 s

PDR finds an inductive invariant, so its proofs are unbounded and have no depth. ``make
mutant-proofs`` takes about 61 s at either level. The start join does not depend on the stop
count, and its miter runs at both levels unchanged.

The request synchronizer's proof rests on the 6 ``pclk`` edges of the minimum reset. With
``rst_n`` low for 12 ``tdc_clk`` edges and no ``pclk`` edge among them, the ``pclk`` half never
sees the reset and raises a request while the core reset is being released. The mutant's first
stage takes it on the last edge of the reset, and the request is handled one edge early. Within
the interface the request is low on the last edges of every reset, so the two stages hold the same
value at the release.

The encoder's flag differs only between the fall of the core reset and the next ``tdc_clk`` edge,
which every core reset spans, because the reset synchronizer holds it for two edges after
``rst_n`` rises. On that edge a table's port 1 can read in the mutant alone, which changes the
port's read register, but every lookup reads again before its fine value is used. The proof needs
no minimum reset length, and it ends at the fine stage, since the later stages take codes and fine
values only with their valid.

Every proof is also seen to fail on a bad case, which is a real bug made by one sed script in
``tests/cases`` in a copy of one module. A miter takes the copy as its mutant, and the other
proofs read it in place of the module, so the proof itself runs unchanged. ``make
mutant-proofs-case`` runs the seven bad cases at the level's stop count and passes only when each
proof fails with a counterexample trace. A time-out or a run without a verdict fails the target.
It takes about 31 s at ``N_STOP`` = 10 and 22 s at ``N_STOP`` = 4. PDR does not look for the
shortest trace, so a step can change from run to run (steps 36 to 57 have been seen for the held
words, and 3 or 4 for the encoders). The bridge proofs count steps of the global clock, on which
either clock may have an edge.

.. list-table:: Bad cases, at ``N_STOP`` = 10 and 4
   :header-rows: 1

   * - Proof
     - Bad case
     - What it breaks
     - Step of the counterexample
     - Run time
   * - ``start_join_cut``
     - ``sweep_ctrl_armed_after_start``
     - The sweep controller stays armed after a start, so later start hits open more windows and
       the window queue overflows.
     - 7, 7
     - 1 s, 1 s
   * - ``start_join_miter``
     - ``start_join_head_always``
     - Every start writes its window into the queue's head, and a join takes the wrong offset.
     - 5, 5
     - 3 s, 3 s
   * - ``table_port_cut``
     - ``apb_bridge_tdc_table_outside_gap``
     - The bridge starts a table access outside the table gap. Before the fill has ended it is
       never served, and it runs past three edges.
     - 7, 7
     - 5 s, 3 s
   * - ``apb_bridge_held``
     - ``apb_bridge_pclk_load_inverted``
     - The held words load on every ``pclk`` edge but the setup phase's, so they change during a
       table access.
     - 36, 36
     - 3 s, 3 s
   * - ``correction_table_miter``
     - ``correction_table_lookup_wrong_half``
     - Channel B looks its code up in the inactive half, which changes port 1's address.
     - 1, 1
     - 1 s, 2 s
   * - ``apb_bridge_reset``
     - ``sync_2ff_second_stage_no_reset``
     - The second stage of the request synchronizer loses its reset. A request that it holds at
       power-up is handled during the core reset and loads ``held_rdata`` and ``held_error``.
     - 1, 1
     - 2 s, 1 s
   * - ``encoder_reset``
     - ``therm_encoder_valid_reset_high``
     - The encoders' valid flags reset to 1, so every encoder gives a false valid on the first
       edge after the core reset.
     - 3, 4
     - 15 s, 8 s

Survivors at release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~

In the release's ``make signoff`` the block's mutant check caught 29 of 30 mutants and 20 of 20
control mutants with the extra bench, and the derivative's 28 of 30 and 18 of 20. At the block's
release run, where only the locked bench counts, two survive:

* ``rtl/regfile.sv`` line 277, bit 11 of a refusal counter stuck at 0 in its saturation test. The
  test that catches it floods bank 0 for 73,277 edges and runs only with ``+saturation``, since the
  block's bench is over its 40 s without it (section "Refusal saturation" above). The extra bench's
  ``saturation`` run catches it.
* ``rtl/therm_encoder.sv`` line 106, the encoder's valid flag without reset, which the proof
  ``encoder_reset`` shows no reset waveform can expose.

The derivative's four survivors are the request synchronizer's first stage without reset
(``apb_bridge_reset``), ``start_join`` with ``queue_kept == 1`` stuck at 1 (``start_join_miter``),
``correction_table`` with ``!a_valid`` stuck at 1 (``correction_table_miter``), each proved to
show at no output within the interface, and bank 3's write data bit 23 stuck at 0, which needs 2\ :sup:`23`
counts in one bin and stays listed. The tests of this release kill the derivative's ``test_mode``
and held write direction mutants, and the block's window queue mutant.
