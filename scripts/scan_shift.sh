#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
placed_db=${PLACED_DB:-$root/build/ra_chip/7_eco.odb}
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

# NETLIST
# A netlist given in NETLIST is simulated as it is, which is how a damaged
# copy is tried. Otherwise it is written from the database.
if [ -n "${NETLIST:-}" ]; then
    netlist=$NETLIST
else
    netlist=$sim_dir/ra_chip.v
    [ -f "$placed_db" ] || fail "missing $placed_db"
    rm -f "$netlist"
    PLACED_DB=$placed_db NETLIST=$netlist openroad -threads "${THREADS:-4}" -no_init -exit "$root/scripts/write_netlist.tcl" \
        > "$sim_dir/write_netlist.log" 2>&1 || { tail -20 "$sim_dir/write_netlist.log"; fail "write_verilog"; }
fi

# CELL MODELS
# The kit's flop and latch models switch Q in zero time. The clock buffers
# have no delay here either, but every buffer level adds a delta cycle, so
# behind the tree a flop clocked a few deltas late samples the new value of
# its neighbour. A copy of the models under the run folder therefore delays
# Q of every flop and data latch. Any delay above zero orders the edges, and
# 0.2 ns is far inside the 20 ns half period of the shift clock, so the
# lockup latches and the bench's sampling point keep their cycle. The latches
# of the clock gates keep zero delay.
q_delay=0.2
stdcell=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
delayed_cells=$sim_dir/sg13g2_stdcell_q_delay.v
[ -f "$stdcell" ] || fail "missing $stdcell"
pattern='^(\s*ihp_(dff|latch)[a-z0-9_]*) \(int_fwire_IQ,'
expected=$(grep -cE 'ihp_(dff|latch)[a-z0-9_]*\s*(#[^(]*)?\(\s*int_fwire_IQ\b' "$stdcell")
sed -E "s/$pattern/\1 #$q_delay (int_fwire_IQ,/" "$stdcell" > "$delayed_cells" || fail "cannot write $delayed_cells"
patched=$(grep -cE "ihp_(dff|latch)[a-z0-9_]* #$q_delay \(int_fwire_IQ," "$delayed_cells")
[ "$expected" -gt 0 ] && [ "$patched" -eq "$expected" ] \
    || fail "Q delay set on $patched of $expected flop and latch models"
echo "Q delay of $q_delay ns on $patched flop and latch models"

# SOURCES
sources="$bench $netlist
    $delayed_cells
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
# Every build lists the kit's ifnone edge paths as unsupported, so those
# lines are left out of the error excerpt.
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s ra_chip_scan_tb -o "$sim_dir/scan_shift.vvp" $sources \
    > "$sim_dir/build.log" 2>&1 || {
    grep -v 'sorry: ifnone' "$sim_dir/build.log" | tail -20
    fail "build, see $sim_dir/build.log"
}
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
