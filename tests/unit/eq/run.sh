#!/bin/sh
# Builds and runs the equalizer unit testbench at four and five lanes.
set -u
cd "$(dirname "$0")/../../.."

status=0
mkdir -p build/eq

# the committed vectors must match the current reference model
if ! "${PYTHON_EXE:-python3}" tests/unit/eq/gen_vectors.py build/eq/vectors.txt > build/eq/vectors.log 2>&1; then
    echo "FAIL vector generation, see build/eq/vectors.log"
    status=1
elif ! cmp -s build/eq/vectors.txt tests/unit/eq/vectors.txt; then
    echo "FAIL tests/unit/eq/vectors.txt differs from what model/eq.py gives now"
    status=1
fi

for lanes in 4 5; do
    out=build/eq/unit_l$lanes
    mkdir -p "$out"
    if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -j 2 -O2 --top-module tb_eq -GLANES=$lanes -Mdir "$out/obj" \
            tests/unit/eq/tb_eq.sv rtl/uqa_eq.sv rtl/uqa_eq_*.sv > "$out/build.log" 2>&1; then
        echo "FAIL build at LANES=$lanes, see $out/build.log"
        status=1
        continue
    fi
    "$out/obj/Vtb_eq" > "$out/run.log" 2>&1
    code=$?
    grep -E "^(pass|FAIL|PASS)|Assertion|%Error" "$out/run.log"
    if [ $code -ne 0 ] || ! grep -q "^PASS uqa_eq LANES=$lanes" "$out/run.log"; then
        echo "FAIL uqa_eq unit bench at LANES=$lanes (exit $code)"
        status=1
    fi
done
exit $status
