#!/bin/sh
# Runs the equalizer unit testbench on the Yosys netlist of uqa_eq at four and
# five lanes. Taps, energy, counts and events are compared, decisions are not.
set -u
cd "$(dirname "$0")/../../.."

status=0
for lanes in 4 5; do
    out=build/eq/netlist_l$lanes
    mkdir -p "$out"
    if ! TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "read_slang -G LANES=$lanes rtl/uqa_eq.sv rtl/uqa_eq_*.sv; \
            hierarchy -top uqa_eq; synth -top uqa_eq -flatten; chformal -remove; opt_clean; \
            rename uqa_eq uqa_eq_netlist; write_verilog -noattr $out/uqa_eq_netlist.v" > /dev/null 2>&1; then
        echo "FAIL synthesis at LANES=$lanes, see $out/synth.log"
        status=1
        continue
    fi
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -j 2 --top-module tb_eq -GLANES=$lanes -DEQ_NETLIST -Mdir "$out/obj" \
            tests/unit/eq/tb_eq.sv "$out/uqa_eq_netlist.v" > "$out/build.log" 2>&1; then
        echo "FAIL netlist build at LANES=$lanes, see $out/build.log"
        status=1
        continue
    fi
    "$out/obj/Vtb_eq" > "$out/run.log" 2>&1
    code=$?
    grep -E "^(pass|FAIL|PASS)|%Error" "$out/run.log"
    if [ $code -ne 0 ] || ! grep -q "^PASS uqa_eq LANES=$lanes" "$out/run.log"; then
        echo "FAIL uqa_eq netlist bench at LANES=$lanes (exit $code)"
        status=1
    fi
done
exit $status
