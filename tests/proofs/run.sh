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

# A design whose one output rises where a rule is broken, as an AIG from a
# start of zeros, with an optional mutation
rules() {
  local name=$1 top=$2 files=$3 cell=${4:-} mutation=${5:-} change=""
  if [ -n "$cell" ]; then
    change="select -set target $cell
    rename -enumerate -pattern mutated_% @target
    mutate $mutation -module $top -cell mutated_0"
  fi
  yosys -q -l "$out/$name.yosys.log" -p "
    read_slang $files --top $top
    proc
    chformal -remove
    flatten
    memory_map
    setundef -zero
    $change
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

# PDR decides the AIG: proved (its output never rises) or a counterexample.
# An undecided run fails. Some proofs take a longer bound and register
# correspondence first.
decide() {
  local name=$1 expect=$2 bound=${3:-300} prepare=${4:-} verdict
  timeout $((bound + 300)) yosys-abc -c "read_aiger $out/$name.aig; $prepare pdr -T $bound" > "$out/$name.log" 2>&1 || true
  if grep -q "^Property proved" "$out/$name.log"; then
    verdict=proved
  elif grep -q "was asserted in frame" "$out/$name.log"; then
    verdict=counterexample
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
decide cordic_done_bad counterexample

# Mutant 29: a Booth digit's two term with ~bits[0] stuck at 1, in the lane
# multiplier of 18 by 13 bits. The term then also holds for 101, where one is
# set and takes priority, so the product cannot change.
mult="rtl/uqa_eq_mult.sv -G AW=18 -G BW=13 -G PW=31"
digit_not="w:booth[5].bits %co1:+[A] t:\$not %i"
miter booth_two uqa_eq_mult "$mult" "$digit_not a:src=rtl/uqa_eq_mult.sv:70.40-70.48 %i" "-mode const1 -port Y -portbit 0"
decide booth_two proved

# Bad input: ~bits[2] of the other term stuck at 1, which sets two for 111
miter booth_two_bad uqa_eq_mult "$mult" "$digit_not a:src=rtl/uqa_eq_mult.sv:70.53-70.61 %i" "-mode const1 -port Y -portbit 0"
decide booth_two_bad counterexample

# Mutant 11: bit 5 of the slicer's error_imag_q inverted at the flop output.
# The slicer and the six update pipelines are proved against the mutant under
# the rules of tests/proofs/error_path.sv, and the rules on the whole
# equalizer. Together they leave every register outside the error path equal.
path="rtl/uqa_eq_slicer.sv rtl/uqa_eq_update.sv tests/proofs/error_path.sv"
error_flop='w:u_slicer.error_imag_q %ci1 t:$dff %i'
miter error_path uqa_eq_error_path "$path" "$error_flop" "-mode inv -port Q -portbit 5"
decide error_path proved 900 "scorr;"

# Bad input: the same bit stuck at 0, which the tap updates see
miter error_path_bad uqa_eq_error_path "$path" "$error_flop" "-mode const0 -port Q -portbit 5"
decide error_path_bad counterexample 900 "scorr;"

equalizer="rtl/uqa_eq.sv rtl/uqa_eq_lane.sv rtl/uqa_eq_mult.sv rtl/uqa_eq_feedback_term.sv $path"
rules error_rules uqa_eq_error_env "$equalizer"
decide error_rules proved

# Bad input: one bit of the update mask keeps its value into the first slot
# of a burst, because its state test is stuck at 1
mask_test='t:$ne a:src=rtl/uqa_eq.sv:445.40-445.54 %i'
rules error_rules_bad uqa_eq_error_env "$equalizer" "$mask_test" "-mode const1 -port Y -portbit 0"
decide error_rules_bad counterexample

exit $status
