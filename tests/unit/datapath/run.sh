#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${UNIT_BUILD:-$root/build/unit/datapath}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

macro_models=(
    "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$models/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
    "$models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
rtl=(
    ra_sync ra_sram_guard ra_sram_512x64 ra_sram_512x16 ra_sram_64x64 ra_sram_256x32
    ra_capture ra_phase ra_accum ra_bank_slice ra_counter ra_mustrepair ra_faillist
)
rtl_files=()
for name in "${rtl[@]}"; do
    rtl_files+=("$root/rtl/$name.sv")
done

passed=0
failed=0

record() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# BENCHES
# Each bench also runs with +inject, which corrupts one expected value, and
# that run must fail.
for bench in tb_capture tb_phase tb_datapath; do
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
            --top-module "$bench" -Mdir "$work/$bench" -o sim \
            "$here/lint.vlt" "${macro_models[@]}" "${rtl_files[@]}" "$here/$bench.sv" \
            > "$work/$bench.build.log" 2>&1; then
        record 1 "$bench build (see $work/$bench.build.log)"
        continue
    fi
    for seed in 1 2; do
        "$work/$bench/sim" +seed=$seed > "$work/$bench.$seed.log" 2>&1
        status=0
        grep -q "^BENCH PASS" "$work/$bench.$seed.log" || status=1
        if grep -qE "BENCH FAIL|%Error|Assertion failed" "$work/$bench.$seed.log"; then
            status=1
        fi
        record $status "$bench seed $seed"
    done
    "$work/$bench/sim" +seed=1 +inject > "$work/$bench.inject.log" 2>&1
    grep -q "BENCH FAIL" "$work/$bench.inject.log"
    record $? "$bench detects an injected error"
done

# LINT
lint_files=("$here/lint.vlt" -v "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    -v "$models/RM_IHPSG13_1P_512x16_c2_bm_bist.v" -v "$models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    -v "$models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" -v "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for module in ra_capture ra_phase ra_accum ra_bank_slice ra_counter ra_mustrepair ra_faillist; do
    verilator --lint-only -Wall -DFUNCTIONAL --top-module "$module" "${lint_files[@]}" "${rtl_files[@]}" \
        > "$work/$module.lint.log" 2>&1
    record $? "$module lint"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
