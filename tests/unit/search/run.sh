#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/search
scratch=${SEARCH_SCRATCH:-/var/cache/ondatra-scratch/search}
lanes_list=${SEARCH_LANES:-"4 5 6 7 8"}
if [ -z "${PDK_ROOT:-}" ]; then
    echo "PDK_ROOT is not set, the clock gate cell model is missing"
    echo "0 passed, 1 failed"
    exit 1
fi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

cd "$root" || exit 1
mkdir -p "$scratch"

cases=$(ls tests/cases/search_hand/*.txt tests/cases/search/*.txt 2>/dev/null)
count=$(echo "$cases" | grep -c .)
if [ "$count" -eq 0 ]; then
    echo "no search cases found"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$cases" > "$scratch/cases.list"

passed=0
failed=0

# Case files against expect.py
check=$(python3 "$here/expect.py" check $cases)
echo "$check" | grep "^MISMATCH"
agreed=$(echo "$check" | tail -1 | awk '$2 == "agree," {print $1}')
if [ -z "$agreed" ]; then
    echo "expect.py did not run"
    failed=$((failed + count))
else
    passed=$((passed + agreed))
    failed=$((failed + count - agreed))
fi

# Bench at each lane count
for lanes in $lanes_list; do
    build=$scratch/lanes$lanes
    rm -rf "$build"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            --top-module ra_search_tb -GLANES="$lanes" --Mdir "$build" -o ra_search_tb \
            "$here/ra_search_tb.sv" rtl/ra_search.sv rtl/ra_lane.sv rtl/ra_clock_gate.sv \
            "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build.build.log" 2>&1; then
        echo "LANES $lanes: build failed, see $build.build.log"
        failed=$((failed + count))
        continue
    fi
    "$build/ra_search_tb" +list="$scratch/cases.list" > "$build.run.log" 2>&1
    grep -E "^FAIL|BENCH|passed" "$build.run.log"
    lane_passed=$(grep -c "^PASS " "$build.run.log")
    lane_failed=$((count - lane_passed))
    passed=$((passed + lane_passed))
    failed=$((failed + lane_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
