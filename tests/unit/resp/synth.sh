#!/usr/bin/env bash
# Synthesis check of uqa_resp: generic synthesis, then a sky130 mapping per module
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/resp/synth
mkdir -p "$out"
export TMPDIR=/tmp
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

yosys -q -l "$out/generic.log" -p "read_slang rtl/uqa_resp*.sv; synth -top uqa_resp -flatten; tee -o $out/generic_stat.txt stat"

yosys -q -l "$out/mapped.log" -p "read_slang rtl/uqa_resp*.sv --keep-hierarchy; synth -top uqa_resp -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v; dfflibmap -liberty $lib; abc -liberty $lib; opt_clean; tee -o $out/mapped_stat.txt stat -liberty $lib"

grep -E '^ +[0-9]+ +cells$' "$out/generic_stat.txt"
grep -E '^=== |^ +[0-9]+ .*cells$' "$out/mapped_stat.txt"
