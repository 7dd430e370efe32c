#!/usr/bin/env bash
# Lint, build and run the uqa_resp unit testbench against the model's vectors
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/resp/unit
mkdir -p "$out"

"${PYTHON_EXE:-python3}" tests/unit/resp/check_tables.py
"${PYTHON_EXE:-python3}" tests/unit/resp/gen_vectors.py "$out" 40

verilator --lint-only -Wall --top-module uqa_resp rtl/uqa_resp*.sv

verilator --binary --timing --assert -j 2 -O1 \
  -Wno-fatal \
  --top-module tb_resp \
  -Mdir "$out" \
  rtl/uqa_resp*.sv tests/unit/resp/tb_resp.sv > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  exit 1
}

count=$(grep -vc '^//' "$out/resp_in.hex")
timeout 60 "$out/Vtb_resp" +in="$out/resp_in.hex" +out="$out/resp_out.hex" +count="$count" +seed=1 | tee "$out/sim.log"
grep -q '^PASS uqa_resp' "$out/sim.log"
