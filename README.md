# Asmara-TDC

Asmara-TDC is a time-to-digital histogrammer for time-of-flight mass spectrometry. One start and
ten stop interpolator channels deliver 128-tap thermometer snapshots from the west edge. Every stop
is encoded, corrected for bin width by a lookup table, turned into a flight time relative to the
sweep's start and counted into a 2,048-bin spectrum that sums thousands of sweeps. Four interleaved
banks accumulate in one set of SRAMs while the other set streams out on the east readout port and
is cleared. The block is configured over APB and is closed as one flat level on sky130hd with a
restricted cell list at 100 MHz (ss, 1.60 V, 100 C), with 14 SRAM macros.

![Placed and routed layout](runs/asmara_tdc_final.png)

## Targets and results

The design is signed off: `make signoff` on a clean checkout of commit `6be2a9e` rebuilt the
design to GDS, ECO included, and gave SIGNOFF PASS (30 checks) with every one of the project's own
checks passing. The figures below are from that run and equal those of the first passing run on
commit `50e4cd1` (record in `runs/signoff_pass.rst`, figures in `runs/signoff.csv`). Timing and power through the SRAMs rest on their typical view
with a 10% derate, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 100 MHz at ss, 1.60 V, 100 C with 5% OCV | setup slack +0.799 ns | sign-off slack, both modes |
| Hold, slow and fast corners | no violation | +0.251 ns (ss), +0.023 ns (ff) | sign-off slack |
| Port budgets | interpolators 3.5 ns, trigger 4 ns, APB 8 ns, readout 5 ns | met | sign-off sdc, slack |
| Clock insertion delay | at most 4.0 ns to every flop and SRAM clock pin | 3.655 ns | `make clock-latency` |
| Clock skew | within 0.6 ns | 0.471 ns (ss), 0.159 ns (ff) | `make clock-latency` |
| Banned cells | none in the final netlist | none | banned-cell report |
| Hold buffers | under 2% of cell area | 1.17% | `make hold-buffers` |
| Static IR drop | under 2% per rail | 0.04% | sign-off ir |
| Scan chains | 16, balanced within 5% | 16 of 795 to 797 flops | `make scan-sim`, `make check-floorplan` |
| Throughput | four hits per cycle sustained | 4.00 | bench `test=workload` |
| Latency | within 16 cycles, uncontended | 14 cycles to the SRAM write; header within 19 cycles of a switch | bench |
| Size | about 80,000 instances, `N_STOP` 4 to 10 | `N_STOP` = 10: 40,047 synthesized cells, 64,641 placed cells and 36,440 taps | `runs/first_synthesis.rst` |
| Outline | about 1.3:1, west side long | 2,357.84 x 3,061.84 um (1.30) | sign-off placement |
| Utilization | 56% at the start | 21% at the floorplan, 26% after placement | `runs/first_placement.rst` |
| DRC, LVS, antennas | clean | clean | sign-off drc, lvs, antenna |
| Coverage and mutants | 90% of lines and branches | 100% and 99.3%; mutants 29 of 30 and 20 of 20 | sign-off coverage, mutants |

## Status

The RTL is frozen at commit `ccda2cd` (`N_STOP` = 10), with a die of 2,357.84 x 3,061.84 um, a
core of 2,337.72 x 3,040.96 um and 25.6% utilization by the plan's definition after placement.

Closed: every sign-off check in both modes, and the project's scan shift simulation, four-state
simulation, clock insertion and skew, hold-buffer, floorplan and scan, and banned-cell checks.

Open or short of the plan:

* Utilization is 26% after placement against the 56% target. The fourteen macros and their channels
  set the outline, and the logic is about half of what the plan assumed.
* Hold at the fast corner has 23 ps of margin on the interpolator inputs.
* One mutant survives (an encoder valid register without reset, which the clock running through
  every reset clears anyway), as `doc/verification.rst` explains.
* The shift mode times the two clocks as asynchronous, so the lockup latches are held by
  construction and not by a hold check. Density rules and the inside of the SRAM macros are not
  checked.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks, the flow at full size, the floorplan
and scan check, the banned-cell report, the slack gate against `signoff/pending`, the equivalence
proof of the flow's last netlist against the RTL, and an early sign-off run on the flow's DEF.

`make signoff` rebuilds the design from the RTL to GDS and runs the whole sign-off and the
project's own checks (scan shift simulation, four-state simulation, clock insertion delay and skew,
hold-buffer area, floorplan and scan targets, banned cells). The design is one flat level, so flat
timing across a hierarchy does not apply.

The project needs the `signoff` command, which judges what the flow builds, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, with OpenROAD, Yosys,
Verilator, KLayout, Magic and Netgen and the sky130A kit under `$PDK_ROOT`. `make views` writes the
hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC) under `build/views`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `asmara_tdc` |
| `model/` | Reference model |
| `tb/` | Top-level testbench and the SRAM macro models |
| `tests/` | Unit testbenches, sized builds of the bench, and bad inputs for the project's checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing and finishing scripts |
| `scripts/` | Cell list, banned-cell report, floorplan check and the project's own sign-off scripts |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review and verification plan |
| `runs/` | Run table, run records and the layout picture |
| `tools/` | Tool versions, the synthesis script and the make include that names the tools |
