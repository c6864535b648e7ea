#!/bin/sh
# usage: tests/unit/asmara_tdc_smoke.sh [SEED]
# With CASE=FILE.sed and CASE_RTL=rtl/NAME.sv that RTL file is edited by the script first, to see
# the test fail.
set -eu

seed=${1:-1}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
out=build/r3/smoke
mkdir -p "$out"

cp tests/unit/asmara_tdc_smoke.f "$out/files.f"
if [ -n "${CASE:-}" ]; then
  out=build/r3/smoke_case
  mkdir -p "$out"
  cp tests/unit/asmara_tdc_smoke.f "$out/files.f"
  sed -f "$CASE" "$CASE_RTL" > "$out/$(basename "$CASE_RTL")"
  sed -i "s|^$CASE_RTL\$|$out/$(basename "$CASE_RTL")|" "$out/files.f"
fi

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module asmara_tdc_smoke_tb --Mdir "$out/obj" \
  -f "$out/files.f" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

status=0
"$out/obj/Vasmara_tdc_smoke_tb" +verilator+seed+"$seed" > "$out/run.log" 2>&1 || status=$?
grep -v '^- ' "$out/run.log" | tail -6
[ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$out/run.log" | tail -1)" = "BENCH PASS" ]
