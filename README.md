# Asmara-TDC

Asmara-TDC is a time-to-digital histogrammer for time-of-flight mass spectrometry. One start and
ten stop interpolator channels deliver 128-tap thermometer snapshots from the west edge. Every stop
is encoded, corrected for bin width by a lookup table, turned into a flight time relative to the
sweep's start and counted into a 2,048-bin spectrum that sums thousands of sweeps. Four interleaved
banks accumulate in one set of SRAMs while the other set streams out on the east readout port and
is cleared. The block is configured over APB and is closed as one flat level on sky130hd with a
restricted cell list at 100 MHz (ss, 1.60 V, 100 C), with 14 SRAM macros.

Release 1.4 adds a 125 MHz grade on the same layout and netlist, for instruments with a 12.5 MHz
reference: sign-off times `tdc_clk` at 10 ns (`func`) and at 8 ns (`func125`) with the same port
budgets in nanoseconds. Synthesis and every repair of the layout now aim at 8 ns. The readout's
output and a skid register stand in a port group that `rd_ready` alone steers, `OFFSET` and
`SHIFT` are held per window (a write while a window is open applies from the next one), and
stop 0's code-density source is taken after the encoders.

![Placed and routed layout of release 1.4](runs/asmara_tdc_final.png)

## Targets and results

The figures come from `make signoff` on a clean checkout of commit `5fdd4fe` (run record
"Release 1.4"), which rebuilt the design from the RTL to GDS and signed it off in `func`,
`func125` and `shift`. Figures from sign-off are its own; clock insertion, skew, clock pin slew
and hold buffers come from the project's checks on the same layout. Timing and power through the
SRAMs rest on their typical view with a 10% derate, so those figures are estimates.

| Target | Specification | Release 1.4 | Release 1.3 | Run |
|---|---|---|---|---|
| Clock, 100 MHz grade | 10 ns at ss, 1.60 V, 100 C with 5% OCV | setup +2.238 ns | +0.666 ns | sign-off slack, `func` |
| Clock, 125 MHz grade | 8 ns at ss with 5% OCV and 0.3 ns uncertainty | setup +0.238 ns | -1.334 ns (timed at 8 ns) | sign-off slack, `func125` |
| Hold, slow and fast corners | no violation | +0.101 ns (ss), +0.015 ns (ff) | +0.347 ns, +0.057 ns | sign-off slack, every mode |
| Port budgets | interpolators 3.5 ns, trigger 4 ns, APB 8 ns, readout 5 ns, in both grades | met | met | sign-off sdc, slack |
| Clock insertion delay | at most 4.0 ns to every flop and SRAM clock pin, 3.8 ns at ss | 3.092 to 3.541 ns (ss) | 2.750 to 3.238 ns | `make clock-latency` |
| Clock skew | within 0.6 ns | 0.449 ns (ss), 0.222 ns (ff); sign-off's own 0.476 ns | 0.488 ns | `make clock-latency`, sign-off clocks |
| Clock pin slew | at most 140 ps at tt (sign-off: 150 ps) | 134.8 ps; sign-off's own 127.4 ps | 149.1 ps | `make clock-latency`, sign-off clocks |
| Power on the workload | at most 165.0 mW at 100 MHz | 151.2 mW; 180.0 mW at 125 MHz | 150.7 mW | sign-off power, goals; `make signoff-power125` |
| Banned cells | none in the final netlist | none | none | banned-cell report |
| Hold buffers | under 2% of cell area | 1.03% | 1.53% | `make hold-buffers` |
| Static IR drop | under 2% per rail | 0.04% | 0.03% | sign-off ir |
| Scan chains | 16, balanced within 5% | 16 of 813 to 814 flops | 16 of 795 to 796 | `make scan-sim` |
| Spare cells | every register within 150 um of a cluster, 1% to 3% of the synthesized area | 75 clusters, 146.8 um at most, 2.74% | 77, 147.8 um, 2.79% | `make check-spares` |
| Throughput | four hits per cycle sustained | 4.00 | 4.00 | bench `test=workload` |
| Latency | within 16 cycles, uncontended | 14 cycles to the SRAM write (140 ns at 100 MHz, 112 ns at 125 MHz) | 14 cycles | bench |
| Size | about 80,000 instances, `N_STOP` 4 to 10 | `N_STOP` = 10: 38,920 synthesized cells, 60,673 placed cells | 39,895 and 64,555 | sign-off size |
| Outline | about 1.3:1, west side long, die at most 5.30 mm2 | 2,226.74 x 2,890.48 um (1.30), 6.436 mm2: open | the same: open | sign-off goals |
| Utilization | 56% +-2 at the start | 24.6% at the floorplan: open; 35.8% after placement | 24.7% and 35.7% | `make check-floorplan` |
| Routing | signals on met1 to met4, no overflow | met1 to met4, no overflow, no router violation | the same | flow, sign-off routing |
| DRC, LVS, antennas | clean | clean | clean | sign-off drc, lvs, antenna |
| Equivalence | the layout equals its RTL | proved; the register file's gates proved against release 1.2's | proved | sign-off equiv, rtl; `make gating-proof` |
| Coverage and mutants | 90% of lines and branches | 100% and 99.3% (99.6% and 99.0% by the locked bench alone); mutants 29 of 30 and 20 of 20 | 100% and 99.3%; 29 of 30, 20 of 20 | sign-off coverage, mutants |

## Status

Release 1.4 is not signed off: the die-area goal stays open, so the sign-off command gives SIGNOFF
OPEN, and its release run, which allows nothing open, fails on that goal alone (run record
"Release 1.4"). Every other sign-off check passed in all three modes, the 125 MHz grade's setup
and the power goal among them, and so did the project's own checks, apart from the utilization
at the floorplan, which the pending list names.

The floorplan puts the macros in four bank rows with a central band between rows 1 and 2, each
row holding a channel pair's table at its west end and the bank's two SRAMs. Release 1.3 stays
buildable from its release commit: `git checkout 9b4f1c4 && make signoff` rebuilds it and signs
it off at 100 MHz. Release 1.2, a metal-only change on a frozen base, likewise builds from
`9ab64d7` (run record "Release 1.2").

Open or short of the plan:

* The die is 6.436 mm2 against the goal of 5.30 mm2, and the synthesized cells fill 24.6% of the
  free core at the floorplan against 56% +-2. Both stand in `signoff/pending` with their figures.
  A bank row sets the width: two bank SRAMs, a table, the west band and 240 um of gaps that carry
  the wires across the row. With 30 um halos no packing of the fourteen macros fits 5.34 mm2 or
  less at 1.3:1, and three other arrangements, with slices beside each macro and with the bank
  SRAMs upright in columns, overflowed or missed timing at global route at 5.60 to 6.15 mm2 (run
  records "Floorplan arrangements for the 56% outline" and "Cut counts").
* The 125 MHz grade closes with 0.238 ns, on the encoders' second stage, which keeps its logic.
* Hold at the fast corner has 15 ps of margin on the interpolator inputs, which the integration
  notes turn into a limit on the interpolators' clocks. Raising it in the ECO took the hold
  buffers over 2% of the cell area.
* The power at 125 MHz comes from sign-off's power check run on the workload at 8 ns. The locked
  bench runs `pclk` at half the `tdc_clk` rate, so the check fails its `pclk` period item and
  counts the `pclk` half's 0.6 mW about 0.1 mW high (run record "Release 1.4").
* One mutant survives (an encoder valid register without reset, which the clock running through
  every reset clears anyway), and one that removes the reset term of a register-file gate whose
  register resets to 0 is seen by no test. A mutant that makes the flight stage take the live
  window shift is seen only by the unit test, and no bench can place an APB write on one exact
  edge around a window's start (verification document).
* Density rules and the inside of the SRAM macros are not checked.

The hand-off views come from `make views` on the same checkout, after `make signoff`: GDS with the
SRAMs merged, LEF, the netlist, SPEF and Liberty at the slow, typical and fast corners from
sign-off's extraction, each mode's SDC (`func`, `func125` and `shift`) with its port delays
written out, the don't-use list and the banned-cell report, all under `build/views`. The
integration notes in `doc/` are what the chip team reads first.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks (with the extra
bench in `tests/power/`), the proof of the register file's clock gates and its bad case, the flow
at full size, the floorplan, scan and spare checks, the banned-cell report, the slack gate against
`signoff/pending`, the equivalence proof of the flow's last netlist against the RTL, an early
sign-off run on the flow's DEF, and the bad cases of the project's layout checks (floorplan,
spares, slack gate, banned cells, the abstract's read-back and the cut counts).

`make signoff` rebuilds the design from the RTL to GDS and runs the whole sign-off and the
project's own checks (scan shift simulation, four-state simulation, clock insertion delay and
skew, hold-buffer area, floorplan, scan and spare targets, banned cells, the gating proof). The
design is one flat level, so flat timing across a hierarchy does not apply. `make
signoff-power125` runs sign-off's power check in `func125` on the workload at 8 ns, for the
125 MHz grade's power.

The project needs the `signoff` command, which judges what the flow builds, and the synthesis,
layout, simulation and equivalence tools named in the tool notes in `tools/`, with OpenROAD, Yosys
and SBY, Verilator, KLayout, Magic and Netgen and the sky130A kit under `$PDK_ROOT`. `make views`
writes the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC) under
`build/views`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `asmara_tdc` |
| `model/` | Reference model |
| `tb/` | Top-level testbench and the SRAM macro models |
| `tests/` | Extra bench of the clock-gated registers, window writes, readout stalls and short windows, the gating proof, unit testbenches, sized builds of the bench, and bad inputs for the project's checks |
| `constraints/` | SDC for the functional modes (the period as a variable for the 125 MHz grade) and scan shift |
| `flow/` | Floorplan, power grid, scan, spare cells, placement, clock tree, routing, finishing and ECO scripts |
| `scripts/` | Cell list, banned-cell report, floorplan and spare checks, power report and the project's own sign-off scripts |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review, verification plan and integration notes |
| `runs/` | Run table, run records and the layout pictures |
| `tools/` | Tool versions, the synthesis script and the make include that names the tools |
