#!/bin/sh
# usage: scripts/xprop_sim.sh OUT NETLIST|- RTL_FILES SRAM_MODELS
# SIMULATOR runs the four-state simulation and CHECK_TOP names the level, asmara_tdc by default.
# With CASE=FILE.sed and CASE_RTL=rtl/NAME.sv that RTL file is edited by the script first and the
# RTL alone is run, to see the check fail.
set -u

out=$1
netlist=$2
rtl_files=$3
models=$4
bench=scripts/xprop_sim.sv
top=${CHECK_TOP:-asmara_tdc}

verdict() {
  echo "xprop $1: $2"
  [ "$1" = PASS ]
  exit
}

[ -n "${SIMULATOR:-}" ] || verdict FAIL "no SIMULATOR given"
for file in $bench $rtl_files $models; do
  [ -f "$file" ] || verdict FAIL "missing $file"
done
mkdir -p "$out"

# case copy of one RTL file
if [ -n "${CASE:-}" ]; then
  [ -f "$CASE" ] && [ -f "$CASE_RTL" ] || verdict FAIL "missing $CASE or $CASE_RTL"
  sed -f "$CASE" "$CASE_RTL" > "$out/$(basename "$CASE_RTL")"
  cmp -s "$CASE_RTL" "$out/$(basename "$CASE_RTL")" && verdict FAIL "$CASE changes nothing in $CASE_RTL"
  rtl_files=$(echo " $rtl_files " | sed "s| $CASE_RTL | $out/$(basename "$CASE_RTL") |")
  netlist=-
fi

# one run of the bench on a design; prints its figures or its first unknown
run() {
  name=$1
  stops=$2
  shift 2
  log=$out/$name.log
  $SIMULATOR "$log" xprop_tb -DCHECK_TOP="$top" -GN_STOP="$stops" $bench "$@" $models
  status=$?
  figures=$(grep '^XPROP samples' "$log" | tail -1)
  if [ $status -eq 0 ] && [ -n "$figures" ] && grep -q '^XPROP PASS$' "$log"; then
    echo "$name $(echo "$figures" | awk '{print $3}') samples clean"
    return 0
  fi
  first=$(grep -m1 '^XPROP \(unknown\|FAIL\)' "$log" | sed 's/^XPROP //')
  echo "$name ${first:-did not finish (exit $status)}, see $log"
  return 1
}

# The block's stop count is its parameter's default, a derivative's the width of its stop strobes.
rtl_stops=$(sed -n 's/^ *parameter int N_STOP = \([0-9]*\).*/\1/p' "rtl/$top.sv")
if [ -z "$rtl_stops" ]; then
  rtl_stops=$(sed -n 's/^ *input  *logic  *\[\([0-9]*\):0\]  *ip_stop_hit,.*/\1/p' "rtl/$top.sv")
  [ -n "$rtl_stops" ] && rtl_stops=$((rtl_stops + 1))
fi
[ -n "$rtl_stops" ] || verdict FAIL "no stop count in rtl/$top.sv"
rtl_result=$(run rtl "$rtl_stops" $rtl_files)
rtl_status=$?
echo "$rtl_result"

if [ "$netlist" = - ]; then
  [ $rtl_status -eq 0 ] && verdict PASS "$rtl_result"
  verdict FAIL "$rtl_result"
fi

[ -f "$netlist" ] || verdict FAIL "missing netlist $netlist"
net_stops=$(sed -n 's/^ *input \[\([0-9]*\):0\] ip_stop_hit;.*/\1/p' "$netlist")
[ -n "$net_stops" ] || verdict FAIL "no ip_stop_hit port in $netlist"
net_result=$(run netlist $((net_stops + 1)) "$netlist")
net_status=$?
echo "$net_result"

[ $rtl_status -eq 0 ] && [ $net_status -eq 0 ] && verdict PASS "$rtl_result, $net_result"
verdict FAIL "$rtl_result; $net_result"
