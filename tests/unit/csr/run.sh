#!/bin/bash
# Builds and runs the register port and register file unit testbench
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/csr/csr
mkdir -p "$out"

verilator --lint-only -Wall --top-module uqa_csr rtl/uqa_csr.sv rtl/uqa_sync.sv
verilator --lint-only -Wall --top-module uqa_regport rtl/uqa_regport.sv rtl/uqa_sync.sv

verilator --binary --timing -j 2 -CFLAGS -O1 --no-sched-zero-delay --top-module tb_csr -Mdir "$out" -o tb_csr \
  tests/unit/csr/tb_csr.sv tests/unit/rec/sram_model.sv rtl/uqa_regport.sv rtl/uqa_csr.sv rtl/uqa_sync.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/tb_csr" | tee "$out/run.log"
grep -q '^PASS tb_csr' "$out/run.log"
