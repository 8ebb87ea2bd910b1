#!/usr/bin/env bash
# =============================================================================
# run.sh
# Lint and unit testbenches of the lane control units
# =============================================================================

set -u

# -----------------------------------------------------------------------------
# Paths and tool options
# -----------------------------------------------------------------------------

bench_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$bench_dir/../../.." && pwd)
out=${LANE_UNIT_BUILD:-$repo/build/lanectl/unit}
mkdir -p "$out"

models=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_models=(
  "$models/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
sram_models=(
  "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
wrappers=("$repo"/rtl/lib/sram_256x32.sv "$repo"/rtl/lib/sram_512x32.sv "$repo"/rtl/lib/sram_256x16.sv "$repo"/rtl/lib/clock_gate.sv)
lane_units=("$repo"/rtl/lane/*.sv)

verilator_options=(--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL)

failures=0

fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

for file in "${cell_models[@]}" "${sram_models[@]}" "${wrappers[@]}"; do
  if [ ! -f "$file" ]; then
    fail "missing $file"
  fi
done
if [ "$failures" -ne 0 ]; then
  exit 1
fi

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------

# Other units may still be stubs, so only warnings in the files of this
# directory's units fail the lint.
own_files='rtl/lane/(demod_lane|lane_ctrl|lane_regs|lane_bist)\.sv|rtl/lib/sram_'
verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD +define+FUNCTIONAL \
  --top-module demod_lane "$bench_dir/lint.vlt" "${lane_units[@]}" "${wrappers[@]}" \
  "${cell_models[@]}" "${sram_models[@]}" > "$out/lint.log" 2>&1
lint_status=$?
own_warnings=$(grep -E '^%(Warning|Error)' "$out/lint.log" | grep -cE "$own_files")
any_errors=$(grep -c '^%Error' "$out/lint.log")
if [ "$lint_status" -ne 0 ] || [ "$own_warnings" -ne 0 ] || [ "$any_errors" -ne 0 ]; then
  grep -E '^%(Warning|Error)' "$out/lint.log" | grep -E "$own_files|^%Error"
  fail "lint ($own_warnings warnings in lane control files)"
else
  echo "PASS lint"
fi

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

build() {
  local top=$1
  shift
  if ! verilator "${verilator_options[@]}" --top-module "$top" -Mdir "$out/$top" \
      "$bench_dir/$top.sv" "$@" > "$out/$top.build.log" 2>&1; then
    tail -20 "$out/$top.build.log"
    fail "build $top"
    return 1
  fi
}

build tb_lane_ctrl "$repo/rtl/lane/lane_ctrl.sv"
build tb_lane_regs "$repo/rtl/lane/lane_regs.sv"
build tb_sram_wrappers "${wrappers[@]}" "${cell_models[@]}" "${sram_models[@]}"
build tb_demod_lane "${lane_units[@]}" "${wrappers[@]}" "${cell_models[@]}" "${sram_models[@]}"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Expect a clean pass
expect_pass() {
  local top=$1
  local label=$2
  shift 2
  local log="$out/$top.$label.log"
  if [ ! -x "$out/$top/V$top" ]; then
    fail "$top $label (not built)"
    return
  fi
  timeout 120 "$out/$top/V$top" "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ] && grep -q "^PASS $top" "$log" && ! grep -qE '^FAIL|%Error' "$log"; then
    echo "PASS $top $label"
  else
    grep -E '^ERROR|^FAIL|%Error' "$log" | head -10
    fail "$top $label"
  fi
}

# Expect the bench to catch a wrong expectation or a forced violation
expect_fail() {
  local top=$1
  local label=$2
  local pattern=$3
  shift 3
  local log="$out/$top.$label.log"
  if [ ! -x "$out/$top/V$top" ]; then
    fail "$top $label (not built)"
    return
  fi
  timeout 120 "$out/$top/V$top" "$@" > "$log" 2>&1
  if grep -qE "$pattern" "$log" && ! grep -q "^PASS $top" "$log"; then
    echo "PASS $top $label (failure detected)"
  else
    fail "$top $label (failure not detected)"
  fi
}

expect_pass tb_lane_ctrl     clean
expect_pass tb_lane_regs     clean
expect_pass tb_sram_wrappers clean
expect_pass tb_demod_lane    stuck_sample    +stuck=0
expect_pass tb_demod_lane    stuck_coef      +stuck=1
expect_pass tb_demod_lane    stuck_survivor  +stuck=2

expect_fail tb_lane_ctrl     bad_expectation "^FAIL tb_lane_ctrl"     +bad
expect_fail tb_lane_regs     bad_expectation "^FAIL tb_lane_regs"     +bad
expect_fail tb_sram_wrappers bad_expectation "^FAIL tb_sram_wrappers" +bad
expect_fail tb_demod_lane    bad_expectation "^FAIL tb_demod_lane"    +bad
expect_fail tb_demod_lane    assert_functional "functional_ram_off"   +violate_functional
expect_fail tb_demod_lane    assert_bist       "bist_enable_quiet"    +violate_bist

if [ "$failures" -ne 0 ]; then
  echo "FAIL lane unit tests: $failures failures"
  exit 1
fi
echo "PASS lane unit tests"
