Asmara-TDC interface
====================

Asmara-TDC takes the thermometer snapshots and hit strobes of one start channel and ``N_STOP`` stop
channels, turns every stop into a flight time relative to the sweep's start, and adds it into a
2,048-bin spectrum that is summed over a programmed number of sweeps. Finished spectra stream out on
the readout port while the next one accumulates. Software configures the block and loads the
correction tables over APB.

This document states what is seen at the ports and in the registers of release 1.4. It is the
reference for the testbench and the reference model. Release 1.2 made its change to three
registers in metal, and since release 1.3 the change is part of the RTL: ``IRQ_STATUS`` and
``IRQ_ENABLE`` have bit 5 (``IRQ_STATUS.TRIG_IGNORED``), and the version field of ``ID`` reads 2.
Layouts built from the RTL of release 1.1 read version 1 and have no bit 5. Release 1.4 runs
``tdc_clk`` at 100 or 125 MHz on one layout, and fixes when a write to ``OFFSET`` or ``SHIFT``
takes effect (item 6 of "Sweeps"), which releases up to 1.3 left open. ``ID`` keeps version 2.
Release 1.5 adds the four-channel derivative ``asmara_tdc4``, which is the block at ``N_STOP`` = 4
and behaves as stated here for that value (Four-channel derivative). Every figure below in cycles
holds at both frequencies. Cycle numbers count rising edges of ``tdc_clk``. An input is
said to be sampled on an edge when the block's input register loads it on that edge.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Range
     - Value
     - Meaning
   * - ``N_STOP``
     - 4 to 10
     - 10, and 4 in ``asmara_tdc4``
     - Stop channels. The start channel is channel index ``N_STOP`` in code-density bins.

The number of correction tables is ``N_TABLE = floor(N_STOP / 2) + 1``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``tdc_clk``
     - in
     - 1
     -
     - Core clock, 100 MHz, or 125 MHz in the faster grade.
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``tdc_clk`` domain, active low.
   * - ``ip_start_therm``
     - in
     - 128
     - ``tdc_clk``
     - Start channel thermometer snapshot, tap 0 in bit 0.
   * - ``ip_start_hit``
     - in
     - 1
     - ``tdc_clk``
     - Start channel hit strobe. The snapshot is valid in the same cycle.
   * - ``ip_stop_therm``
     - in
     - ``128*N_STOP``
     - ``tdc_clk``
     - Stop channel snapshots, channel ``k`` in bits ``128*k+127 .. 128*k``.
   * - ``ip_stop_hit``
     - in
     - ``N_STOP``
     - ``tdc_clk``
     - Stop channel hit strobes, channel ``k`` in bit ``k``.
   * - ``sweep_trig``
     - in
     - 1
     - ``tdc_clk``
     - Sweep trigger from the extraction pulser, level sampled on every edge.
   * - ``rd_data``
     - out
     - 32
     - ``tdc_clk``
     - Readout word.
   * - ``rd_valid``
     - out
     - 1
     - ``tdc_clk``
     - Readout word valid.
   * - ``rd_last``
     - out
     - 1
     - ``tdc_clk``
     - Marks the last count of a spectrum.
   * - ``rd_ready``
     - in
     - 1
     - ``tdc_clk``
     - The reader takes the word on an edge where ``rd_valid`` and ``rd_ready`` are both high.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, up to 50 MHz, asynchronous to ``tdc_clk``.
   * - ``presetn``
     - in
     - 1
     - async
     - Reset of the ``pclk`` domain, active low.
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control.
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - Byte address. Bits 1:0 are ignored.
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - Write data.
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid with ``pready``.
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - Ends the access phase.
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - Error response, valid with ``pready``.
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, active high level.
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable. Held low in functional operation.
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Held low in functional operation.
   * - ``scan_in``
     - in
     - 16
     - shift
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - shift
     - Scan chain outputs. Low in functional operation.

Timing at the ports is set by the budgets in the constraints: interpolator inputs arrive 3.5 ns and
``sweep_trig`` 4 ns after the clock edge, APB inputs 8 ns after ``pclk``, and readout outputs must
be valid 5 ns before the next ``tdc_clk`` edge.

Normal operation
----------------

Hits and codes
~~~~~~~~~~~~~~

A channel's hit is the strobe sampled high on an edge. The thermometer sampled on the same edge is
turned into a code, the number of ones among the 128 taps, so a bubble anywhere in the thermometer
changes the code by the bubble's size and nothing else. Codes run from 0 to 128. A code of 128 is
taken as 127 in table lookups and in code-density bins, and that value is called ``code7`` below.

Hit times and flight times
~~~~~~~~~~~~~~~~~~~~~~~~~~

Times are in units of 2\ :sup:`-16` of a ``tdc_clk`` period. The coarse count is the number of
``tdc_clk`` edges modulo 2\ :sup:`24`. A hit sampled on an edge with coarse count ``c`` and looked
up to the table value ``f`` has the time

``t = (c * 2^16 - f) mod 2^40``

where ``f`` is the active table half's entry for the hit's channel at word ``code7``. For a stop,

``d = (t_stop - t_start - OFFSET) mod 2^40``

and the stop is counted in bin ``d >> SHIFT`` when ``d < 2^(11 + SHIFT)``. Only differences of
times are observed, so the coarse count's starting value is free.

Sweeps
~~~~~~

Acquisition runs while ``CTRL.ACQ_EN`` is set, ``STATUS.INIT_DONE`` is set and the block is not
stopping. In flight-time mode a sweep runs as follows.

1. ``sweep_trig`` sampled high on edge ``n`` while no sweep is armed or open arms a sweep from edge
   ``n + 1``, and ``STATUS.ARMED`` is set on that edge.
2. The first start hit sampled on an edge ``m`` at or after ``n + 1`` is the sweep's start, and
   opens the stop window on edge ``m``. Other start hits are ignored. ``STATUS.ARMED`` is cleared
   and ``STATUS.WINDOW_OPEN`` set on edge ``m + 1``.
3. The window holds the stops sampled on edges ``m`` to ``m + L - 1`` and closes on edge
   ``m + L``, with ``L = ((OFFSET + 2^(11 + SHIFT)) >> 16) + 2``. ``STATUS.WINDOW_OPEN`` is cleared
   on the close. No stop sampled after the close can reach a bin.
4. Every stop in the window whose ``d`` is in range is counted, in the set that was accumulating
   when the stop was sampled.
5. The sweep is counted on edge ``m + L``.
6. The window takes ``OFFSET`` and ``SHIFT`` as they stood after edge ``m - 2``. Its length ``L``
   and the bin of every stop in it follow from those values. A write performed on edge ``m - 1`` or
   later applies from the next window, so a write while a window is open, or while its stops are
   still in the pipeline, never changes that window's length or bins.

A write that sets ``CTRL.ACQ_EN`` raises ``STATUS.RUNNING`` on the edge after the one that handles
it, and a trigger sampled on that edge is the first that can arm a sweep. A trigger sampled while a
sweep is armed or open is ignored and counted in ``TRIG_IGNORED``. Triggers sampled while
acquisition is stopped or stopping, during initialization, or on the edge that handles the write
clearing ``CTRL.ACQ_EN`` are ignored and not counted. A trigger sampled on the edge of a window's
close finds no sweep open and arms the next one. ``CMD.ABANDON`` ends an armed sweep that has not
opened, and counts it in ``ABANDONED``. It has no effect in other states, nor when it is handled on
the edge that samples the arming trigger, so that sweep stays armed. A start sampled on the edge
that handles ``CMD.ABANDON``, or the write that clears ``CTRL.ACQ_EN``, opens the window, and the
command or the stop then applies to the open sweep.

In code-density mode no start is needed. ``sweep_trig`` sampled high on edge ``n`` opens a window
that holds the hits sampled on edges ``n + 1`` to ``n + W`` and closes on ``n + W + 1``, with
``W`` the value of ``CD_WINDOW`` after edge ``n - 1`` (0 taken as 1). ``STATUS.WINDOW_OPEN`` is
set on edge ``n + 1`` and cleared on the close, and a trigger sampled on the close opens the next
window. Every window counts as one sweep toward ``SWEEPS``, in ``SWEEP_COUNT`` and in the header.
Tables are bypassed. Each hit of stop ``k`` in the window is counted in bin ``k * 128 + code7``.
``CTRL.CD_SOURCE`` selects whether stop 0 (0) or the start channel (1) is counted, and the other
one's hits are ignored for the whole run. The start channel is counted in bin
``N_STOP * 128 + code7`` and uses stop 0's hit buffer. This makes every drop independent of the
code, because the two never compete for one buffer input. Calibrating both takes two runs.

Spectra and sets
~~~~~~~~~~~~~~~~

The block holds two sets of bank memory. One accumulates while the other is read out and cleared.
A set switch is due when the sweep count of the accumulating set reaches or passes ``SWEEPS``
(0 taken as 1) on a window's close. A close on edge ``c`` compares the count with ``SWEEPS`` as it
stood after edge ``c - 2``, so a write of ``SWEEPS`` below the count switches at the next close. The
switch is taken on that edge if the other set is idle (read out and cleared, or never used). Hits of
the finished set still in the pipeline are counted into it. A switch taken on the edge that samples
a start or a code-density trigger puts that whole window in the new set.

The readout of the finished set starts 16 cycles after the switch if no hit of that set is left in
the pipeline, or otherwise on the cycle after the last one is written, and ``IRQ_STATUS.LATE_DRAIN``
is then set. With no late drain the header word is valid on ``rd_valid`` no later than 20 cycles
after the switch edge. A hit that reaches its bank without contention is written within 16 cycles
of its capture, so a late drain happens only when banks are contended.

If the other set is not idle when a switch is due, the switch is deferred. Accumulation continues
in the same set, which the header shows, ``STATUS.SWITCH_DEFERRED`` is set while the switch waits,
and ``IRQ_STATUS.DEFERRED`` is set once, on the close at which the switch is deferred. A deferred
switch is taken on the first edge on which the other set is idle, which can be the edge on which it
becomes idle, and no window is open. It needs no further trigger, so the last spectrum of a run is
always streamed.

Readout stream
~~~~~~~~~~~~~~

A spectrum is 2,049 words: one header and 2,048 counts in bin order, with ``rd_last`` on the last
count. The set becomes idle, and ``IRQ_STATUS.SPECTRUM_DONE`` is set, on the edge after the one that
transfers the last count. A word is transferred on each edge where ``rd_valid`` and ``rd_ready`` are
high. While ``rd_valid`` is high and ``rd_ready`` low, ``rd_data`` and ``rd_last`` hold. The stream
runs at one word a cycle while ``rd_ready`` stays high. A count is cleared in memory after it is
read, so the set is idle once the last count has been taken.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``MODE``
     - 1 for a code-density spectrum.
   * - 30
     - ``DEFERRED``
     - A switch was deferred, so the spectrum holds more sweeps than ``SWEEPS``.
   * - 29
     - ``PARTIAL``
     - Acquisition was stopped before ``SWEEPS`` sweeps were counted.
   * - 28:24
     - ``SEQ``
     - Spectrum sequence number modulo 32. The first spectrum after ``rst_n`` is 0.
   * - 23:0
     - ``SWEEPS``
     - Sweeps in the spectrum, saturating at 2\ :sup:`24` - 1.

Counts saturate at 2\ :sup:`32` - 1.

Hit buffers and banks
~~~~~~~~~~~~~~~~~~~~~

Bin ``b`` lives in bank ``b mod 4``. Each stop channel has four queues of 16 entries, one per bank.
A hit that passes the range check and was captured on edge ``c`` is written into its bank's queue on
edge ``c + 8``. Each bank takes at most one hit a cycle, round robin over the channels with a hit
waiting for it: the grant goes to the first channel, in index order with wrap, at or after the
bank's pointer, which then moves to the granted index plus one. Pointers are 0 after reset. A hit
written into an empty queue on edge ``e`` can be granted on edge ``e + 1``, and leaves the queue on
the edge of its grant.

In flight-time mode a hit is written on edge ``e`` only if its queue held fewer than 16 entries
after edge ``e - 1``, and is otherwise dropped and counted in ``DROP_COUNT[k]``. In code-density
mode a hit is admitted only if all four of its channel's queues held fewer than 16 entries after
edge ``e - 1``, and is otherwise refused and counted in ``REFUSE_COUNT[k]``, so that no drop
depends on the hit's own code. With the bins spread evenly and more stop channels than banks, as
at ten stops, the four banks take four hits a cycle in steady state. At four stops the offered load
equals the banks' capacity, and some hits are dropped (Four-channel derivative).

Several hits of one bin in flight at once, from one channel or several, in one cycle or in a row,
are each counted once. Their order inside the bank is free, and only the final count is defined.

Correction tables
~~~~~~~~~~~~~~~~~

Each table holds 256 words in two halves of 128. The active half serves lookups and the other half,
the shadow, is loaded over APB. A word holds the entry of the table's first channel in bits 15:0
and of its second channel in bits 31:16. An entry is the fraction of a period, in units of
2\ :sup:`-16`, by which the hit precedes the capture edge.

.. list-table:: Table assignment
   :header-rows: 1

   * - Table
     - Bits 15:0
     - Bits 31:16
   * - ``t`` below ``floor(N_STOP / 2)``
     - stop ``2t``
     - stop ``2t + 1``
   * - ``floor(N_STOP / 2)``
     - start
     - stop ``N_STOP - 1`` when ``N_STOP`` is odd, else unused

After ``rst_n`` both halves of every table are written with the linear default
``{code7 << 9, code7 << 9}`` at word ``code7``, and half 0 is active.

Table accesses over APB reach the shadow half and are performed only while the table gap is open.
The gap is open when initialization is complete, no sweep is armed or open, and at least four cycles
have passed since the last window closed, so that no lookup of that window is left. A code-density
window closes the gap as a sweep does, and the four cycles count from its close. An access at any
other time completes with ``pslverr`` and is not performed, and a read then returns 0. The outcome
is set by the gap's state on the ``tdc_clk`` edge that handles the access, which the bridge reaches
on the second or third ``tdc_clk`` edge after the ``pclk`` edge that starts the access phase when
the bus was idle, and up to the eighth for a transfer that follows another directly. The gap closes
on the edge after the one that samples the arming trigger, and an access handled on that edge is
refused. One handled on the fourth edge after a close, with no sweep armed or open, is performed.
An access handled on the edge on which the active half flips goes to the shadow half as it is after
the flip. After ``CMD.TABLE_SWAP`` the active half flips on the first edge with the gap open after
the edge that handles the write, and ``STATUS.SWAP_PENDING`` is set while the swap waits for the
gap. Every hit of one sweep is therefore corrected by one half.

Stopping and modes
~~~~~~~~~~~~~~~~~~

Clearing ``CTRL.ACQ_EN`` stops acquisition in this order. An armed sweep is ended without being
counted. An open window is allowed to close and its sweep is counted. If the accumulating set then
holds at least one sweep, a switch is taken as soon as the other set is idle, and that spectrum is
streamed with ``PARTIAL`` set and its sweep count. ``PARTIAL`` marks a switch taken by the stop
with no switch due from ``SWEEPS``. Such a switch sets neither the header's ``DEFERRED`` nor
``STATUS.SWITCH_DEFERRED`` nor ``IRQ_STATUS.DEFERRED``, even when it waits for the other set.
``STATUS.RUNNING`` falls after that switch, or at once if the set holds no sweep. ``ACQ_EN`` set
again while stopping raises ``RUNNING`` on the edge after it falls.

The mode in ``CTRL.CD_MODE`` and ``CTRL.CD_SOURCE`` is taken when ``RUNNING`` rises and holds
until it falls. ``STATUS.MODE`` shows the mode in force, and while stopped
the mode of the last run. Each spectrum therefore holds one mode, and
a mode change never mixes flight-time and code-density counts.

Registers
---------

All registers are 32 bits wide, at word-aligned byte addresses. Unlisted addresses read as 0, and
writes to them and to read-only fields are ignored without error. Counters saturate.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``0x4154_0002 | N_STOP << 8``
     - 31:16 ``0x4154``, 15:8 ``N_STOP``, 7:0 version 2 (1 in release 1.1)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``ACQ_EN``, 1 ``CD_MODE``, 2 ``CD_SOURCE``
   * - 0x008
     - ``CMD``
     - WO
     - 0
     - 0 ``TABLE_SWAP``, 1 ``ABANDON``, 2 ``CLEAR_COUNTERS``. Reads 0.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - 0 ``INIT_DONE``, 1 ``RUNNING``, 2 ``ARMED``, 3 ``WINDOW_OPEN``, 4 ``ACC_SET``,
       5 ``READOUT_BUSY``, 6 ``ACTIVE_HALF``, 7 ``SWAP_PENDING``, 8 ``TABLE_GAP``, 9 ``MODE``,
       10 ``SWITCH_DEFERRED``
   * - 0x010
     - ``SWEEPS``
     - RW
     - 1
     - 23:0 sweeps per spectrum
   * - 0x014
     - ``OFFSET``
     - RW
     - 0
     - 31:0 offset in units of 2\ :sup:`-16` period
   * - 0x018
     - ``SHIFT``
     - RW
     - 0
     - 4:0 bin width exponent. Bits 31:5 are ignored, and a value above 24 in bits 4:0 is stored
       as 24.
   * - 0x01C
     - ``CD_WINDOW``
     - RW
     - 1
     - 23:0 code-density window in cycles
   * - 0x020
     - ``SWEEP_COUNT``
     - RO
     - 0
     - 23:0 sweeps in the accumulating set
   * - 0x024
     - ``SPECTRUM_SEQ``
     - RO
     - 0
     - 15:0 spectra switched since ``rst_n``
   * - 0x028
     - ``TRIG_IGNORED``
     - RO
     - 0
     - 15:0 triggers ignored while armed or open
   * - 0x02C
     - ``ABANDONED``
     - RO
     - 0
     - 15:0 sweeps ended by ``CMD.ABANDON``
   * - 0x030
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 ``SPECTRUM_DONE``, 1 ``LATE_DRAIN``, 2 ``DEFERRED``, 3 ``DROP``, 4 ``INIT_DONE``,
       5 ``TRIG_IGNORED``
   * - 0x034
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 5:0, one bit for each ``IRQ_STATUS`` bit
   * - 0x040 + 4k
     - ``DROP_COUNT[k]``
     - RO
     - 0
     - 15:0 hits of stop ``k`` dropped at a full queue
   * - 0x080 + 4k
     - ``REFUSE_COUNT[k]``
     - RO
     - 0
     - 15:0 code-density hits refused at hit buffer ``k``
   * - 0x400 + 0x200t + 4w
     - ``TABLE[t][w]``
     - RW
     - default
     - shadow half of table ``t``, word ``w`` (0 to 127)

``STATUS.READOUT_BUSY`` is set from the switch edge until the finished set is idle, and
``STATUS.ACC_SET`` names the accumulating set.

``IRQ_STATUS`` bits are set by events: ``SPECTRUM_DONE`` when the last count of a spectrum is
taken, ``LATE_DRAIN`` and ``DEFERRED`` as described above, ``DROP`` when any drop or refusal is
counted, ``INIT_DONE`` when initialization ends, and ``TRIG_IGNORED`` on every edge on which a
trigger is ignored and counted in the ``TRIG_IGNORED`` counter register, whether or not that count
has saturated. An ignored trigger is one sampled while a sweep is armed or a window, of either
mode, is open. A trigger that arms a sweep, or one that is ignored without being counted, does not set
it. ``irq`` is high while any enabled bit is set.
It is a level in the ``pclk`` domain and follows ``IRQ_STATUS`` within four ``pclk`` cycles.
``CMD.CLEAR_COUNTERS`` clears ``TRIG_IGNORED``, ``ABANDONED``, ``DROP_COUNT`` and
``REFUSE_COUNT``. An event counted on the edge of the clear leaves a count of 1.
``CMD.CLEAR_COUNTERS`` leaves ``IRQ_STATUS`` as it is.

APB transfers
-------------

The block is an APB slave with wait states. Every transfer is handed from ``pclk`` to ``tdc_clk``
and back by a handshake, so ``pready`` is sampled high on the 4th to 8th ``pclk`` edge after the
edge that starts the access phase. A transfer that follows another directly can take up to the
10th, because its request waits for the previous acknowledge to fall. The bus counts as idle once
``psel`` has been low for four ``pclk`` cycles after the previous ``pready``, and a transfer that
starts sooner has the bounds of one that follows another directly. A transfer whose access phase
starts while ``rst_n`` is low can take up to the 9th edge, or the 10th if it was set up in the first
``pclk`` cycle after ``presetn`` rises (Resets). ``prdata`` and ``pslverr`` are valid in the cycle
of ``pready``. ``pready``, ``prdata`` and ``pslverr`` change only on ``pclk`` edges. Transfers
complete in the order they were issued, and a write is performed in the ``tdc_clk`` domain before
its ``pready``. A register read returns the value after every earlier write.

``pclk`` can run at any frequency up to 50 MHz, and the figures above in ``pclk`` cycles hold at
every such frequency. A transfer that follows another directly waits for the previous acknowledge
in ``pclk`` cycles, so with a slower ``pclk`` it can reach the ``tdc_clk`` half later than the eighth
``tdc_clk`` edge given under "Correction tables".

A register write and an event that changes the same register in the same cycle are ordered as
follows: a ``W1C`` write clears only the bits that were set before the event, and an event in the
same cycle sets its bit again. ``CMD.ABANDON`` and ``CMD.CLEAR_COUNTERS`` act in the cycle they
are handled, and ``CMD.TABLE_SWAP`` as given under "Correction tables".

Initialization
--------------

After ``rst_n`` is released the block clears both sets of bank memory and writes both halves of
every table with the default, which takes at most 520 cycles. ``STATUS.INIT_DONE`` then rises.
Until then hits and triggers are ignored, ``rd_valid`` is low, table accesses complete with
``pslverr``, and register accesses behave normally.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Effect
   * - ``rst_n``
     - ``tdc_clk``
     - 120 ns, and 12 ``tdc_clk`` and 6 ``pclk`` cycles
     - Clears every ``tdc_clk`` register, all counters, both sets and both table halves, then
       initializes.
   * - ``presetn``
     - ``pclk``
     - 120 ns, and 12 ``tdc_clk`` and 6 ``pclk`` cycles
     - Clears the APB side of the bridge only. Acquisition, registers and tables are kept.

Both are asserted asynchronously and released synchronously to their own clock inside the block.
Each half of the APB bridge sees the other domain's reset through a synchronizer in its own clock,
up to three of its own edges later. The minimum length covers that delay in both clocks plus one
handshake leg (three ``pclk`` cycles to see the reset, one to drop the request, and three
``tdc_clk`` cycles for the ``tdc_clk`` half to see the request drop), so a request left from before
the reset is never taken for a new one.

Each reset is taken in its own domain on the second edge of its clock after it rises. The edges
below hold when a reset changes clear of the clock edges, and a change within a flip-flop's setup
and hold time of an edge can be taken one edge later.

* Counting the first ``tdc_clk`` edge after ``rst_n`` rises as edge 1, and with ``CTRL.ACQ_EN`` set
  during initialization, a trigger sampled on edge 516 is the first that can arm a sweep. A
  trigger sampled on edge 515 is ignored and not counted.
* With an enabled ``IRQ_STATUS`` bit set, ``irq`` rises on the fourth ``pclk`` edge after
  ``presetn`` rises.
* The ``pclk`` half sees the release of ``rst_n`` on the second ``pclk`` edge after the
  ``tdc_clk`` edge that takes it. A transfer whose access phase starts while ``rst_n`` is low
  completes with ``pslverr`` if that ``tdc_clk`` edge comes after the second ``pclk`` edge after
  the start of the access phase, and is handled normally if it comes before. For a transfer set up
  in the first ``pclk`` cycle after ``presetn`` rises the threshold is the third ``pclk`` edge after
  the start of its access phase.
* The ``tdc_clk`` half sees ``presetn`` fall on the second ``tdc_clk`` edge after the fall, and
  still handles a transfer on the edges before. A write started on a bus that has been idle for
  four ``pclk`` cycles is therefore performed if ``presetn`` falls after the first ``tdc_clk``
  edge that follows the start of its access phase, and is not performed if ``presetn`` falls
  before that edge.

What each reset does at the ports:

* While ``rst_n`` is low, and until ``STATUS.INIT_DONE``, no hit, trigger or readout transfer is
  accepted, and ``rd_valid`` is low. A readout in progress is cut off without ``rd_last``.
* While the ``tdc_clk`` domain is in reset as seen from ``pclk``, every APB transfer completes with
  ``pslverr`` and ``prdata`` of 0, and is not performed. A transfer that was waiting for the
  ``tdc_clk`` half when ``rst_n`` fell completes the same way.
* While ``presetn`` is low, ``pready``, ``pslverr`` and ``irq`` are low and ``prdata`` is 0. A write
  that the ``tdc_clk`` half had already started completes, and a register written by a transfer
  that ``presetn`` cut off holds either its old or its new value, never a mixture.
* A transfer started in the first ``pclk`` cycle after ``presetn`` rises is handled normally. A
  transfer started in the first ``pclk`` cycle after ``rst_n`` rises completes normally or with
  ``pslverr``, depending on whether the ``pclk`` half has seen the release yet.

Test mode
---------

``test_mode`` and ``scan_en`` are low in functional operation. Test mode is entered and left only
with both resets asserted. In test mode the reset synchronizers pass the reset pins straight through,
clock gates are enabled by ``scan_en``, and the 16 scan chains run from ``scan_in[i]`` to
``scan_out[i]`` while ``scan_en`` is high.

Four-channel derivative
-----------------------

``asmara_tdc4`` has the block's ports, registers, timing and behaviour at ``N_STOP`` = 4. What
follows from that value is listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - ``asmara_tdc4``
   * - ``ip_stop_therm``, ``ip_stop_hit``
     - 512 and 4 bits, stops 0 to 3
   * - ``ID``
     - ``0x4154_0402``, ``N_STOP`` field 4, version 2
   * - Correction tables
     - 3. Table 0 serves stops 0 and 1, table 1 stops 2 and 3, table 2 the start in bits 15:0
   * - Code-density bins
     - stops 0 to 3 in bins 0 to 511, the start in bins 512 to 639
   * - ``DROP_COUNT[k]``, ``REFUSE_COUNT[k]``
     - ``k`` = 0 to 3, at 0x040 to 0x04C and 0x080 to 0x08C

The counters of absent channels, at 0x050 to 0x07C and 0x090 to 0x0BC, read 0, and writes to them
are ignored without error, as at any unlisted address. The addresses of tables 3 to 5, 0xA00 to
0xFFC, read 0 and ignore writes, and their accesses complete without ``pslverr`` whether or not
the table gap is open or initialization has ended. Bits 31:16 of table 2 are filled with the
default after ``rst_n`` and can be written and read back, but correct no channel. Bins 640 to
2,047 of a code-density spectrum are never counted and read 0, and the stream still holds 2,049
words.

Four stops at full rate offer the banks exactly their four hits a cycle. With the bins spread
evenly the load on a bank varies from cycle to cycle, so a channel's queue can fill and drop hits,
which ``DROP_COUNT`` counts, even though no bank is offered more than it takes on average.
