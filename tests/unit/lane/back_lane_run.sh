#!/bin/bash
# =============================================================================
# back_lane_run.sh
# Lane runs from GMSK samples to bits
# =============================================================================
set -u
cd "$(dirname "$0")/../../.."

out=build/back/lane_run
models=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out
passed=0
failed=0

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
python3 model/coefficients.py > $out/coefficients.log 2>&1 || { cat $out/coefficients.log; echo "0 passed, 1 failed"; exit 1; }

if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        +define+FUNCTIONAL --top-module tb_back_lane -Mdir $out/obj \
        tests/unit/lane/tb_back_lane.sv rtl/lane/*.sv \
        rtl/lib/sram_256x32.sv rtl/lib/sram_512x32.sv rtl/lib/sram_256x16.sv rtl/lib/clock_gate.sv \
        $models/sg13g2_stdcell/verilog/sg13g2_udp.v $models/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
        $models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
        $models/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
        $models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
        $models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $out/build.log 2>&1; then
    echo "FAIL build"
    grep -E "%Error" $out/build.log | head -10
    echo "0 passed, 1 failed"
    exit 1
fi

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
replay_case() {
    local name=$1
    local want=$2
    shift 2
    if python3 tests/unit/lane/back_lane_compare.py $out/$name/trace.txt "$@" > $out/$name.replay.log 2>&1; then
        local result=PASS
    else
        local result=FAIL
    fi
    if [ $result == $want ]; then
        echo "ok   $name replay: $(cat $out/$name.replay.log)"
        passed=$((passed + 1))
    else
        echo "FAIL $name replay: expected $want; $(cat $out/$name.replay.log)"
        failed=$((failed + 1))
    fi
}

run_case() {
    local name=$1
    local want=$2
    shift 2
    python3 tests/unit/lane/back_lane_vectors.py --out $out/$name "$@" > $out/$name.model.log 2>&1 \
        || { echo "FAIL $name: vectors"; cat $out/$name.model.log; failed=$((failed + 1)); return; }
    $out/obj/Vtb_back_lane +vectors=$out/$name > $out/$name.log 2>&1
    local verdict
    verdict=$(grep -E "^BENCH (PASS|FAIL)" $out/$name.log | tail -1)
    if [ "$verdict" == "BENCH $want" ]; then
        echo "ok   $name: $(head -1 $out/$name.model.log); $(grep RESULT $out/$name.log)"
        passed=$((passed + 1))
    else
        echo "FAIL $name: expected BENCH $want, got '${verdict:-nothing}'; $(head -1 $out/$name.model.log); $(grep RESULT $out/$name.log)"
        failed=$((failed + 1))
    fi
}

run_case rate_2m    PASS --rate 2e6 --symbols 1500 --ebn0 12 --offset-hz 4000 --timing 0.3 --seed 1
run_case rate_100k  PASS --rate 1e5 --symbols 400 --ebn0 12 --offset-hz 400 --timing 0.3 --seed 2

# The smallest RSTEP with R = 3 and with R = 4, where samples lie closest
run_case rate_1m79  PASS --rate 1.79e6 --symbols 1500 --ebn0 12 --offset-hz 4000 --timing 0.3 --seed 3
run_case rate_1m19  PASS --rate 1.19e6 --symbols 1000 --ebn0 12 --offset-hz 2000 --timing 0.3 --seed 4

# A flipped reference bit must fail the check
run_case flipped    FAIL --rate 2e6 --symbols 1500 --ebn0 12 --offset-hz 4000 --timing 0.3 --seed 1 --flip

# The back end inside the lane against its model on the lane's own stream
replay_case rate_2m   PASS
replay_case rate_100k PASS
replay_case rate_2m   FAIL --corrupt

# Lane 1 of the chip workload record (carrier at 0 Hz between neighbours at
# -9.6 and +9.6 MHz) from sample 6204 against the lane model output by
# output. The earlier timing gains 0xA4/0xB5 let the timing phase drift
# through half a symbol. The second argument after the verdict is the
# first_slot plusarg of the testbench, or - for a strobe in OFF.
record_case() {
    local name=$1
    local want=$2
    local slot=$3
    shift 3
    local plusargs=""
    [ "$slot" != "-" ] && plusargs="+first_slot=$slot"
    python3 tests/unit/lane/lane_record.py vectors --out $out/$name "$@" > $out/$name.model.log 2>&1 \
        || { echo "FAIL $name: vectors"; cat $out/$name.model.log; failed=$((failed + 1)); return; }
    $out/obj/Vtb_back_lane +vectors=$out/$name $plusargs > $out/$name.log 2>&1
    local verdict
    verdict=$(grep -E "^BENCH (PASS|FAIL)" $out/$name.log | tail -1)
    if [ "$verdict" == "BENCH $want" ]; then
        echo "ok   $name: $(cat $out/$name.model.log); $(grep RESULT $out/$name.log)"
        passed=$((passed + 1))
    else
        echo "FAIL $name: expected BENCH $want, got '${verdict:-nothing}'; $(cat $out/$name.model.log); $(grep RESULT $out/$name.log)"
        failed=$((failed + 1))
    fi
}

record_compare() {
    local name=$1
    local want=$2
    shift 2
    if python3 tests/unit/lane/lane_record.py compare $out/$name/trace.txt $out/$name/model_trace.txt "$@" \
            > $out/$name.compare.log 2>&1; then
        local result=PASS
    else
        local result=FAIL
    fi
    if [ $result == $want ]; then
        echo "ok   $name compare: $(cat $out/$name.compare.log)"
        passed=$((passed + 1))
    else
        echo "FAIL $name compare: expected $want; $(cat $out/$name.compare.log)"
        failed=$((failed + 1))
    fi
}

record_case    workload_lane1          PASS - --case workload --lane 1 --start 6204 --loops 3
record_compare workload_lane1          PASS
record_compare workload_lane1          FAIL --corrupt
record_case    workload_lane1_old_gain FAIL - --case workload --lane 1 --start 6204 --loops 3 --tgain 0xA4 0xB5
record_compare workload_lane1_old_gain PASS

# The three lanes of the chip bench workload run, which start on record
# sample 6196 with no strobe in OFF, so that strobe comes in slot 2
for lane in 0 1 2; do
    record_case    workload_6196_lane$lane PASS 2 --case workload --lane $lane --start 6196 --loops 3
    record_compare workload_6196_lane$lane PASS
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
