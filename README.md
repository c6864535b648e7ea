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

Figures are from the first whole sign-off run (commit `4a70aa4`, record in
`runs/first_signoff.rst`) unless a row names another run. Timing rests on the SRAMs' typical view
with a 10% derate, so figures through the macros are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 100 MHz at ss, 1.60 V, 100 C | met: setup slack +0.799 ns | sign-off, both modes |
| Hold, slow and fast corners | no violation | +0.251 ns (ss), +0.023 ns (ff) | sign-off |
| Input budgets | interpolators 3.5 ns, trigger 4 ns, APB 8 ns | met | sign-off sdc and slack |
| Output budget | readout 5 ns | met | sign-off sdc and slack |
| Clock insertion delay | at most 4.0 ns to every flop and SRAM clock pin | 3.655 ns | `make clock-latency` |
| Clock skew | within 0.6 ns | 0.471 ns (ss) | `make clock-latency` |
| Banned cells | none in the final netlist | none | banned-cell report |
| Hold buffers | under 2% of cell area | 1.17% | `make hold-buffers` |
| Static IR drop | under 2% per rail | 0.04% | sign-off ir |
| Scan chains | 16, balanced within 5% | 16 of 795 to 797 flops (0.3%) | `make check-floorplan`, `make scan-sim` |
| Throughput | four hits per cycle sustained | 4.00 | bench `test=workload` |
| Latency | 16 cycles, uncontended | 14 by construction, header within 19 cycles of a switch | bench |
| Size | about 80,000 instances, `N_STOP` 4 to 10 | `N_STOP` = 10: 40,047 synthesized cells, 64,638 placed cells and 36,440 taps | sign-off size, `runs/first_synthesis.rst` |
| Utilization | 56% at the start | 21% at the floorplan, 26% after placement: the macro arrangement sets the outline | `runs/first_placement.rst` |
| Outline | about 1.3:1, west side long | 2,357.84 x 3,061.84 um (1.30) | sign-off placement |
| DRC and LVS | clean | clean | sign-off drc, lvs |

## Status

The RTL is frozen at commit `ccda2cd` (`N_STOP` = 10), with a die of 2,357.84 x 3,061.84 um, a
core of 2,337.72 x 3,040.96 um and 25.6% utilization by the plan's definition after placement.

Open at this commit:

* Sign-off gave SIGNOFF FAIL on its first whole run: the structure check needed the lockup latches
  and unread APB inputs listed (done since), two nets were 12 and 16 ps over the 0.5 ns slew limit
  at the slow corner, and the figures were not yet recorded.
* Utilization stays well below the 56% target, because the logic is about half of what the plan
  assumed and the fourteen macros set the outline.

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
