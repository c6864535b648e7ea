Runs
====

Each row is a run that decided something. Slack is at the slow corner (ss_100C_1v60) for setup and at
the fast corner (ff_n40C_1v95) for hold, in ns. Area is the standard-cell area without taps, fill and
macros. Figures up to global routing use the flow's own wire estimates, later ones extracted
parasitics. Each run's record is beside this table, under the title that the last column gives.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial synthesis, ``N_STOP = 8``
     - ``9143e06``
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 388,498
     - First synthesis and the stop-channel count
   * - Synthesis, ``N_STOP = 10``
     - ``41443a4``
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 466,337
     - First synthesis and the stop-channel count
   * - First placement
     - ``e03b40b``
     - placement
     - +1.140
     - 0
     - +0.047
     -
     -
     - 670,350
     - First placement at full size
   * - First routed layout
     - ``4a70aa4``
     - GDS
     - +0.825
     - 0
     - +0.038
     - 0
     - 0
     - 730,835
     - First routed layout and whole sign-off
   * - First whole sign-off
     - ``4a70aa4``
     - sign-off, SIGNOFF FAIL
     - +0.799
     - 0
     - +0.023
     - 0
     - 0
     - 730,835
     - First routed layout and whole sign-off
   * - Slew ECO
     - ``50e4cd1``
     - GDS after ECO
     - +0.825
     - 0
     - +0.038
     - 0
     - 0
     - 730,858
     - Slew ECO on the routed layout
   * - Second whole sign-off
     - ``50e4cd1``
     - sign-off, SIGNOFF PASS
     - +0.799
     - 0
     - +0.023
     - 0
     - 0
     - 730,858
     - Passing sign-off
   * - Clean ``make signoff``
     - ``6be2a9e``
     - sign-off, SIGNOFF PASS
     - +0.799
     - 0
     - +0.023
     - 0
     - 0
     - 730,858
     - Passing sign-off
   * - Rows floorplan A1, 60 um gaps
     - before ``2d11393``
     - final global route
     - +0.782 (placement)
     -
     -
     - 917 nets on 837 tracks
     -
     - 732,979
     - Floorplan arrangements for the 56% outline
   * - Rows floorplan A3, 30 um gaps
     - before ``2d11393``
     - global route of the tree step
     - +0.257 (placement)
     -
     -
     - 1,766 nets on 1,172 tracks
     -
     - 743,965
     - Floorplan arrangements for the 56% outline
   * - Rows floorplan B, 120 um between the sets (c2)
     - before ``2d11393``
     - global route
     - -2.580
     - -73.745
     - +0.029
     - 90
     -
     - 767,540
     - Floorplan arrangements for the 56% outline
   * - Rows floorplan C (k1)
     - before ``2aeed5a``
     - global route
     - +0.597
     - 0
     - +0.045
     - 1
     -
     - 738,709
     - Floorplan arrangements for the 56% outline
   * - Rows floorplan C, routed (k3)
     - ``2aeed5a``
     - GDS after ECO
     - +0.639
     - 0
     - +0.049
     - 1
     - 0
     - 738,867
     - Sign-off of the rows floorplan
   * - Sign-off of the rows floorplan
     - ``2aeed5a``
     - sign-off, SIGNOFF FAIL (record)
     - +0.675
     - 0
     - +0.031
     - 1
     - 0
     - 738,865
     - Sign-off of the rows floorplan
   * - Recorded sign-off of the rows floorplan
     - ``159e879``
     - sign-off, SIGNOFF OPEN (die area)
     - +0.675
     - 0
     - +0.031
     - 1
     - 0
     - 738,867
     - Sign-off of the rows floorplan
   * - Clean ``make signoff``, rows floorplan
     - ``07dfc6d``
     - sign-off, SIGNOFF OPEN (die area)
     - +0.675
     - 0
     - +0.031
     - 1
     - 0
     - 738,867
     - Sign-off of the rows floorplan
   * - Release 1.0, clean ``make signoff``
     - ``1488bad``
     - sign-off, SIGNOFF OPEN (die area)
     - +0.675
     - 0
     - +0.031
     - 1
     - 0
     - 738,867
     - Release 1.0
   * - Release 1.0, ``signoff run --release``
     - ``1488bad``
     - sign-off, SIGNOFF FAIL (die area)
     - +0.675
     - 0
     - +0.031
     - 1
     - 0
     - 738,867
     - Release 1.0
   * - Arrangement D, first placement (d3)
     - ``9d09ebb``
     - tree step's global route, overflow
     - +0.571
     - 0
     - +0.046
     - failed
     - 
     - 699,089
     - Floorplan arrangements for the 56% outline
   * - Arrangement D, outer strips to the core edge (d5)
     - ``9d09ebb``
     - tree step's global route, overflow
     - +0.167
     - 0
     - +0.047
     - 10,876 edges
     - 
     - 731,744
     - Floorplan arrangements for the 56% outline; Cut counts
   * - Rows, met1 adjustment and central table lanes (r15)
     - ``4352244``
     - ECO
     - +0.343
     - 0
     - +0.073
     - 0
     - 0
     - 740,617
     - Floorplan arrangements for the 56% outline
   * - Rows, 90 um beside the tables (r17)
     - ``a3045d5``
     - ECO
     - +0.673
     - 0
     - +0.084
     - 0
     - 0
     - 750,220
     - Floorplan arrangements for the 56% outline
   * - Clean ``make signoff`` of r17
     - ``a3045d5``
     - sign-off, SIGNOFF FAIL (clock slew, die area)
     - +0.648
     - 0
     - +0.072
     - 0
     - 0
     - 750,220
     - Floorplan arrangements for the 56% outline
   * - Clean ``make signoff`` of r15, recorded
     - ``4352244``
     - sign-off, SIGNOFF OPEN (die area)
     - +0.443
     - 0
     - +0.063
     - 0
     - 0
     - 740,617
     - Release 1.1
   * - Release 1.1, clean ``make signoff``
     - ``783184d``
     - sign-off, SIGNOFF OPEN (die area)
     - +0.443
     - 0
     - +0.063
     - 0
     - 0
     - 740,617
     - Release 1.1
   * - Release 1.1, ``signoff run --release``
     - ``783184d``
     - sign-off, SIGNOFF FAIL (die area)
     - +0.443
     - 0
     - +0.063
     - 0
     - 0
     - 740,617
     - Release 1.1
   * - Arrangement E, D with the trial RTL change (e2)
     - ``9d09ebb`` with the change on a copy
     - tree step's global route, overflow
     - +0.362
     - 0
     - 
     - 2,297 edges
     - 
     - 
     - Floorplan arrangements for the 56% outline
   * - Arrangement F, upright bank columns, west band 120 um (F6a)
     - between ``74e3c50`` and ``ee0cfd1``
     - detailed route, then the ECO's slew repair
     - +0.173
     - 0
     - +0.029
     - none
     - 0
     - 
     - Floorplan arrangements for the 56% outline
   * - Arrangement F, south ports at the west band's end (F13)
     - ``ee0cfd1``
     - global route, overflow
     - +0.323
     - 0
     - 
     - 204 edges
     - 
     - 
     - Floorplan arrangements for the 56% outline
   * - Spares s1, plain registers, 87 clusters at 135 um
     - uncommitted, before ``a5f7447``
     - ECO, then the trial change
     - +0.420
     - 0
     - +0.048
     - none
     - 0
     - not kept
     - Spare cells and the metal-only change
   * - Spares s3a, pads from 0.1 ns short
     - uncommitted, before ``a5f7447``
     - ECO
     - +0.475
     - 0
     - +0.053
     - none
     - 0
     - not kept
     - Spare cells and the metal-only change
   * - Spares s4, scan registers, 77 clusters at 140 um
     - ``69a2205`` with 0.1 off met3
     - global route, overflow
     -
     -
     -
     - 1 edge
     -
     -
     - Spare cells and the metal-only change
   * - Spares s4A, 0.05 off met3
     - ``69a2205``
     - ECO, then the trial changes
     - +0.464
     - 0
     - +0.053
     - none
     - 0
     - not kept
     - Spare cells and the metal-only change
   * - Spares s5, two buffers a cluster
     - ``ced3114`` with 0.1 off met1
     - global route, overflow
     -
     -
     -
     - 1 edge
     -
     -
     - Spare cells and the metal-only change
   * - Spares s5A, 0.05 off met1 and met3
     - ``ced3114`` from the global route on, on s5's tree
     - ECO, then the trial changes
     - +0.425
     - 0
     - +0.044
     - none
     - 0
     - 753,899
     - Spare cells and the metal-only change
   * - Release 1.2 base, ``make signoff``
     - ``9ab64d7``
     - sign-off, SIGNOFF OPEN (die area)
     - +0.422
     - 0
     - +0.035
     - none
     - 0
     - 754,668
     - Release 1.2
   * - Release 1.2 change, ``make signoff``
     - ``9ab64d7``
     - sign-off, SIGNOFF OPEN (die area)
     - +0.177
     - 0
     - +0.035
     - none
     - 0
     - 754,668
     - Release 1.2
   * - Power p1, SRAM port gates, buffer trees below every gate, two central regions
     - trial on ``e8f52d0``
     - sign-off, electrical failed (13 clock pins at 0.51 ns)
     - +0.504
     - 0
     - +0.028
     - none
     - 0
     - 738,030
     - Power on the workload
   * - Power p2, and the register file's gates and two drivers at the centre
     - trial on ``e8f52d0``
     - ECO, sign-off timing
     - +0.044
     - 0
     - +0.035
     - none
     - 0
     - not kept
     - Power on the workload
   * - Power a, SRAM port gates, the tree as released but for its west branches
     - trial on ``579e3d5``
     - ECO, sign-off power and timing
     - +0.631
     - 0
     - +0.017
     - none
     - 0
     - not kept
     - Power on the workload
   * - Power b, and the register file's gates
     - trial on ``b91d40f``
     - sign-off, spare check failed (87 clusters, 3.16%)
     - +0.794
     - 0
     - +0.035
     - none
     - 0
     - 738,052
     - Power on the workload
   * - Power d, spare cover and tree as released, ECO slew rounds
     - ``e7b1da8``
     - sign-off, SIGNOFF OPEN (die area), recorded
     - +0.666
     - 0
     - +0.057
     - none
     - 0
     - 737,401
     - Power on the workload
   * - Release 1.3, ``make signoff``, first run
     - ``c89fd27``
     - sign-off, SIGNOFF OPEN (die area); views stopped on the reference-pin bound
     - +0.666
     - 0
     - +0.057
     - none
     - 0
     - 737,401
     - Release 1.3
   * - Release 1.3, ``make signoff``
     - ``9b4f1c4``
     - sign-off, SIGNOFF OPEN (die area); release run fails on the die area alone
     - +0.666
     - 0
     - +0.057
     - none
     - 0
     - 737,401
     - Release 1.3
   * - 125 MHz: release 1.3 timed at 8 ns
     - ``9b4f1c4``
     - sign-off's layout and parasitics, timed at 8 ns
     - -1.334
     - -348.9
     - +0.057
     - none
     - 0
     - 737,401
     - 125 MHz speed grade
   * - 125 MHz: synthesis and repair aimed at 8 ns
     - ``7ca16db``
     - sign-off timing group
     - +0.204
     - 0
     - +0.022
     - none
     - 0
     - 739,730
     - 125 MHz speed grade
   * - 125 MHz: west lead 0.1 ns
     - trial on ``7ca16db``
     - sign-off timing group, skew 0.387 ns
     - +0.041
     - 0
     - +0.014
     - none
     - 0
     - 739,299
     - 125 MHz speed grade
   * - 125 MHz: pad threshold 0.15 ns
     - trial on ``7ca16db``
     - detailed route, skew 0.453 ns
     - +0.033
     - 0
     - -0.051
     - none
     - 0
     - 734,961
     - 125 MHz speed grade
   * - 125 MHz: west lead 0.1 ns, hold margin 30 ps
     - trial on ``7ca16db``
     - detailed route, skew 0.373 ns
     - +0.054
     - 0
     - +0.019
     - none
     - 0
     - 738,516
     - 125 MHz speed grade
   * - 125 MHz: port group, window values, registered select
     - ``3443ef9``
     - sign-off timing group
     - +0.218
     - 0
     - +0.022
     - none
     - 0
     - not recorded
     - 125 MHz speed grade
   * - 125 MHz: start's code after the encoders
     - ``2e68108``
     - sign-off, SIGNOFF OPEN (die area)
     - +0.238
     - 0
     - +0.015
     - none
     - 0
     - 731,505
     - 125 MHz speed grade
   * - 125 MHz: ECO hold margin 50 ps
     - trial on ``2e68108``
     - ECO, hold buffers 2.94%
     - +0.172
     - 0
     - +0.088
     - none
     - 0
     - not kept
     - 125 MHz speed grade
   * - 125 MHz: ECO hold margin 20 ps
     - trial on ``2e68108``
     - ECO, hold buffers 2.48%
     - +0.174
     - 0
     - +0.088
     - none
     - 0
     - not kept
     - 125 MHz speed grade
   * - Release 1.4, ``make signoff``
     - ``5fdd4fe``
     - sign-off, SIGNOFF OPEN (die area); release run fails on the die area alone
     - +0.238
     - 0
     - +0.015
     - none
     - 0
     - 731,505
     - Release 1.4
   * - Block with the port group's region, ECO of release 1.4
     - ``0a510ad``
     - ECO; clock pins 147.2 ps at tt, hold -0.004 on the flow's extraction
     - +0.135
     - 0
     - -0.004
     - none
     - 0
     - 727,851
     - Release 1.5
   * - Block, ECO hold repair after routing (trial)
     - trial on ``0a510ad``
     - ECO, 2,323 hold buffers for 19 ends, 2.66%
     - +0.135
     - 0
     - +0.076
     - none
     - 0
     - not kept
     - Release 1.5
   * - Block, one hold buffer per short end
     - ``201d0e0``
     - ECO, 52 hold buffers
     - +0.135
     - 0
     - +0.010
     - none
     - 0
     - 728,058
     - Release 1.5
   * - Derivative, tree net over the slew limit
     - ``201d0e0``
     - sign-off, electrical fails on a clock net at 0.525 ns; stopped
     - passed
     - 0
     - passed
     - none
     - not run
     - not kept
     - Release 1.5
   * - Working tree, ``asmara_tdc``
     - ``9123e87``
     - sign-off, SIGNOFF OPEN (die area)
     - +0.228
     - 0
     - +0.017
     - none
     - 0
     - 728,058
     - Release 1.5
   * - Working tree, ``asmara_tdc4``
     - ``9123e87``
     - sign-off, SIGNOFF PASS
     - +0.532
     - 0
     - +0.040
     - none
     - 0
     - 385,846
     - Release 1.5
   * - Release 1.5, ``make signoff``
     - ``dd059ed``
     - sign-off; ``asmara_tdc`` SIGNOFF OPEN (die area), release run fails on it alone; ``asmara_tdc4`` SIGNOFF PASS, release run PASS
     - +0.228 and +0.532
     - 0
     - +0.017 and +0.040
     - none
     - 0
     - 728,058 and 385,846
     - Release 1.5
   * - Clock tree trials 1 to 7, both levels
     - working tree of ``16584d1``
     - routing; trial 7 (block) and trial 6 (derivative) to sign-off's clocks, slack and electrical checks
     - +0.321 and +0.336
     - 0
     - +0.017 and +0.045
     - none
     - 0
     - 728,584 and 385,117
     - Clock skew at its cause
   * - Clock tree trials 8 to 10, readout's clock
     - working tree of ``760585a``
     - global route; stopped
     -
     -
     -
     - none
     -
     -
     - Clock skew at its cause
   * - ``make signoff``, ``b69deff``
     - ``b69deff``
     - sign-off of the block, SIGNOFF FAIL on the record's ``excepted_endpoints``; stopped
     - +0.321
     - 0
     - +0.017
     - none
     - 0
     - 728,584
     - Release 1.6
   * - Release 1.6, ``make signoff``
     - ``0859172``
     - sign-off; ``asmara_tdc`` SIGNOFF OPEN (die area), release run fails on it alone; ``asmara_tdc4`` SIGNOFF PASS, release run PASS
     - +0.321 and +0.336
     - 0
     - +0.017 and +0.045
     - none
     - 0
     - 728,584 and 385,117
     - Release 1.6
