#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
placed_db=${PLACED_DB:-$root/build/ra_chip/7_eco.odb}
work_dir=${SIM_DIR:-$root/build/sims/scan_shift_bad}
cases="cut_chain:0 swap_scan_in:3"

fail() {
    echo "FAIL $1"
    echo "0 passed, 1 failed"
    exit 1
}

[ -f "$placed_db" ] || fail "missing $placed_db"
mkdir -p "$work_dir" || fail "cannot create $work_dir"

# DAMAGED RUNS
# Each case writes a damaged netlist and hands it to the check in NETLIST.
# The two cases run side by side, one simulator each.
run_case() {
    local name=$1
    local case_dir=$work_dir/$name
    mkdir -p "$case_dir"
    rm -f "$case_dir/ra_chip.v" "$case_dir/status"
    if PLACED_DB=$placed_db NETLIST=$case_dir/ra_chip.v DAMAGE=$root/tests/cases/scan_bad/$name.tcl \
        openroad -threads 1 -no_init -exit "$root/scripts/write_netlist.tcl" > "$case_dir/write_netlist.log" 2>&1; then
        NETLIST=$case_dir/ra_chip.v SIM_DIR=$case_dir "$root/scripts/scan_shift.sh" > "$case_dir/check.log" 2>&1
        echo $? > "$case_dir/status"
    else
        echo damage > "$case_dir/status"
    fi
}

start=$(date +%s)
for entry in $cases; do
    run_case "${entry%%:*}" &
done
wait
echo "ran in $(( $(date +%s) - start )) s"

# RESULTS
# A case passes only when the check fails on both streams of the damaged
# chain, on nothing else, and exits non-zero.
passed=0
failed=0
for entry in $cases; do
    name=${entry%%:*}
    chain=${entry##*:}
    case_dir=$work_dir/$name
    status=$(cat "$case_dir/status" 2>/dev/null || echo none)
    if [ "$status" = damage ] || [ "$status" = none ]; then
        tail -5 "$case_dir/write_netlist.log"
        echo "FAIL $name: the damaged netlist was not written"
        failed=$((failed + 1))
        continue
    fi
    damage=$(grep -E '^(cut|swapped): ' "$case_dir/write_netlist.log")
    failures=$(grep -c '^FAIL ' "$case_dir/check.log")
    summary=$(tail -n 1 "$case_dir/check.log")
    if [ "$status" -ne 0 ] && [ "$failures" -eq 2 ] && [[ $summary =~ ^[0-9]+\ passed,\ 2\ failed$ ]] \
        && grep -q "^FAIL chain $chain 0011: " "$case_dir/check.log" \
        && grep -q "^FAIL chain $chain random: " "$case_dir/check.log"; then
        echo "PASS $name: chain $chain failed as planted ($damage), check says $summary"
        passed=$((passed + 1))
    else
        grep '^FAIL ' "$case_dir/check.log"
        echo "FAIL $name: expected chain $chain alone to fail, check exited $status with $summary"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
