#!/bin/bash
# Synthesis of the record unit, register file and register port, with cell counts
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/csr/synth
mkdir -p "$out"
export TMPDIR=/tmp
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

for top in uqa_rec uqa_csr uqa_regport; do
  files="rtl/$top.sv"
  if [ "$top" != uqa_rec ]; then
    files="$files rtl/uqa_sync.sv"
  fi
  yosys -q -l "$out/$top.log" -p "read_slang $files --top $top; synth -flatten -top $top; tee -o $out/$top.stat stat; dfflibmap -liberty $liberty; abc -liberty $liberty; opt_clean; tee -o $out/$top.mapped.stat stat -liberty $liberty"
  generic=$(awk '$2 == "cells" { print $1; exit }' "$out/$top.stat")
  mapped=$(awk '$3 == "cells" || $2 == "cells" { print $1; exit }' "$out/$top.mapped.stat")
  if [ -z "$generic" ] || [ -z "$mapped" ]; then
    echo "$top: no cell count in $out" >&2
    exit 1
  fi
  echo "$top: $generic generic cells, $mapped sky130_fd_sc_hd cells"
done
