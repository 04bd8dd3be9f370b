#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${NETLIST:-$root/build/ra_chip/1_synth.v}
sim_dir=${SIM_DIR:-$root/build/sims/reset_x}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
bench=$root/tests/reset_x/ra_chip_reset_x_tb.v

fail() {
    echo "FAIL $1"
    echo "0 passed, 1 failed"
    exit 1
}

# SOURCES
sources="$bench $netlist
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
    $kit/sg13g2_io/verilog/sg13g2_io.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for size in 512x64 512x16 64x64 256x32; do
    sources="$sources $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done
for file in $sources; do
    [ -f "$file" ] || fail "missing $file"
done

# BUILD
mkdir -p "$sim_dir" || fail "cannot create $sim_dir"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s ra_chip_reset_x_tb -o "$sim_dir/reset_x.vvp" $sources \
    > "$sim_dir/build.log" 2>&1 || { tail -20 "$sim_dir/build.log"; fail "build, see $sim_dir/build.log"; }
echo "built in $(( $(date +%s) - start )) s"

# RUN
# The testbench prints one PASS or FAIL line a check and ends with the count.
start=$(date +%s)
vvp -n "$sim_dir/reset_x.vvp" > "$sim_dir/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$sim_dir/run.log"
echo "ran in $(( $(date +%s) - start )) s"
summary=$(tail -n 1 "$sim_dir/run.log")
if [ $status -ne 0 ] || ! [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    tail -20 "$sim_dir/run.log"
    fail "simulation ended without its count (exit $status), see $sim_dir/run.log"
fi
echo "$summary"
[ "${BASH_REMATCH[2]}" -eq 0 ] && [ "${BASH_REMATCH[1]}" -gt 0 ]
