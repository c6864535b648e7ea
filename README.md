# Asmara-TDC

Asmara-TDC is a time-to-digital histogrammer for time-of-flight mass spectrometry. One start and
several stop interpolator channels deliver 128-tap thermometer snapshots from the west edge. Every
stop is encoded, corrected for bin width by a lookup table, turned into a flight time relative to
the sweep's start and counted into a 2,048-bin spectrum that sums thousands of sweeps. Four
interleaved banks accumulate in one set of SRAMs while the other set streams out on the east
readout port and is cleared. The design is configured over APB and is closed on sky130hd with a
restricted cell list at 100 MHz (ss, 1.60 V, 100 C), and at 125 MHz on the same layout.

Two levels are built from the same RTL, constraints and flow, each as one flat level in an outline
of its own:

| Level | Stop channels | SRAM macros | Synthesized cells | Die (um) |
|---|---|---|---|---|
| `asmara_tdc`, the block | 10 | 14 | 38,920 | 2,226.74 x 2,890.48 |
| `asmara_tdc4`, the four-channel derivative | 4 | 11 | 19,805 | 2,028.48 x 2,632.08 |

Release 1.6 rebuilds the clock tree of both levels at the cause of release 1.5's late bank 3
branch: no branch wire is longer than 1.2 mm, each SRAM macro has a branch of its own, and the
branches are balanced in a second round by sizes. The block's skew at ss fell from 0.583 to
0.387 ns by the project's check and from 0.621 to 0.442 ns by sign-off's own `clock_skew_ns`, with
hold buffers down from 1.50% to 1.25% of the cell area. The bench clocks `pclk` at its own 20 ns,
new tests and formal proofs answer release 1.5's surviving mutants, and both levels keep their
RTL and synthesized netlists.

| `asmara_tdc` | `asmara_tdc4` |
|---|---|
| ![Routed layout of asmara_tdc](runs/asmara_tdc_final.png) | ![Routed layout of asmara_tdc4](runs/asmara_tdc4_final.png) |

## Targets and results

The figures come from `make signoff` on a clean checkout of commit `0859172` (run record
"Release 1.6"), which rebuilt both levels from the RTL to GDS and signed them off in `func`,
`func125` and `shift`. Figures from sign-off are its own; clock insertion, skew, clock pin slew,
hold buffers, scan and spares come from the project's checks on the same layouts. Timing and power
through the SRAMs rest on their typical view with a 10% derate, so those figures are estimates.

| Target | Specification | `asmara_tdc` | `asmara_tdc4` | Run |
|---|---|---|---|---|
| Clock, 100 MHz grade | 10 ns at ss, 1.60 V, 100 C with 5% OCV | setup +2.151 ns | +2.336 ns | sign-off slack, `func` |
| Clock, 125 MHz grade | 8 ns at ss with 5% OCV and 0.3 ns uncertainty | setup +0.321 ns | +0.336 ns | sign-off slack, `func125` |
| Hold, slow and fast corners | no violation | +0.179 ns (ss), +0.017 ns (ff) | +0.260 ns, +0.045 ns | sign-off slack, every mode |
| Port budgets | interpolators 3.5 ns, trigger 4 ns, APB 8 ns, readout 5 ns, in both grades | met | met | sign-off sdc, slack |
| Clock insertion delay | at most 4.0 ns to every flop and SRAM clock pin, 3.8 ns at ss | 3.237 to 3.623 ns (ss) | 2.687 to 3.094 ns | `make clock-latency` |
| Clock skew | within 0.6 ns; the project holds ss to 0.50 ns | 0.387 ns (ss), 0.204 ns (ff); sign-off's own 0.442 ns | 0.407 ns, 0.151 ns; 0.404 ns | `make clock-latency`, sign-off clocks |
| Clock branches | each branch's latest arrival within 0.05 ns of the tree step's estimate | 6 of 25 branches 0.052 to 0.068 ns late: open | 2 of 23, 0.050 and 0.053 ns: open | `make clock-branches` |
| Clock pin slew | at most 140 ps at tt (sign-off: 150 ps) | 130.3 ps; sign-off's own 124.4 ps | 128.5 ps; 124.7 ps | `make clock-latency`, sign-off clocks |
| Power on the workload | at most 165.0 mW at 100 MHz (block); derivative as measured | 151.5 mW; 180.0 mW at 125 MHz | 103.1 mW; 121.2 mW | sign-off power; `make signoff-power125` |
| Banned cells | none in the final netlist | none | none | banned-cell report |
| Hold buffers | under 2% of cell area | 1.25% | 1.19% | `make hold-buffers` |
| Static IR drop | under 2% per rail | 0.03% | 0.03% | sign-off ir |
| Scan chains | 16, balanced within 5% | 16 of 813 to 814 flops | 16 of 408 to 410 flops | `make scan-sim` |
| Spare cells | every register within 150 um of a cluster, 1% to 3% of the synthesized area | 68 clusters, 148.3 um, 2.48% | 57, 144.2 um, 2.85% | `make check-spares` |
| Throughput | four hits per cycle sustained | 4.00 | 4.00; 3.99 with uniform codes | bench `test=workload` |
| Latency | within 16 cycles, uncontended | 14 cycles | 14 cycles | bench |
| Size | block about 80,000 instances, derivative about 48,000; corrected by the specification | 38,920 synthesized cells, 61,638 placed | 19,805 and 29,170 | sign-off size |
| Outline | about 1.3:1, west side long; block die at most 5.30 mm2 | 6.436 mm2: open | 5.339 mm2 (1.30) | sign-off goals, size |
| Utilization | 56% +-2 at the start | 24.6% at the floorplan: open | 15.8%: open | `make check-floorplan` |
| Routing | signals on met1 to met4, no overflow | met1 to met4, no overflow, no router violation | the same | flow, sign-off routing |
| DRC, LVS, antennas | clean | clean | clean | sign-off drc, lvs, antenna |
| Equivalence | the layout equals its RTL | proved | proved | sign-off equiv, rtl |
| Coverage and mutants | 90% of lines and branches | 100% and 99.3%; mutants 29 of 30, 20 of 20 | 100% and 99.3%; mutants 28 of 30, 18 of 20 | sign-off coverage, mutants |
| Bench time | twelve runs under 40 s | 40.4 and 45.1 s: over | 17.7 s | sign-off bench, `make signoff` and release run |

## Status

`asmara_tdc4` is signed off: sign-off gives SIGNOFF PASS in all three modes, its release run
passes too, and every project check passes apart from the utilization at the floorplan and the
clock branches against their estimates, which the pending list names.

`asmara_tdc` is not signed off: the die-area goal stays open, so the sign-off command gives
SIGNOFF OPEN, and its release run, which allows nothing open, fails on that goal alone. Every
other sign-off check passed in all three modes, and so did the project's own checks, apart from
the utilization at the floorplan and the clock branches.

Open or short of the plan:

* The block's die is 6.436 mm2 against the goal of 5.30 mm2, and its synthesized cells fill 24.6%
  of the free core at the floorplan against 56% +-2. A bank row sets the width, and no packing of
  the fourteen macros with 30 um halos fits 5.34 mm2 or less at 1.3:1 (run records "Floorplan
  arrangements for the 56% outline" and "Cut counts").
* The derivative's cells fill 15.8% of its free core. Its eleven macros with halos cover
  3.57 mm2, where 56% would give a core of about 4.0 mm2, so the arrangement's height sets its
  outline; of seven arrangements judged, the smallest that routed is kept (run record "Floorplan
  of the four-channel derivative"). Both utilization figures stand in `signoff/pending`.
* Six of the block's 25 clock branches and two of the derivative's 23 come out 0.050 to 0.068 ns
  later than the tree step estimated on global routes, over the 0.05 ns that the project aims at.
  Ten trials are recorded in the run record "Clock skew at its cause", and the misses stand in
  `signoff/pending`.
* The new tree clocks the block's readout registers 0.088 ns before the mean arrival, where
  release 1.5 had them 0.012 ns before it, so `rd_ready` keeps +0.436 ns at 125 MHz against
  release 1.5's +0.540 ns (release 1.4: +0.375 ns), while the readout outputs gained, +1.178 ns
  against +1.077 ns. The derivative's `rd_ready` keeps +1.397 ns at tt against +1.507 ns. Three
  attempts to place the readout's clock again failed (same run record).
* Hold at the fast corner has 17 ps of margin on the block's interpolator inputs and 47 ps on the
  derivative's, which the integration notes turn into a limit on the interpolators' clocks.
* The block's bench took 40.4 s in sign-off's bench check in `make signoff` and 45.1 s in the
  release run, over the 40 s that a bench is allowed. Release 1.5's bench took 33.9 to 37.3 s on
  the same machine, and the tests that this release added cost about 5 s.
* Mutants: at the release run the locked bench leaves the block's encoder valid flag, which a
  proof shows no reset waveform can expose, and the refusal counter's saturation, whose test
  floods a bank for 73,277 edges and runs only with `+saturation`, outside the 40 s. In the
  derivative the request synchronizer, the start join and the correction table survive, each
  shown by a proof to be invisible within the interface, and bank 3's write data bit 23, which
  needs 2^23 counts in one bin. Each is listed with its reason in the verification document.
* Density rules and the inside of the SRAM macros are not checked, nor is the timing of a scan
  capture cycle across the two clocks. A capture pulse on both clocks at once misses hold on the
  bridge's crossings into `tdc_clk` (run record "Scan capture across the two clocks"), so the
  integration notes require one clock per capture pulse.

`make ci` runs the two levels and the proofs side by side since commit `4e78e9b`, and took 26
minutes on a clean checkout of it with an empty `HOME`, within the 30 minutes that CI aims at
(59 minutes for the levels one after the other at `0859172`, beside the release's `make
signoff`). Its flow rebuilt both levels' ECO layouts byte for byte as the release has them.

Release 1.5 stays buildable from its release commit: `git checkout dd059ed && make signoff`
rebuilds both levels as they were released and signs them off; its flow was rebuilt to the ECO's
GDS at both levels on this machine for release 1.6's comparison. Releases 1.4 (`5fdd4fe`), 1.3
(`9b4f1c4`) and 1.2 (`9ab64d7`) build the same way.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

For each level it runs the sign-off command's lock, design, bench, coverage and mutant checks,
the flow at full size with the floorplan, scan and spare checks, the banned-cell report, the slack
gate against `signoff/pending`, the equivalence proof of the flow's last netlist against the RTL
and an early sign-off run on the flow's DEF. Beside the two levels it runs the proof of the
register file's clock gates and the seven mutant proofs at both stop counts, with the bad case of
each proof, and the bad cases of the project's other checks run with the block. Each of the three
jobs writes its log in `build/ci`, and the logs are printed when all have ended.

`make signoff` rebuilds both levels from the RTL to GDS and runs, for each, the whole sign-off and
the project's own checks (scan shift simulation, four-state simulation, clock insertion delay,
skew and clock pin slew, each clock branch against the tree step's estimate, hold-buffer area,
floorplan, scan and spare targets, banned cells, the gating and mutant proofs and the slack
gate). Each level is one flat level, so flat timing across a hierarchy does not apply. `make signoff-power125` runs sign-off's power check in `func125` on the workload
at 8 ns for each level, and `make views` writes each level's hand-off set (GDS, LEF, Liberty for
each corner, netlist, SPEF, SDC by mode) under `build/views` and `build/asmara_tdc4/views`, which
`make handoff-sta` times in every mode. `LEVEL=asmara_tdc4` (or `asmara_tdc`) on the command line
limits any of these to one level; the flow's stages (`make LEVEL=asmara_tdc4 eco-gds`) take it too.

The project needs the `signoff` command, which judges what the flow builds, and the synthesis,
layout, simulation and equivalence tools named in the tool notes in `tools/`, with OpenROAD, Yosys
and SBY, Verilator, KLayout, Magic and Netgen and the sky130A kit under `$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, tops `asmara_tdc` and `asmara_tdc4` |
| `model/` | Reference model |
| `tb/` | Top-level testbench and the SRAM macro models |
| `tests/` | The derivative's bench, the extra bench, the gating proof and the mutant proofs, unit testbenches, sized builds of the bench, and bad inputs for the project's checks |
| `designs/` | The derivative's design description |
| `constraints/` | SDC for the functional modes (the period as a variable for the 125 MHz grade) and scan shift |
| `flow/` | Floorplan, power grid, scan, spare cells, placement, clock tree, routing, finishing and ECO scripts, with the derivative's settings |
| `scripts/` | Cell list, banned-cell report, floorplan and spare checks, power report and the project's own sign-off scripts |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, design review, verification plan and integration notes |
| `runs/` | Run table, run records, the sign-off record and the layout pictures |
| `tools/` | Tool versions, the synthesis script and the make includes that name the tools |
