#!/usr/bin/env bash
# Synthesize uqa_sched with Yosys and report its cell count
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/sched/synth
mkdir -p "$out"
export TMPDIR=/tmp
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Generic gates, then sky130_fd_sc_hd at the slow corner. Enable flops with an
# asynchronous reset map to a flop and a mux2 here, which the clock-gate pass of
# the block flow replaces with one gate per register group.
yosys -q -l "$out/yosys.log" -p "
  read_slang rtl/uqa_sched.sv
  synth -flatten -top uqa_sched
  check -assert
  tee -q -o $out/generic.txt stat
  dfflibmap -liberty $lib
  abc -D 12500 -liberty $lib -dont_use sky130_fd_sc_hd__lpflow_*
  opt_clean
  tee -q -o $out/mapped.txt stat -liberty $lib
"

generic=$(awk '$2 == "cells" { print $1; exit }' "$out/generic.txt")
mapped=$(awk '$3 == "cells" { print $1; exit }' "$out/mapped.txt")
if [ -z "$generic" ] || [ -z "$mapped" ]; then
  echo "FAIL: no cell count in $out"
  exit 1
fi
echo "uqa_sched generic cells: $generic"
echo "uqa_sched sky130_fd_sc_hd cells: $mapped"
