#!/bin/bash
# =============================================================================
# run.sh
# Back-end unit testbench runs against the model
# =============================================================================
set -u
cd "$(dirname "$0")/../../.."

out=build/back/unit
rtl="rtl/lane/matched_filter.sv rtl/lane/carrier_loop.sv rtl/lane/viterbi.sv"
mkdir -p $out
failed=0
passed=0

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------
for file in $rtl; do
    if verilator --lint-only -Wall -Wno-SYNCASYNCNET -Wno-UNUSEDSIGNAL $file > $out/lint.log 2>&1; then
        passed=$((passed + 1))
    else
        echo "FAIL lint $file"
        cat $out/lint.log
        failed=$((failed + 1))
    fi
done

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_lane_back -Mdir $out/obj \
        tests/unit/back/tb_lane_back.sv $rtl > $out/build.log 2>&1; then
    echo "FAIL build"
    tail -20 $out/build.log
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
run_case() {
    local name=$1
    local want=$2
    shift 2
    if ! python3 tests/unit/back/back_vectors.py --out $out/$name "$@" > $out/$name.model.log 2>&1; then
        echo "FAIL $name: model"
        cat $out/$name.model.log
        failed=$((failed + 1))
        return
    fi
    $out/obj/Vtb_lane_back +vectors=$out/$name > $out/$name.log 2>&1
    local verdict
    verdict=$(grep -E "^BENCH (PASS|FAIL)" $out/$name.log | tail -1)
    if [ "$verdict" == "BENCH $want" ]; then
        echo "ok   $name: $(cat $out/$name.model.log | head -1); $(grep RESULT $out/$name.log)"
        passed=$((passed + 1))
    else
        echo "FAIL $name: expected BENCH $want, got '${verdict:-nothing}'"
        grep -E "ERROR|Assertion" $out/$name.log | head -5
        failed=$((failed + 1))
    fi
}

run_case fast_12db     PASS --rate 2e6 --symbols 1500 --ebn0 12 --offset 0.004 --seed 1 --slot 1
run_case fast_8db      PASS --rate 2e6 --symbols 1500 --ebn0 8 --offset -0.004 --seed 4 --slot 0 --allow-errors
run_case slow_12db     PASS --rate 1e5 --symbols 600 --ebn0 12 --offset 0.01 --seed 2 --slot 3
run_case fast_slot2    PASS --rate 2e6 --symbols 800 --ebn0 12 --offset 0.002 --seed 5 --slot 2

# An image without a last flag: word 19 ends the set, 20 reads a symbol
run_case no_last       PASS --rate 1e6 --symbols 800 --ebn0 12 --offset 0.004 --seed 6 --slot 2 --no-last

# A corrupted expected bit must fail the testbench
run_case corrupted_bit FAIL --rate 2e6 --symbols 1500 --ebn0 12 --offset 0.004 --seed 1 --slot 1 --corrupt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
