#!/usr/bin/env bash
# Proofs that a surviving mutant changes no output, each checked on a bad input
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/proofs
mkdir -p "$out"
status=0

# A module against a copy with one mutation, as an AIG miter from a start of
# zeros. The cell is found by type and source position, because its number
# changes with the reader.
miter() {
  local name=$1 top=$2 files=$3 cell=$4 mutation=$5
  yosys -q -l "$out/$name.yosys.log" -p "
    read_slang $files --top $top
    proc
    chformal -remove
    flatten
    memory_map
    setundef -zero
    rename $top gold
    copy gold gate
    cd gate
    select -set target $cell
    rename -enumerate -pattern mutated_% @target
    cd ..
    mutate $mutation -module gate -cell mutated_0
    miter -equiv -flatten gold gate miter
    hierarchy -top miter
    async2sync
    setundef -zero -init
    opt -fast
    techmap
    dffunmap
    opt_clean
    aigmap
    setundef -zero
    write_aiger -zinit $out/$name.aig" > /dev/null 2>&1
}

# PDR decides the miter: proved (no output ever differs) or a counterexample
decide() {
  local name=$1 expect=$2 verdict
  timeout 600 yosys-abc -c "read_aiger $out/$name.aig; pdr -T 300" > "$out/$name.log" 2>&1 || true
  if grep -q "^Property proved" "$out/$name.log"; then
    verdict=proved
  elif grep -q "was asserted in frame" "$out/$name.log"; then
    verdict=differs
  else
    verdict=undecided
  fi
  echo "$name: $verdict (expected $expect)"
  [ "$verdict" = "$expect" ] || status=1
}

# Mutant 10: active stuck at 1 in the CORDIC's done term
cordic="rtl/uqa_resp_cordic.sv"
done_and="t:\$logic_and a:src=rtl/uqa_resp_cordic.sv:97.15-97.44 %i"
miter cordic_done uqa_resp_cordic "$cordic" "$done_and" "-mode const1 -port A -portbit 0"
decide cordic_done proved

# Bad input: the count compare of the same term stuck at 1, so done follows active
miter cordic_done_bad uqa_resp_cordic "$cordic" "$done_and" "-mode const1 -port B -portbit 0"
decide cordic_done_bad differs

# Mutant 29: a Booth digit's two term with ~bits[0] stuck at 1, in the lane
# multiplier of 18 by 13 bits. The term then also holds for 101, where one is
# set and takes priority, so the product cannot change.
mult="rtl/uqa_eq_mult.sv -G AW=18 -G BW=13 -G PW=31"
digit_not="w:booth[5].bits %co1:+[A] t:\$not %i"
miter booth_two uqa_eq_mult "$mult" "$digit_not a:src=rtl/uqa_eq_mult.sv:70.40-70.48 %i" "-mode const1 -port Y -portbit 0"
decide booth_two proved

# Bad input: ~bits[2] of the other term stuck at 1, which sets two for 111
miter booth_two_bad uqa_eq_mult "$mult" "$digit_not a:src=rtl/uqa_eq_mult.sv:70.53-70.61 %i" "-mode const1 -port Y -portbit 0"
decide booth_two_bad differs

exit $status
