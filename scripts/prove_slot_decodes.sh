#!/usr/bin/env bash
# =============================================================================
# prove_slot_decodes.sh
# Equivalence of the slot-decode units with their previous versions
# =============================================================================
# Usage: scripts/prove_slot_decodes.sh [--mutant] [GOLD_COMMIT]
# Proves cic, resampler and matched_filter of the working tree equivalent to
# those of GOLD_COMMIT (44ebe3f by default), each behind the lane's slot
# counter. --mutant breaks one slot decode in each unit first, and every
# proof must then fail.

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

mutant=0
if [ "${1:-}" == "--mutant" ]; then
  mutant=1
  shift
fi
gold_commit=${1:-44ebe3f}
work=${EQUIV_WORK:-build/equiv}
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

units=(cic resampler matched_filter)

for unit in "${units[@]}"; do
  if ! git show "$gold_commit:rtl/lane/$unit.sv" > "$work/gold/$unit.sv" 2> /dev/null; then
    echo "FAIL no rtl/lane/$unit.sv at $gold_commit"
    exit 1
  fi
  sed -i "s/^module $unit (/module ${unit}_gold (/" "$work/gold/$unit.sv"
  cp "rtl/lane/$unit.sv" "$work/gate/$unit.sv"
done

# Each mutant swaps one slot of a one-hot decode
if [ $mutant -eq 1 ]; then
  sed -i "s/4'b1000 : 4'b0001 << (slot + 2'd3)/4'b0100 : 4'b0001 << (slot + 2'd3)/" "$work/gate/cic.sv"
  sed -i "s/valid_pair_a <= slot_decode\[3\] || slot_decode\[1\]/valid_pair_a <= slot_decode[3] || slot_decode[0]/" "$work/gate/resampler.sv"
  sed -i "s/quadrature_slot <= slot_decode\[1\] || slot_decode\[3\]/quadrature_slot <= slot_decode[1] || slot_decode[2]/" "$work/gate/matched_filter.sv"
  for unit in "${units[@]}"; do
    if cmp -s "rtl/lane/$unit.sv" "$work/gate/$unit.sv"; then
      echo "FAIL mutant of $unit not applied"
      exit 1
    fi
  done
fi

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

# Combinational nets whose meaning changed on purpose are left out of the name
# matching. run no longer holds start, since every register that uses it
# clears on start first. Every register and output is still matched.
printf '%s\n' unit.u.run unit.u.integrate unit.u.begin_output unit.u.operand_valid > "$work/blacklist.txt"

sources="$work/gold/cic.sv $work/gold/resampler.sv $work/gold/matched_filter.sv"
sources="$sources $work/gate/cic.sv $work/gate/resampler.sv $work/gate/matched_filter.sv"
sources="$sources tests/equiv/slot_wrappers.sv"

proven=0
failed=0
for unit in "${units[@]}"; do
  log="$work/$unit.log"
  yosys -q -l "$log" -p "
    read_slang --ignore-assertions $sources --top slot_$unit -G GOLD=1
    proc; flatten; opt_clean; async2sync; opt -fast
    design -stash gold
    read_slang --ignore-assertions $sources --top slot_$unit -G GOLD=0
    proc; flatten; opt_clean; async2sync; opt -fast
    design -stash gate
    design -copy-from gold -as gold slot_$unit
    design -copy-from gate -as gate slot_$unit
    equiv_make -blacklist $work/blacklist.txt gold gate equiv
    hierarchy -top equiv
    equiv_simple -seq 5
    equiv_induct -seq 5
    equiv_status -assert
  " > /dev/null 2>&1
  status=$?
  cells=$(grep -oE "Found [0-9]+ \\\$equiv cells in equiv" "$log" | tail -1 | grep -oE "[0-9]+")
  if [ $status -eq 0 ] && [ -n "$cells" ] && [ "$cells" -gt 0 ]; then
    echo "proven   $unit: ${cells} \$equiv cells"
    proven=$((proven + 1))
  else
    echo "unproven $unit: $(grep -E "unproven|ERROR" "$log" | tail -1)"
    failed=$((failed + 1))
  fi
done

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if [ $mutant -eq 1 ]; then
  if [ $proven -eq 0 ]; then
    echo "PASS every mutant fails its proof"
    exit 0
  fi
  echo "FAIL $proven mutants proven equivalent"
  exit 1
fi
if [ $failed -eq 0 ]; then
  echo "PASS $proven units proven equivalent to $gold_commit"
  exit 0
fi
echo "FAIL $failed units not proven"
exit 1
