#!/bin/bash
# Builds and runs the uqa_rec unit testbench
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/csr/rec
mkdir -p "$out"

verilator --lint-only -Wall rtl/uqa_rec.sv

verilator --binary --timing -j 2 -CFLAGS -O1 --top-module tb_rec -Mdir "$out" -o tb_rec \
  tests/unit/rec/tb_rec.sv tests/unit/rec/sram_model.sv rtl/uqa_rec.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/tb_rec" | tee "$out/run.log"
grep -q '^PASS tb_rec' "$out/run.log"
