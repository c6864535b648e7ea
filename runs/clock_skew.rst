Clock skew at its cause
=======================

Release 1.5 signed the block off with 0.583 ns of skew at ss by the project's clock check, against
0.449 ns in release 1.4, and sign-off's own ``clock_skew_ns`` read 0.621 ns. The latest pins were
bank 3's registers. This record follows the cause through seven trials of the tree step at both
levels, each judged at global route and then on the routed layout, and ends with the settings that
release 1.6 builds with.

Cause
-----

The branch to bank 3 was one 1.7 mm wire from a ``clkinv_16`` at the centre to the first pad at the
row. Timed on release 1.5's own databases, the routed branch reached its tap 0.058 ns later than the
tree step's estimate on global routes, where the branches of 1.1 mm to banks 0 and 2 came within
0.025 ns. The wire itself was as short as it could be (1,726 um for a 1,700 um distance, 1,383 um
on met4), so no detour or layer caused it. The extracted wire carried more capacitance than the
estimate, which slowed its driver by 0.024 ns and the first pad by 0.018 ns through the slower
edge. Below the tap the bank 3 tree followed its estimate within 0.01 ns.

The balancing then made bank 3 the latest branch. Pads of about 0.2 ns each overshot the aim, and
the sizes of the last cells could not bring bank 3 back, so it ended 0.07 ns past the aim while the
west band and the central band ended up to 0.12 ns short of it. Sign-off's extraction loads long
wires more again, so there the spare registers on bank 3's leaf along the south edge were the
latest pins.

The trials found three more causes, each of which moved a branch away from its estimate:

* The tree builder used ``clkbuf_1`` and ``clkbuf_2`` at the leaves, often in chains that pad
  early sinks. A weak cell turns the few fF that routing adds to a leaf net into tens of ps: in the
  south table a ``clkbuf_2`` leaf with 21 fF estimated and 26 fF routed gave 0.031 ns, and the
  table branches' latest pins came out 0.07 to 0.08 ns late.
* Each bank row's four SRAM port gates hung on one ``clkinv_16`` with 1.8 mm of wire and no tree
  below it. Its 0.32 ns edge at the gates came out 0.03 ns slower, and the gates' own delay 0.03 ns
  later, in the derivative 0.05 to 0.10 ns on every bank's SRAM branch.
* The tree step timed the clock at the flow's repair period of 8 ns. The router's timer read bank 0
  of the derivative 0.05 ns earlier in that session than in a session at 10 ns, although a clock's
  latency should not depend on the period, and the routed arrival came out near the 10 ns figure.
  Trial 4 changed the period and the lead together, so its figures do not separate the two
  effects.

Fixes
-----

All are in ``flow/cts.tcl`` and its settings, and serve both levels.

* No branch wire is longer than 1.2 mm (``branch_spacing``). Bank 3's branch now has four
  inverters, and its tap came within 0.04 ns of the estimate.
* A second round of balancing sizes every branch's last cells against the latest branch that the
  first round left, by sizes alone, since pads added there overshot by up to 0.11 ns.
* The west band leads the mean of the other branches by ``west_lead``, instead of the aim that
  they end below.
* The tree builder takes clock cells of drive 4 and up in the block. The derivative keeps every
  drive (its own settings file), since with drive 4 its hold buffers rose over release 1.5's share.
* Each SRAM macro's two port gates get a branch cell of their own.
* The tree is balanced and estimated at the functional period of 10 ns, and repaired at 8 ns.
* The tree step writes each branch's mean and latest late arrival to ``4_cts.branches``, and the
  branch check (``make clock-branches``) holds the signed-off layout to within 0.05 ns of it. The
  check fails on every branch, as it must, when the estimates are moved 0.1 ns early
  (``make clock-branches-case``). A miss that ``signoff/pending`` lists as ``clock_branches`` is
  shown as open.

Trials
------

Figures are the flow's own: skew at ss with the 5% derate, hold buffers as a share of the cell area
at the tree step, and the branch check on the routed layout against the tree step's estimate
(``6_final`` in the trials; the build of release 1.6 is judged on the ECO's layout, whose only
clock change, a ``pclk`` driver of the block, leaves every ``tdc_clk`` branch's gap as on its
``6_final``). Each trial
adds its change to the one before unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Trial
     - Block: skew at global route, routed; hold buffers; branches over 0.05 ns
     - Derivative: the same
   * - Release 1.5
     - 0.484, 0.583 ns (ECO); 1.48%; bank 3 about 0.09 ns late
     - 0.329, 0.400 ns (ECO); 1.19%
   * - 1: wires up to 1.2 mm, second round with pads
     - 0.450, 0.503 ns; 0.98%; 4 of 18 (tables +0.073 and +0.080, two SRAM branches)
     - 0.405, 0.463 ns; 0.98%; 6 of 17; the second round's pads raised the latest branch 0.11 ns
   * - 2: second round by sizes alone, drive 4 and up
     - 0.368, 0.342 ns; 1.60%; 1 of 18 (an SRAM branch, +0.060)
     - 0.352, 0.381 ns; 1.37%; 4 of 17, every one an SRAM branch
   * - 3: SRAM branch per macro, lead 0.15 ns
     - 0.476 ns; 1.15%; one gcell edge a track short, stopped before routing
     - 0.420, 0.438 ns; 1.10%; 5 of 23 (bank 0 +0.097, the 8 ns estimate)
   * - 4: balanced at 10 ns, lead 0.12 ns
     - 0.288, 0.333 ns; 2.02%; 15 of 25, most +0.04 to +0.07
     - 0.434, 0.474 ns; 1.34%; 5 of 23
   * - 5: lead taken from the other branches' mean, 0.10 ns
     - 0.326, 0.348 ns; 1.70%
     - 0.446, 0.492 ns; 1.37%
   * - 6: as 5 with every drive
     - 0.444, 0.446 ns; 2.42%; insertion up to 4.07 ns, rejected
     - 0.381, 0.406 ns; 1.19%; 2 of 23 (bank 3 +0.054, an SRAM branch +0.051)
   * - 7: as 5 with drive 4 and a lead of 0.13 ns
     - 0.344, 0.387 ns; 1.25%; 6 of 25 (bank 0 and its SRAM branches up to +0.068)
     - 0.479, 0.536 ns; 1.32%

The hold buffers follow the west band's lead, because almost all of them pad the interpolator
inputs, whose minimum input delay of 0 counts from the mean clock arrival: 1,587 of trial 1's
1,762 buffers and 2,747 of trial 2's 2,906 stand in front of capture registers. Each lost
hundredth of a nanosecond of lead costs about 0.05% of the cell area.

Release 1.6 builds the block as trial 7 and the derivative as trial 6. On their ECO layouts the
project's check gives 0.387 and 0.407 ns of skew at ss, and sign-off's ``clock_skew_ns`` (run with
``--only clocks,slack,electrical``) reads 0.442 and 0.404 ns, against 0.621 ns for the block in
release 1.5. Hold at ff on the interpolator inputs is +0.0175 and +0.0470 ns on sign-off's
extraction (release 1.5: +0.0173 and +0.0446 ns), and the hold buffers take 1.25% and 1.19% of the
cell area (1.50% and 1.23%). The release's own figures are in the run record "Release 1.6".

The readout's port budgets
--------------------------

The new tree gave back part of release 1.5's gain on ``rd_ready``. In sign-off's ``func125`` at ss
the block's ``rd_ready`` keeps +0.436 ns to the readout's registers (release 1.5: +0.540 ns,
release 1.4: +0.375 ns), and its outputs gained, +1.178 ns at ``rd_data[12]`` against +1.077 ns.
The derivative's ``rd_ready`` keeps +1.397 ns at tt (release 1.5: +1.507 ns) and its outputs
+1.071 ns at ss (+0.976 ns). Both budgets count from the mean clock arrival, so they trade against
the readout registers' clock alone. Timed on the flow's own extraction at ss, the block's readout
registers are clocked 0.088 ns before the mean of all register clock pins, where release 1.5,
rebuilt from ``dd059ed`` on the same machine, had them 0.012 ns before it. The derivative's are
0.051 ns after the mean, against 0.097 ns. The readout registers lie in the central band, which
ends below the aim: its tap driver is the largest inverter, and the pads come in steps of about
0.23 ns. Three attempts followed, judged at global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 8
     - Pads in the second round for a branch more than 0.1 ns short of the aim
     - The central band took one pad and went from 0.13 ns short to 0.09 ns past the aim, and
       became the latest branch. Block skew 0.422 ns at global route (trial 7: 0.344 ns).
       Stopped.
   * - 9
     - Tap drivers sized for their edge before the aim is set
     - No tap driver was over its limit, so the tree was the same as trial 7. The central band's
       mean fell from 3.266 to 3.197 ns between the first estimate and the second without a
       change of its driver, as the other branches' pads moved the global routes.
   * - 10
     - The readout's port group as a branch of its own, sized against the mean of the others
       (0.1 ns after it in the derivative)
     - Block: its 36 registers reached 3.271 ns against a mean of 3.311 ns, as the weakest cells
       of drive 4 allow, with skew 0.345 ns and 2,307 hold buffers at global route (trial 7:
       2,232). Derivative: SRAM insertion rose to 3.473 ns and skew to 0.860 ns. Stopped.

Trial 10 would bring the block's readout clock 0.05 ns nearer the mean, short of release 1.5's
place, and broke the derivative's tree, so release 1.6 keeps trial 7 and trial 6, and the
``rd_ready`` figures above stay listed as short of release 1.5 (README, status).

What is left
------------

The branch check does not pass at either level. In the block, bank 0 and its two SRAM branches,
bank 1, the north table and its first SRAM branch come out 0.052 to 0.068 ns after their
estimates, and in the derivative bank 3 and bank 0's second SRAM branch 0.053 and 0.050 ns. Every trial shows most branches
0.01 to 0.05 ns later than estimated, which the estimate on global routes does not foresee, and no
trial put every branch within 0.05 ns. The check's figures on the signed-off layouts stand in
``signoff/pending``.
