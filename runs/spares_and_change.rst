Spare cells and the metal-only change
=====================================

The spare clusters were added to the rows floorplan of release 1.1 and the base was closed again,
and release 1.2's change was then written as a script on that base. Runs s1 to s5 were made with
the flow at the states that the run table names, on 8 threads, and their stage records are the
source of the figures. The trial changes ran on each trial base. All figures here come from the flow's own
extraction, and sign-off's own figures are in the record "Release 1.2".

Base with spares
----------------

s1 (plain ``dfrtp_1`` spares at a 135 um cover, 87 clusters, 2.78% of the
synthesized area) routed without overflow, but the skew at ss rose to 0.680 ns against
0.527 ns in release 1.1. The earliest registers were the start channel's capture registers at
3.04 ns, on the ``west_1`` branch. That branch's estimate had come out 0.13 ns short of its aim,
under half a pad, so the tree builder added no pad and the driver sizes could not close it::

    cts balance west_1       3.055 ns, 0 pads, 3.055 ns
    cts balance west_1       3.071 ns by sky130_fd_sc_hd__clkinv_4

A pad is now added once a region is 0.1 ns short of its aim (s3a: skew 0.543 ns). Taking the
west lead from 0.25 to 0.15 or 0.20 ns instead (s15, s20) left the same branch early.

The review of the plan found that a change using plain spare registers leaves them off every
chain. The spares became ``sdfrtp_1`` with the scan enable tied, and the cover radius rose to
140 um to keep the area under 3% (s4, 77 clusters, 2.63%). s4's global route then ended with one
horizontal tile in the central band one track short (capacity 12, usage 13, at 983, 1197 um),
and taking 0.05 instead of 0.1 off met3 routed (s4A). After the trial changes showed that an
inverter cannot drive the wire between two clusters, two ``buf_2`` joined each cluster (s5,
2.79%), and a tile beside the north table stayed one track short (capacity 13, usage 14). With
0.05 off met1 as well it routed (s5A); with nothing off met3 and 0.1 off met1 it did not.

.. list-table::
   :header-rows: 1

   * - Run
     - Spares
     - Overflow
     - Setup, ss
     - Hold, ff
     - Skew, ss
     - Hold buffers
   * - release 1.1
     - none
     - 0
     - +0.343
     - +0.073
     - 0.527
     - 1.21%
   * - s1
     - 87 plain, 2.78%
     - 0
     - +0.420
     - +0.048
     - 0.680
     - 1.14%
   * - s3a
     - 87 plain, 2.78%
     - 0
     - +0.475
     - +0.053
     - 0.543
     - 1.38%
   * - s4
     - 77 scan, 2.63%
     - 1 edge
     -
     -
     -
     -
   * - s4A
     - 77 scan, 2.63%
     - 0
     - +0.464
     - +0.053
     - 0.476
     - 1.30%
   * - s5
     - 77 scan with buffers, 2.79%
     - 1 edge
     -
     -
     -
     -
   * - s5A, the 1.2 base's settings
     - 77 scan with buffers, 2.79%
     - 0
     - +0.425
     - +0.044
     - 0.512
     - 1.32%

Change
------

Every trial change proved equal to the resynthesized patched RTL and passed the frozen check.
Timing and edges took five rounds.

* Joining the bit 5 terms at the response register's ``D`` pulled the input gate's output, a weak
  ``o22ai_1``, 60 um to a cluster and back, and its edge rose to 0.87 ns (setup -0.01 ns on the
  bounded ``pclk`` to ``tdc_clk`` crossing). The terms now clear the gate's inverted
  register-data input instead.
* On the scan-spare base, that input's own driver was a weak ``or4b_1``, and its wire to the
  cluster cost 1.5 ns (setup -0.73 ns). The terms then cleared the strong inverted copy with an
  ``and2_1``.
* Write data bit 5 had been taken at its register's output, in the south, and that net grew by
  233 fF (edges of 3.2 ns). The net finder now lists every copy of a function, and the change
  takes the one driven nearest the register that a gate serves, with a function's gates from
  one cluster and the read path first.
* A spare register's output and then an inverter drove the 150 to 190 um between the register
  file's cluster and the read cluster at 1.4 and 0.64 ns. Two ``buf_2`` went into every cluster.
* Taps on the address decodes from the read cluster slowed their drivers, an ``or3_1`` and an
  ``inv_1`` beside the register file, to 0.81 and 0.72 ns. The read terms are now built beside
  the register file and cross on one buffer.

The last round on s5A passed sign-off's slack and electrical checks with +0.155 ns of setup,
and on the 1.2 base itself +0.177 ns. The router first cured two antenna faults of the change
with a diode, a new cell, which the change's own check caught; its cure is now held to metal
bridges.

Not done: the router also reroutes neighbouring nets where it takes their tracks (152 nets in
all for 35 touched in the first trial); the change does not hold their wires in place.
