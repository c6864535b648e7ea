#!/bin/sh
# Builds the top-level bench around the block at other stop counts and runs its tests.
# WRAPPER, SIZES and TESTS may be set in the environment.
set -u
cd "$(dirname "$0")/../.."

wrapper=${WRAPPER:-tests/sized/asmara_tdc_sized_tb.sv}
sizes=${SIZES:-"4 5 10"}
tests=${TESTS:-"registers workload bank drain density tables modes resets reset_sweep random"}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
status=0

for n in $sizes; do
  dir=build/tb/sized/n$n
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 3 --top asmara_tdc_sized_tb -GN_STOP="$n" \
      -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Mdir "$dir/obj" -o sim \
      -DFUNCTIONAL -DUNIT_DELAY= -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
      model/tdc_model_pkg.sv tb/models/*.v $files tb/tdc_bench.sv "$wrapper" > "$dir/build.log" 2>&1; then
    echo "N_STOP $n: build failed, see $dir/build.log"
    status=1
    continue
  fi
  for t in $tests; do
    "$dir/obj/sim" +test="$t" +period_ns=10 > "$dir/$t.log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$dir/$t.log" | tail -1)
    echo "N_STOP $n $t: ${verdict:-no verdict}"
    [ "$verdict" = "BENCH PASS" ] || status=1
  done
done
exit $status
