# Asmara-TDC

Asmara-TDC is a time-to-digital histogrammer for time-of-flight mass spectrometry. One start and
ten stop interpolator channels deliver 128-tap thermometer snapshots from the west edge. Every stop
is encoded, corrected for bin width by a lookup table, turned into a flight time relative to the
sweep's start and counted into a 2,048-bin spectrum that sums thousands of sweeps. Four interleaved
banks accumulate in one set of SRAMs while the other set streams out on the east readout port and
is cleared. The block is configured over APB and is closed as one flat level on sky130hd with a
restricted cell list at 100 MHz (ss, 1.60 V, 100 C), with 14 SRAM macros.

Release 1.2 adds an interrupt for ignored triggers (`IRQ_STATUS` and `IRQ_ENABLE` bit 5) and reads
version 2 in `ID`. It is made as a metal-only change on spare cells of a frozen base layout: the
base carries 77 spare-cell clusters, and the change rewires 20 of their cells in metal and vias,
with no base cell added, moved, resized or removed.

![Placed and routed layout of release 1.2](runs/asmara_tdc_final.png)

## Targets and results

The figures come from `make signoff` on a clean checkout of commit `9ab64d7` (run record
"Release 1.2"), which rebuilt the base from the RTL to GDS, signed it off, applied the change and
signed that off. Figures from sign-off are its own; clock insertion, skew and hold buffers come
from the project's checks on the same layouts. Timing and power through the SRAMs rest on their
typical view with a 10% derate, so those figures are estimates.

| Target | Specification | Base | Release 1.2 | Run |
|---|---|---|---|---|
| Clock, slow corner | 100 MHz at ss, 1.60 V, 100 C with 5% OCV | setup +0.422 ns | setup +0.177 ns | sign-off slack, both modes |
| Hold, slow and fast corners | no violation | +0.235 ns (ss), +0.035 ns (ff) | +0.235 ns (ss), +0.035 ns (ff) | sign-off slack |
| Port budgets | interpolators 3.5 ns, trigger 4 ns, APB 8 ns, readout 5 ns | met | met | sign-off sdc, slack |
| Clock insertion delay | at most 4.0 ns to every flop and SRAM clock pin | 3.966 ns | 3.966 ns | `make clock-latency` |
| Clock skew | within 0.6 ns | 0.499 ns (ss), 0.188 ns (ff); sign-off's own 0.491 ns | the same | `make clock-latency`, sign-off clocks |
| Banned cells | none in the final netlist | none | none | banned-cell report |
| Hold buffers | under 2% of cell area | 1.33% | 1.33% | `make hold-buffers` |
| Static IR drop | under 2% per rail | 0.04% | 0.04% | sign-off ir |
| Scan chains | 16, balanced within 5% | 16 of 795 to 796 flops | 16 of 795 to 798 flops | `make scan-sim` |
| Spare cells | every register within 150 um of a cluster, 1% to 3% of the synthesized area | 145 um at most, 2.79% | 74 clusters whole, 20 cells used | `make check-spares` |
| Metal-only change | no base cell added, removed, resized or moved | | 0, 0, 0, 0; 136 nets rerouted (goal 250) | sign-off frozen, goals |
| Throughput | four hits per cycle sustained | 4.00 | 4.00 | bench `test=workload` |
| Latency | within 16 cycles, uncontended | 14 cycles to the SRAM write | the same | bench |
| Size | about 80,000 instances, `N_STOP` 4 to 10 | `N_STOP` = 10: 40,047 synthesized cells, 64,296 placed cells | 39,777 cells from the patched RTL's synthesis | sign-off size |
| Outline | about 1.3:1, west side long, die at most 5.30 mm2 | 2,226.74 x 2,890.48 um (1.30), 6.436 mm2: open | the same: open | sign-off goals |
| Utilization | 56% +-2 at the start | 24.7% at the floorplan: open; 35.9% after placement | the same | `make check-floorplan` |
| Routing | signals on met1 to met4, no overflow | met1 to met4, no overflow, no router violation | no router violation or antenna fault | flow, sign-off routing |
| DRC, LVS, antennas | clean | clean | clean | sign-off drc, lvs, antenna |
| Equivalence | the layout equals its RTL | proved | proved against the patched RTL's synthesis | sign-off equiv, rtl |
| Coverage and mutants | 90% of lines and branches | 100% and 99.3%; mutants 29 of 30 and 20 of 20 | the same, and 9 of 9 mutants of the new logic | sign-off coverage, mutants; `make eco-mutants` |

## Status

Release 1.2 is not signed off: the die-area goal stays open for the base and for the change, so
the sign-off command gives SIGNOFF OPEN for both, and its release run on the change, which allows
nothing open, fails on that goal alone (run record "Release 1.2"). Every other sign-off check
passed on both layouts, and so did the project's own checks, apart from the utilization at the
floorplan, which the pending list names.

The base's RTL is frozen at commit `ccda2cd` and its layout scripts at commit `9ab64d7`; a clean
checkout rebuilds the base's database byte for byte (later commits change no layout, which CI's
run of `d53e39c` confirmed), and the change is a script on it
(`flow/change.tcl`) with the RTL, model and bench changes as patches in `eco/`. The floorplan
puts the macros in four bank rows with a central band between rows 1 and 2, each row holding a
channel pair's table at its west end and the bank's two SRAMs.

Open or short of the plan:

* The die is 6.436 mm2 against the goal of 5.30 mm2, and the synthesized cells fill 24.7% of the
  free core at the floorplan against 56% +-2. Both stand in `signoff/pending` with their figures.
  A bank row sets the width: two bank SRAMs, a table, the west band and 240 um of gaps that carry
  the wires across the row. With 30 um halos no packing of the fourteen macros fits 5.34 mm2 or
  less at 1.3:1, and three other arrangements, with slices beside each macro and with the bank
  SRAMs upright in columns, overflowed or missed timing at global route at 5.60 to 6.15 mm2 (run
  records "Floorplan arrangements for the 56% outline" and "Cut counts").
* Clock insertion reaches 3.966 ns at ss against the 4.0 ns cap, 34 ps of margin, up from 3.794 ns
  in release 1.1, since the tree now pads every region within 0.1 ns of its aim.
* Hold at the fast corner has 35 ps of margin on an internal path and 40 ps on the interpolator
  inputs (64 ps in release 1.1), which the integration notes turn into a limit on the
  interpolators' clocks.
* The change's router also rerouted 96 neighbouring nets beside the 40 that the change touched;
  their wires are not held in place.
* One mutant survives (an encoder valid register without reset, which the clock running through
  every reset clears anyway), as the verification document explains.
* Density rules and the inside of the SRAM macros are not checked.

The hand-off views come from `make views` on the same checkout, after `make signoff`: GDS with the
SRAMs merged, LEF, the netlist, SPEF and Liberty at the slow, typical and fast corners from
sign-off's extraction, each mode's SDC with its port delays written out, the don't-use list and
the banned-cell report, all under `build/views`, from release 1.2's layout. The integration notes
in `doc/` are what the chip team reads first.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks, the flow at full size, the floorplan,
scan and spare checks, the banned-cell report, the slack gate against `signoff/pending`, the
equivalence proof of the flow's last netlist against the RTL, an early sign-off run on the flow's
DEF, and the bad cases of the project's layout checks (floorplan, spares, slack gate, banned cells,
the abstract's read-back and the cut counts). For release 1.2 it then applies the patches, runs the
change configuration's lock, design, bench and mutant checks and the mutants of the new logic,
makes the change on the flow's base, gates its slack and router figures and proves it equal to the
patched RTL.

`make signoff` rebuilds the base from the RTL to GDS and runs the whole sign-off and the project's
own checks (scan shift simulation, four-state simulation, clock insertion delay and skew,
hold-buffer area, floorplan, scan and spare targets, banned cells), then applies the change and
runs both again on the changed layout with its own configuration, `signoff/asmara_tdc_eco.toml`.
The design is one flat level, so flat timing across a hierarchy does not apply.

The project needs the `signoff` command, which judges what the flow builds, and the synthesis,
layout, simulation and equivalence tools named in the tool notes in `tools/`, with OpenROAD, Yosys,
Verilator, KLayout, Magic and Netgen and the sky130A kit under `$PDK_ROOT`. `make views` writes the
hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC) under `build/views`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base, one module per file, top `asmara_tdc` |
| `model/` | Reference model |
| `tb/` | Top-level testbench and the SRAM macro models |
| `eco/` | Release 1.2: patches to the RTL, model and bench, the mutants of the new logic, and the functions of the base nets that the change joins |
| `tests/` | Unit testbenches, sized builds of the bench, and bad inputs for the project's checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Floorplan, power grid, scan, spare cells, placement, clock tree, routing, finishing and change scripts |
| `scripts/` | Cell list, banned-cell report, floorplan and spare checks, the change's net finder and the project's own sign-off scripts |
| `signoff/` | Sign-off configurations of the base and the change, locked limits and the pending list |
| `doc/` | Specification, interface, design review, verification plan and integration notes |
| `runs/` | Run table, run records and the layout pictures |
| `tools/` | Tool versions, the synthesis script, the router hook and the make include that names the tools |
