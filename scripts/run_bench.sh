#!/usr/bin/env bash
# =============================================================================
# run_bench.sh
# Build and run the chip testbench with Verilator
# =============================================================================
# Usage: scripts/run_bench.sh [--fault PATCH] [--expect-fail] [TEST ...]
# With no TEST every run below is made. --fault applies a patch to a copy of
# rtl/ first; --expect-fail inverts the verdict of every run. BENCH_SOURCE
# names a folder with rtl/ and tb/ in place of the project's own, such as
# another release's RTL beside this bench.

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

WORK=${BENCH_WORK:-build/bench}
PERIOD_NS=8.6806
RUNS=(
  "+test=workload"
  "+test=low_rate"
  "+test=mid_rate"
  "+test=spi"
  "+test=bist"
  "+test=lane_control"
  "+test=test_mode"
  "+test=reset_chip +seed=1"
  "+test=reset_chip +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
  "+test=reset_soft +seed=2"
  "+test=reset_chip +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
  "+test=reset_soft +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
)

FAULT=""
EXPECT_FAIL=0
SELECTED=()
while [ $# -gt 0 ]; do
  case "$1" in
    --fault)       FAULT=$2; shift 2 ;;
    --expect-fail) EXPECT_FAIL=1; shift ;;
    *)             SELECTED+=("$1"); shift ;;
  esac
done

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

SOURCE=${BENCH_SOURCE:+$BENCH_SOURCE/}
RTL_ROOT=${SOURCE}rtl
BUILD=$WORK/obj
if [ -n "$FAULT" ]; then
  RTL_ROOT=$WORK/fault/rtl
  BUILD=$WORK/obj_fault
  rm -rf "$WORK/fault"
  mkdir -p "$WORK/fault"
  cp -r "${SOURCE}rtl" "$WORK/fault/rtl"
  patch -p1 -d "$WORK/fault" < "$FAULT" || { echo "BENCH SCRIPT: patch failed"; exit 2; }
fi

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog

# The kit's cell models are built on UDPs and specify-block delayed nets,
# which Verilator evaluates with blocking order, so a two-flop synchronizer
# passes its input in one edge. Behavioural models of the cells that the RTL
# instantiates replace them here.
mkdir -p "$WORK/kit"
cat > "$WORK/kit/kit_cells.v" <<'CELLS'
`timescale 1ns/10ps
module sg13g2_dfrbpq_1 (output reg Q, input CLK, input D, input RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else          Q <= D;
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_buf_4 (output X, input A);
  assign X = A;
endmodule
CELLS

MODELS=(
  "$WORK/kit/kit_cells.v"
  "$KIT/sg13g2_io/verilog/sg13g2_io.v"
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
)
RTL_FILES=$(ls "$RTL_ROOT"/lib/*.sv "$RTL_ROOT"/lane/*.sv "$RTL_ROOT"/chip/*.sv)
TB=${SOURCE}tb
TB_FILES="$TB/adc_source.sv $TB/spi_master.sv $TB/byte_receiver.sv $TB/singida_tb.sv $TB/chip_probes.sv $TB/lane_clock_probes.sv"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

mkdir -p "$BUILD"
VERILATOR_OPTIONS=(
  --binary --timing
  --top-module singida_tb
  --timescale 1ns/1ps
  +define+FUNCTIONAL
  -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN
  -j 3
  --Mdir "$BUILD"
)
start=$(date +%s.%N)
if ! verilator "${VERILATOR_OPTIONS[@]}" "${MODELS[@]}" $RTL_FILES $TB_FILES \
     > "$BUILD/build.log" 2>&1; then
  grep -m 20 "%Error" "$BUILD/build.log"
  echo "BENCH SCRIPT: build failed, see $BUILD/build.log"
  exit 1
fi
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

failures=0
total_start=$(date +%s.%N)
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed 's/ +verilator+[^ ]*//g; s/^+//; s/ +/,/g')
  if [ ${#SELECTED[@]} -gt 0 ]; then
    match=0
    for wanted in "${SELECTED[@]}"; do
      case "$name" in *"$wanted"*) match=1 ;; esac
    done
    [ $match -eq 1 ] || continue
  fi

  log=$WORK/$(echo "$name" | tr '=,' '__').log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$BUILD/Vsingida_tb" $run +period_ns=$PERIOD_NS > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  verdict=FAIL
  # Lines from Verilator itself start with "- " and follow $finish
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL\|%Error\|Assertion failed\|failed assertion" "$log"; then
    verdict=PASS
  fi
  if [ $EXPECT_FAIL -eq 1 ]; then
    [ $verdict = FAIL ] && verdict="FAIL (expected)" || verdict="PASS (unexpected)"
  fi
  case "$verdict" in PASS|"FAIL (expected)") ;; *) failures=$((failures + 1)) ;; esac

  printf "%-28s %-18s %6.2f s  %s\n" "$name" "$verdict" "$seconds" "$log"
  grep "^FIGURE" "$log"
  grep -m 3 "BENCH FAIL\|%Error" "$log" | sed 's/^/    /'
done
printf "all runs %.1f s, %d not as expected\n" \
  "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failures"
[ $failures -eq 0 ]
