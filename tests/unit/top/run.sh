#!/bin/bash
# Integration smoke test of the top level: builds into build/fabric/top, exits non-zero on failure
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/fabric/top
mkdir -p "$out"
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# the clock-gate cell comes from the kit's functional models
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module uqa_top_tb -Mdir "$out/obj" \
  tests/unit/top/uqa_top_tb.sv rtl/*.sv \
  "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }

# the SRAM models print every access, so keep those lines in the log only
"$out/obj/Vuqa_top_tb" > "$out/sim.log" 2>&1 || true
grep -v -E " (Reading|Writing) " "$out/sim.log"
grep -q "^SMOKE PASS" "$out/sim.log"
