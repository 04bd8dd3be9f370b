#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-/var/cache/ondatra-scratch/control/unit}
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

kit_cells="$stdcell/sg13g2_stdcell.v $stdcell/sg13g2_udp.v"
macros="-DFUNCTIONAL $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

declare -A sources
sources[tb_control_reset]="$rtl/ra_clock_reset.sv $rtl/ra_sync.sv $rtl/ra_clock_mux.sv $kit_cells"
sources[tb_control_spi]="$rtl/ra_clock_reset.sv $rtl/ra_sync.sv $rtl/ra_clock_mux.sv $rtl/ra_spi.sv $rtl/ra_regs.sv $kit_cells"
sources[tb_control_result]="$rtl/ra_clock_reset.sv $rtl/ra_sync.sv $rtl/ra_clock_mux.sv $rtl/ra_result.sv $kit_cells"
sources[tb_control_mbist]="$rtl/ra_mbist.sv $rtl/ra_sram_guard.sv $rtl/ra_sram_512x64.sv $rtl/ra_sram_512x16.sv
                           $rtl/ra_sram_64x64.sv $rtl/ra_sram_256x32.sv $macros"
sources[tb_control_chip]="$rtl/ra_chip.sv $rtl/ra_test_mux.sv $rtl/ra_tie_low.sv $here/chip_core_stub.sv $kit_cells $io"

benches="tb_control_reset tb_control_spi tb_control_result tb_control_mbist tb_control_chip"
if [ $# -gt 0 ]; then
    benches="$*"
fi

mkdir -p "$build"
passed=0
failed=0

# LINT
# Waived: the kit models' specify blocks, the inout pad pin of the kit pad
# models on top-level ports (ASSIGNIN and the UNUSEDSIGNAL it causes), the
# supply pins left to the flow (PINMISSING), the unloaded scan_enable net and
# the upper half of the register write data.
declare -A lint_sources
declare -A lint_waivers
lint_sources[ra_clock_reset]="$rtl/ra_clock_reset.sv $rtl/ra_sync.sv $rtl/ra_clock_mux.sv $kit_cells"
lint_sources[ra_spi]="$rtl/ra_spi.sv $rtl/ra_sync.sv"
lint_sources[ra_regs]="$rtl/ra_regs.sv"
lint_sources[ra_result]="$rtl/ra_result.sv"
lint_sources[ra_mbist]="$rtl/ra_mbist.sv"
lint_sources[ra_test_mux]="$rtl/ra_test_mux.sv $kit_cells"
lint_sources[ra_tie_low]="$rtl/ra_tie_low.sv $kit_cells"
lint_sources[ra_chip]="$rtl/ra_chip.sv $rtl/ra_test_mux.sv $rtl/ra_tie_low.sv $here/chip_core_stub.sv $kit_cells $io"
lint_waivers[ra_regs]="register_write_data.31:16"
lint_waivers[ra_chip]="PINMISSING ASSIGNIN fail_col fail_data fail_row scan_enable chip_core_stub"

if [ $# -eq 0 ]; then
    for module in ra_clock_reset ra_spi ra_regs ra_result ra_mbist ra_test_mux ra_tie_low ra_chip; do
        verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-ASSIGNIN -Wno-PINMISSING --timescale 1ns/1ps \
            --top-module $module "$here/kit.vlt" ${lint_sources[$module]} > "$build/lint_$module.log" 2>&1
        remaining=$(grep '^%' "$build/lint_$module.log" | grep -v '^%Error: Exiting due to' || true)
        for waiver in ${lint_waivers[$module]:-}; do
            remaining=$(echo "$remaining" | grep -v -- "$(echo "$waiver" | sed 's/\./[^a-z]*/')" || true)
        done
        if [ -z "$remaining" ]; then
            echo "PASS lint_$module"
            passed=$((passed + 1))
        else
            echo "FAIL lint_$module"
            echo "$remaining"
            failed=$((failed + 1))
        fi
    done
fi

for bench in $benches; do
    log=$build/$bench.log

    # The kit models carry specify blocks and timescales, and the pad models
    # declare the pad pin inout, which Verilator reports on top-level inputs.
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-SPECIFYIGN -Wno-ASSIGNIN --assert \
            --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
            "$here/$bench.sv" ${sources[$bench]} > "$log" 2>&1; then
        echo "FAIL $bench: build failed, see $log"
        failed=$((failed + 1))
        continue
    fi

    "$build/$bench/$bench" +verilator+seed+${SEED:-1} > "$build/$bench.out" 2>&1
    status=$?
    cat "$build/$bench.out"
    bench_passed=$(grep -c '^PASS ' "$build/$bench.out")
    bench_failed=$(grep -c '^FAIL ' "$build/$bench.out")
    if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$build/$bench.out" || grep -q 'BENCH FAIL' "$build/$bench.out"; then
        if [ "$bench_failed" -eq 0 ]; then
            echo "FAIL $bench: no BENCH PASS at the end (exit $status)"
            bench_failed=1
        fi
    fi
    passed=$((passed + bench_passed))
    failed=$((failed + bench_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
