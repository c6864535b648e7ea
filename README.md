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

Release 1.1 is built from commit `783184d`; later commits leave its layout as it is, and the
flow rebuilds it byte for byte. `make signoff` on a clean checkout of that commit
rebuilt the design from the RTL to GDS, ECO included, and gave SIGNOFF OPEN with 29 checks passed
and only the die-area goal open, and the project's own checks passed apart from the utilization
at the floorplan, which the pending list names. The figures below are from that run (run record
"Release 1.1" in `runs/`, figures in `runs/signoff.csv`). Timing and power through the SRAMs rest
on their typical view with a 10% derate, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 100 MHz at ss, 1.60 V, 100 C with 5% OCV | setup slack +0.443 ns | sign-off slack, both modes |
| Hold, slow and fast corners | no violation | +0.343 ns (ss), +0.063 ns (ff) | sign-off slack |
| Port budgets | interpolators 3.5 ns, trigger 4 ns, APB 8 ns, readout 5 ns | met | sign-off sdc, slack |
| Clock insertion delay | at most 4.0 ns to every flop and SRAM clock pin | 3.794 ns | `make clock-latency` |
| Clock skew | within 0.6 ns | 0.528 ns (ss), 0.211 ns (ff) | `make clock-latency` |
| Banned cells | none in the final netlist | none | banned-cell report |
| Hold buffers | under 2% of cell area | 1.21% | `make hold-buffers` |
| Static IR drop | under 2% per rail | 0.04% | sign-off ir |
| Scan chains | 16, balanced within 5% | 16 of 795 to 796 flops | `make scan-sim`, `make check-floorplan` |
| Throughput | four hits per cycle sustained | 4.00 | bench `test=workload` |
| Latency | within 16 cycles, uncontended | 14 cycles to the SRAM write; header within 19 cycles of a switch | bench |
| Size | about 80,000 instances, `N_STOP` 4 to 10 | `N_STOP` = 10: 40,047 synthesized cells, 61,308 placed cells and 26,729 taps | sign-off size |
| Outline | about 1.3:1, west side long, die at most 5.30 mm2 | 2,226.74 x 2,890.48 um (1.30), 6.436 mm2: open | sign-off goals |
| Utilization | 56% +-2 at the start | 24.7% at the floorplan: open; 35.0% after placement | `make check-floorplan` |
| Routing | signals on met1 to met4, no overflow | met1 to met4, no overflow, no router violation | flow, sign-off routing |
| DRC, LVS, antennas | clean | clean | sign-off drc, lvs, antenna |
| Coverage and mutants | 90% of lines and branches | 100% and 99.3%; mutants 29 of 30 and 20 of 20 | sign-off coverage, mutants |

## Status

Release 1.1 is not signed off: the die-area goal stays open, so the sign-off command gives SIGNOFF
OPEN, and its release run, which allows nothing open, fails on that goal alone (run record
"Release 1.1"). The RTL is frozen at commit `ccda2cd` (`N_STOP` = 10). The floorplan puts the
macros in four bank rows with a central band between rows 1 and 2, each row holding a channel
pair's table at its west end and the bank's two SRAMs. The die is 2,226.74 x 2,890.48 um.

Closed: every sign-off check in both modes but the die-area goal, and the project's scan shift
simulation, four-state simulation, clock insertion and skew, hold-buffer, scan, and banned-cell
checks, and every floorplan target but the utilization. The final global route has no overflow,
and the flow stops on any. The abstract obstructs met1 to met4 over the block and met5 only on
the supply straps.

Open or short of the plan:

* The die is 6.436 mm2 against the goal of 5.30 mm2, and the synthesized cells fill 24.7% of the
  free core at the floorplan against 56% +-2. Both stand in `signoff/pending` with their figures.
  A bank row sets the width: two bank SRAMs, a table, the west band and 240 um of gaps that carry
  the wires across the row. With 30 um halos no packing of the fourteen macros fits 5.34 mm2 or
  less at 1.3:1. A slice arrangement, with every unit in a placement region beside its macro,
  gave dies of 5.63 to 5.87 mm2 but overflowed in the global route in every run; a 90 um gap
  beside the tables (6.266 mm2) routed but failed the clock slew limit on two pins. The slice
  arrangement with its limits answered, including a trial RTL change that sends stop 0's
  code-density path the start's code rather than its thermometer, still overflowed at 5.81 to
  6.15 mm2 and the change was not kept. A third, with the bank SRAMs upright in columns whose
  channels all open onto the central band, took 5.60 to 5.93 mm2; one run routed without
  overflow but left the south ports' nets 700 um from any row and over the slew limit, and every
  run that gave those ports rows overflowed or missed timing at global route (run records
  "Floorplan arrangements for the 56% outline" and "Cut counts"). The smallest outline that
  closed, the rows arrangement above, is the one signed off.
* Hold at the fast corner has 64 ps of margin on the interpolator inputs, which the integration
  notes turn into a limit on the interpolators' clocks.
* One mutant survives (an encoder valid register without reset, which the clock running through
  every reset clears anyway), as the verification document explains.
* Density rules and the inside of the SRAM macros are not checked.

The hand-off views come from `make views` on a clean checkout of the release commit, after
`make signoff`: GDS with the SRAMs merged, LEF, the netlist, SPEF and Liberty at the slow, typical
and fast corners from sign-off's extraction, each mode's SDC with its port delays written out, the
don't-use list and the banned-cell report, all under `build/views`. The integration notes in
`doc/` are what the chip team reads first.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks, the flow at full size, the floorplan
and scan check, the banned-cell report, the slack gate against `signoff/pending`, the equivalence
proof of the flow's last netlist against the RTL, an early sign-off run on the flow's DEF, and
the bad cases of the project's layout checks (floorplan, slack gate, banned cells, the abstract's
read-back and the cut counts).

`make signoff` rebuilds the design from the RTL to GDS and runs the whole sign-off and the
project's own checks (scan shift simulation, four-state simulation, clock insertion delay and skew,
hold-buffer area, floorplan and scan targets, banned cells). The design is one flat level, so flat
timing across a hierarchy does not apply.

The project needs the `signoff` command, which judges what the flow builds, and the synthesis,
layout, simulation and equivalence tools named in the tool notes in `tools/`, with OpenROAD, Yosys,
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
