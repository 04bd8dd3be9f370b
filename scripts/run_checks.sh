#!/usr/bin/env bash
# Runs named checks in order, keeps each log and ends with the pass/fail count.
# Usage: run_checks.sh LOGDIR name1 'command1' name2 'command2' ...
set -u
log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
failed_names=()

while [ $# -ge 2 ]; do
    name=$1
    command=$2
    shift 2
    start=$(date +%s)
    if bash -o pipefail -c "$command" >"$log_dir/$name.log" 2>&1; then
        status=PASS
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failed_names+=("$name")
    fi
    echo "$status $name ($(( $(date +%s) - start )) s)"
    if [ $status = FAIL ]; then
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
done

if [ $# -ne 0 ]; then
    echo "run_checks.sh: a check name without a command"
    failed=$((failed + 1))
fi

[ $failed -eq 0 ] || echo "failed: ${failed_names[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
