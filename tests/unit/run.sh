#!/bin/sh
# usage: tests/unit/run.sh UNIT [SEED] [PLUSARGS...]
# With CASE=FILE.sed the unit's RTL is edited by that script first, to see the testbench fail.
set -eu

unit=$1
seed=${2:-1}
shift
[ $# -gt 0 ] && shift

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
out=build/r1/unit/$unit
mkdir -p "$out"

cp "tests/unit/$unit.f" "$out/files.f"
if [ -n "${CASE:-}" ]; then
  sed -f "$CASE" "rtl/$unit.sv" > "$out/$unit.sv"
  sed -i "s|^rtl/$unit.sv\$|$out/$unit.sv|" "$out/files.f"
fi

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module "${unit}_tb" --Mdir "$out/obj" \
  -f "$out/files.f" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

status=0
"$out/obj/V${unit}_tb" +verilator+seed+"$seed" "$@" > "$out/run.log" 2>&1 || status=$?
grep -v '^- ' "$out/run.log" | tail -4
[ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$out/run.log" | tail -1)" = "BENCH PASS" ]
