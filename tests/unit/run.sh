#!/usr/bin/env bash
# RTL=<dir> runs the benches against another copy of the RTL, BUILD=<dir> moves the build outputs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/unit}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

for model in "${models[@]}"; do
    if [ ! -f "$model" ]; then
        echo "missing kit model $model"
        exit 1
    fi
done

mkdir -p "$build"

# the kit models are not lint clean, so their warnings are waived by file
waiver=$build/kit_models.vlt
printf '`verilator_config\nlint_off -file "%s/*"\n' "$kit" > "$waiver"

run_bench() {
    local bench=$1
    shift
    local sources=("$@")
    local work=$build/$bench
    local log=$build/$bench.log

    rm -rf "$work"
    if ! verilator --binary --timing --assert -DFUNCTIONAL -Wno-SPECIFYIGN \
        --timescale 1ns/1ps --top-module "$bench" -j 2 --Mdir "$work" \
        "$waiver" "$root/tests/unit/$bench.sv" "${sources[@]}" > "$build/$bench.build.log" 2>&1; then
        cat "$build/$bench.build.log"
        echo "$bench: build failed"
        return 1
    fi

    # a bench that hangs fails after five minutes
    timeout 300 "$work/V$bench" > "$log" 2>&1
    local status=$?
    cat "$log"
    if [ $status -eq 124 ]; then
        echo "$bench: timed out"
    fi
    if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
        echo "$bench: failed"
        return 1
    fi
    return 0
}

failures=0

run_bench event_fifo_tb \
    "$rtl/event_fifo.sv" "$rtl/prefetch_queue.sv" "$rtl/clock_gate.sv" "$rtl/sram_512x32.sv" \
    "${models[@]}" || failures=$((failures + 1))

run_bench merger_tb \
    "$rtl/merger.sv" || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
    echo "unit benches: $failures failed"
    exit 1
fi
echo "unit benches: all passed"
