Power on the workload
=====================

Release 1.2 drew 183.0 mW in sign-off's power check, on the bench's workload run between its
``workload_start_ns`` and ``workload_end_ns`` markers (93.0 us at 100 MHz). In that run every stop
channel strobes on every cycle, the window is open in 83% of the cycles, bins are uniform and the
banks take four hits a cycle. Sign-off computes power at the typical corner (tt, 1.80 V, 25 C)
with the layout's extracted parasitics. The figure is that of the release 1.2 run from a clean checkout of
``9ab64d7`` (record "Release 1.2"), whose database equals the working tree's byte for byte. Its
own power groups:

.. list-table::
   :header-rows: 1

   * - Figure
     - mW
   * - ``power_mw``
     - 183.0
   * - ``macro_power_mw``, of which 36.0 are the macros' own figures from the limits
     - 103.9
   * - ``sequential_power_mw``
     - 32.5
   * - ``clock_power_mw``
     - 26.3
   * - ``combinational_power_mw``
     - 20.2
   * - ``leakage_power_mw``
     - 0.2

The tables below come from ``scripts/power_report.py``, which reads sign-off's per-instance power
(``power/instances.tsv``), its pin activity on the workload (``activity/activity.tcl``) and the
layout's netlist. It sorts each instance by kind (SRAM, cells of the clock network traced from the
clock ports, clock gates, registers, other logic and physical cells) and puts each logic cell in
the unit of the first register or SRAM that it feeds. Its total, 147.0 mW, is sign-off's less the
36.0 mW of the macros' own figures.

.. code-block:: text

   python3 scripts/power_report.py build/signoff/asmara_tdc build/flow/7_eco.v

By kind
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
     - Internal mW
     - Switching mW
     - Total mW
   * - SRAM macros
     - 14
     - 67.20
     - 0.51
     - 67.91
   * - Clock tree
     - 2,266
     - 7.47
     - 16.86
     - 24.33
   * - Clock gates
     - 619
     - 1.81
     - 0.19
     - 2.00
   * - Registers
     - 12,966
     - 31.25
     - 1.29
     - 32.54
   * - Other logic
     - 48,368
     - 5.10
     - 15.11
     - 20.21

Leakage is 0.20 mW in all, nearly all of it in the SRAMs. The clock tree's 24.3 mW is mostly the
switching of its leaf nets: the 819 cells that the tree builder put below the branch taps took 17.2
mW, the cells below the clock gates 3.3 mW (of which the 600 pairs of ``clkinv_16`` below the
hit-buffer row gates took 0.16 mW, since the rows are clocked in 0.6% of the cycles), the designed
trunk and branches 1.9 mW, the 70 pads 0.9 mW, and the 28 clock buffers at the SRAM pins with
their 7 branch cells 0.9 mW.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - SRAM
     - Clock gates
     - Registers
     - Other logic
     - Total mW
   * - Histogram bank
     - 44.51
     - 0.09
     - 3.56
     - 2.74
     - 50.90
   * - Correction table, with the lookup registers
     - 23.40
     -
     - 2.72
     - 6.67
     - 32.79
   * - Clock tree
     -
     -
     -
     -
     - 24.33
   * - Hit buffer
     -
     - 1.73
     - 5.53
     - 3.46
     - 10.72
   * - Flight calculator and start join
     -
     -
     - 5.37
     - 2.67
     - 8.04
   * - Port capture
     -
     - 0.18
     - 6.03
     - 0.97
     - 7.18
   * - Encoder
     -
     -
     - 2.59
     - 1.65
     - 4.24
   * - Register file
     -
     -
     - 2.30
     - 0.38
     - 2.69
   * - Readout
     -
     -
     - 1.22
     - 0.27
     - 1.49
   * - Sweep controller
     -
     -
     - 1.15
     - 0.22
     - 1.36
   * - Crossbar
     -
     -
     - 0.46
     - 0.88
     - 1.34
   * - Spare cells
     -
     -
     - 1.09
     -
     - 1.09
   * - APB bridge
     -
     -
     - 0.40
     - 0.23
     - 0.64
   * - Coarse counter, ports and scan
     -
     -
     - 0.13
     - 0.05
     - 0.18

Clock gates
-----------

The enable is the share of the workload in which the gate's enable pin is high, and "clocked" the
share of ``tdc_clk`` edges that pass the gate.

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Enable, least / median / most
     - Clocked
     - Registers behind
   * - Thermometer capture, one a channel
     - 11
     - 0.002 / 1.000 / 1.000
     - 0.909
     - 1,408
   * - Hit-buffer rows
     - 600
     - 0.003 / 0.003 / 0.015
     - 0.006
     - 6,000
   * - Bank read data, one a set
     - 8
     - 0.385 / 0.564 / 0.568
     - 0.476
     - 256

SRAM ports
----------

Every SRAM port is clocked on every edge, while its select is active only in the share of cycles
below. The typical view charges 13.8 pJ on each edge of a 512x32 port's clock and 9.6 pJ on a
256x32 port's whatever the select, so each port draws 2.76 or 1.92 mW.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Port 0 selected
     - Port 1 selected
   * - Bank 0 to 3, set 0
     - 0.606 to 0.621
     - 0.564 to 0.568
   * - Bank 0 to 3, set 1
     - 0.385 to 0.400
     - 0.385
   * - Stop tables 0 to 4
     - 0.829
     - 0.829
   * - Start table
     - 0.002
     - 0 (no channel at ``N_STOP = 10``)

The unselected edges come to 8.17 port-cycles a cycle on the banks, 1.71 on the stop tables and
2.0 on the start table, that is 29.7 mW.

Registers clocked on every cycle
--------------------------------

A register counts as clocked on every cycle when its clock pin toggles at the rate of
``tdc_clk``, and as holding when its output toggles in under 1% of the cycles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clocked every cycle
     - Of which holding
     - Their mW
   * - Port capture
     - 1,419
     - 1,291
     - 58
     - 6.03
   * - Flight calculator and start join
     - 1,150
     - 1,150
     - 670
     - 5.37
   * - Hit buffer
     - 6,920
     - 920
     - 460
     - 4.77
   * - Histogram bank
     - 932
     - 676
     - 419
     - 3.01
   * - Correction table and lookup registers
     - 553
     - 553
     - 308
     - 2.72
   * - Encoder
     - 570
     - 570
     - 110
     - 2.59
   * - Register file
     - 471
     - 471
     - 411
     - 2.30
   * - Readout
     - 242
     - 242
     - 222
     - 1.22
   * - Sweep controller
     - 239
     - 239
     - 214
     - 1.15
   * - Spare cells
     - 231
     - 231
     - 231
     - 1.09
   * - Crossbar, APB bridge, coarse counter
     - 237
     - 147
     - 76
     - 0.77

A register that is clocked on every cycle draws 4 to 5 uW on the clock pin alone, and a hit-buffer
row register behind its gate 0.8 uW on average.

Causes
------

The SRAM clock pins are the largest item. The macros' view charges the same energy on every edge
whether or not a port is selected, and every port was clocked on every edge, so about 30 mW went to
edges of unselected ports. The start table alone spent 3.8 mW in this way.

The capture registers are behind their strobe gates, but this workload strobes every stop channel
on every cycle, so their gates pass 91% of the edges and they load on every one by function. Only
the start channel's gate is nearly closed. The encoder, lookup and flight registers have no gate.
They carry a hit in 83% of the cycles, when the window is open, so a gate on the hit would stop
17% of their edges.

The register file's configuration registers and counters are written or counted rarely but are
clocked on every cycle, and 411 of its 471 registers hold their value. The refusal counters
count only in code-density mode, and the drop counters count in about 43% of the cycles. The
readout's buffer and the sweep controller's counters hold in most cycles too. The spare
registers are clocked so that a metal change can use them.

The plan that follows from this record is in the specification, section "Power".

Changes
-------

Each change was judged at placement and after the clock tree from the flow's stage records, and
on the routed layout by sign-off's power, timing and clock checks run on it. Runs p1 to b were
trials on 8 threads in the working tree on the commits that the run table names, run d is the
layout of commit ``e7b1da8``, and the figures below are theirs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Power (mW)
     - SRAM
     - Clock
     - Registers
     - Other logic
   * - release 1.2
     -
     - 183.0
     - 103.9
     - 26.3
     - 32.5
     - 20.2
   * - p1
     - SRAM port gates, every gate's tree of clock buffers, the central band in two regions
     - 155.2
     - 74.3
     - 28.1
     - 32.8
     - 20.0
   * - a
     - SRAM port gates, the tree as released but for its west branches
     - 153.6
     - 74.3
     - 26.4
     - 32.8
     - 20.2
   * - b
     - and the register file's gates
     - 151.0
     - 74.3
     - 26.1
     - 30.9
     - 19.7
   * - d
     - and the spare cover and the tree as released
     - 150.7
     - 74.2
     - 26.0
     - 30.8
     - 19.7

SRAM port gates
~~~~~~~~~~~~~~~

The gates took the SRAM figure from 103.9 to 74.3 mW, the 29.6 mW that the unselected edges had
cost. At placement the cell area rose by 1,145 um\ :sup:`2`. After the tree, the gates stood
beside their pins in place of the 28 clock buffers of release 1.2, and the SRAM branches were
balanced onto the registers as before. The first trial (p1) also gave every gate's tree clock
buffers alone, to stop the inverter pairs below the hit-buffer rows from making them the latest
leaves. That raised the clock figure from 26.3 to 28.1 mW, because the capture gates, open on
91% of the cycles, then drove 141 buffers in place of inverters. Only gates of 16 registers or
fewer keep buffer trees since run a, which took the clock figure back to 26.4 mW. Trial p1 also
split the central band in two regions, which put a twelfth branch on the trunk's last inverter
and left 13 pins at 0.51 ns against the 0.5 ns limit::

    fail slew/func/ss_100C_1v60: 13 pins over; worst clock_west_0_0/A 0.5096 ns (at most 0.5)

A second copy of that inverter now drives the branches that run east, and the split was dropped,
since it moved no latency that the pads had not already taken (design review, W1).

Register file gates
~~~~~~~~~~~~~~~~~~~

The gates took the register figure from 32.8 to 30.9 mW and the other logic from 20.2 to 19.7
mW, 2.6 mW in all against the 1.7 mW expected, since the enable multiplexers of the 446 gated
registers went too. At placement the cell area fell by 2,881 um\ :sup:`2`. In the first trial
with them (p2), the reset synchronizer's output also fed the 28 gate enables, the repair strung
about thirty buffers on that net, and the recovery check to the far bank came to +0.044 ns in
sign-off. With the tree as released that recovery check is the worst setup path, at +0.666 ns.

Clock tree and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run b met every target but the spare check: with the clock gates counted as registers, the cover
needed 87 clusters (3.16% of the synthesized area against 3%), and two registers were 157 and 163
um from a cluster, because a site chosen from global placement lay inside a bank SRAM and the
legalizer moved that cluster 235 um. The cover now runs on legal positions, keeps out of macro
halos, counts no clock gates and drops redundant sites: 77 clusters, 2.79%, every register within
147.8 um.

That placement brought the interpolator capture registers only 0.105 ns ahead of the mean arrival
instead of 0.2 ns, since the west regions were balanced on all their registers, and the hold
buffers rose to 1.77% of the cell area. Balanced on the capture registers alone they came to
1.50%, but the southern west branch, which ran from the centre 2 mm out and back, now set the aim
of every region, and insertion reached 3.74 ns. Fed from the pin along the band, the west
branches end early and take pads instead, and every other region's aim fell with them:

.. list-table::
   :header-rows: 1

   * - Stage figure
     - Release 1.2
     - Run b
     - West branches from the centre
     - From the pin (d)
   * - Clock cells after the tree
     - 2,264
     - 1,422
     -
     - 1,578
   * - Tree area (um2)
     - 51,356
     - 30,937
     -
     - 31,624
   * - Insertion at ss, routed (ns)
     - 3.47 to 3.97
     - 2.81 to 3.38
     - 3.23 to 3.74
     - 2.75 to 3.24
   * - Skew at ss (ns)
     - 0.499
     - 0.560
     - 0.515
     - 0.488
   * - Hold buffers
     - 1.33%
     - 1.17%
     - 1.50%
     - 1.53%
   * - Pads
     - 70
     -
     -
     - 45

The ECO's slew repair then met a new miss: after its hold repair and routing, one hold buffer's
rerouted wire came to 0.60 ns at the slow corner, and sign-off read 0.551 ns on it. The ECO now
extracts the routed layout again and repairs once more while any pin is over, and one round
cleared it.

As released the tree draws 23.7 mW with its gates' 2.4 mW aside, against 24.3 mW in release
1.2. The cells that the tree builder put below the branch taps still draw 17.0 mW, nearly all of
it the switching of their leaf nets to registers clocked on every cycle, the cells below the
gates 3.5 mW, the designed trunk, branches and SRAM branch cells 2.4 mW, and the 45 pads 0.5 mW
(0.9 mW for 70 in release 1.2).
