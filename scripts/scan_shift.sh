#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
placed_db=${PLACED_DB:-$root/build/ra_chip/3_3_place.odb}
chain_report=${CHAIN_REPORT:-$root/build/ra_chip/reports/scan_chains.txt}
sim_dir=${SIM_DIR:-$root/build/sims/scan_shift}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
bench=$root/tests/scan_shift/ra_chip_scan_tb.v

fail() {
    echo "FAIL $1"
    echo "0 passed, 1 failed"
    exit 1
}

mkdir -p "$sim_dir" || fail "cannot create $sim_dir"

# PLACED NETLIST
# A netlist given in NETLIST is simulated as it is, which is how a damaged
# copy is tried. Otherwise it is written from the placed database.
if [ -n "${NETLIST:-}" ]; then
    netlist=$NETLIST
else
    netlist=$root/build/sims/placed.v
    [ -f "$placed_db" ] || fail "missing $placed_db"
    mkdir -p "$(dirname "$netlist")"
    rm -f "$netlist"
    PLACED_DB=$placed_db NETLIST=$netlist openroad -threads "${THREADS:-4}" -no_init -exit "$root/scripts/write_netlist.tcl" \
        > "$sim_dir/write_netlist.log" 2>&1 || { tail -20 "$sim_dir/write_netlist.log"; fail "write_verilog"; }
fi

# SOURCES
sources="$bench $netlist
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
    $kit/sg13g2_io/verilog/sg13g2_io.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for size in 512x64 512x16 64x64 256x32; do
    sources="$sources $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done
for file in $sources $chain_report; do
    [ -f "$file" ] || fail "missing $file"
done

# BUILD
# The kit's flop models switch Q in zero time. That is safe only while every
# flop is clocked within a few delta cycles of core_clk, as in this netlist
# without a clock tree. Behind clock buffers Icarus loses bits unless Q is
# given a delay.
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s ra_chip_scan_tb -o "$sim_dir/scan_shift.vvp" $sources \
    > "$sim_dir/build.log" 2>&1 || { tail -20 "$sim_dir/build.log"; fail "build, see $sim_dir/build.log"; }
echo "built in $(( $(date +%s) - start )) s"

# RUN
start=$(date +%s)
vvp -n "$sim_dir/scan_shift.vvp" +chains="$chain_report" +seed="${SEED:-1}" > "$sim_dir/run.log" 2>&1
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
