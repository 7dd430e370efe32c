#!/usr/bin/env bash
# Lint, build and run the uqa_sched unit testbench
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/sched/unit
mkdir -p "$out"

verilator --lint-only -Wall --quiet-stats rtl/uqa_sched.sv

verilator --binary --timing --assert -j 2 -O1 \
  -Wno-fatal \
  --top-module tb_uqa_sched \
  -Mdir "$out" \
  rtl/uqa_sched.sv tests/unit/sched/tb_uqa_sched.sv > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  exit 1
}

timeout 60 "$out/Vtb_uqa_sched" +verilator+seed+1 | tee "$out/sim.log"
grep -q '^PASS uqa_sched' "$out/sim.log"
