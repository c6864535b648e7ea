#!/bin/sh
# usage: tools/unit_poppy.sh UNIT [SEED] [PLUSARGS...]
# Runs a unit testbench in four states with the simulator Poppy.
set -eu

unit=$1
seed=${2:-1}
shift
[ $# -gt 0 ] && shift

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
out=build/r1/unit/$unit
mkdir -p "$out"

status=0
poppy sim -DFUNCTIONAL -DUNIT_DELAY= -f "tests/unit/$unit.f" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  --top "${unit}_tb" --seed "$seed" "$@" > "$out/poppy.log" 2>&1 || status=$?
grep -v 'warning' "$out/poppy.log" | tail -4
[ "$status" -eq 0 ] && [ "$(grep -v 'warning' "$out/poppy.log" | tail -1)" = "BENCH PASS" ]
