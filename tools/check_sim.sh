#!/bin/sh
# usage: tools/check_sim.sh LOG TOP [FILES, -G PARAMETERS, +PLUSARGS...]
# Runs a check's testbench in four states with the simulator Poppy, on the kit's cell models
# without their timing, and leaves its output in LOG.
set -eu

log=$1
top=$2
shift 2

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$(dirname "$log")"
poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads 1 --build-threads 3 --top "$top" \
  "$@" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$log" 2>&1
