#!/bin/sh
# elastic buffer unit test at every legal depth
# EB_SOURCE selects the rtl under test, EB_DEPTHS a subset of the depths and
# BUILD_DIR the output folder
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
source_file=${EB_SOURCE:-$root/rtl/elastic_buffer.sv}
work=${BUILD_DIR:-$root/build/unit}/elastic_buffer
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"
depths=${EB_DEPTHS:-$(seq 16 32)}
failed=0
for depth in $depths; do
    if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
            --timescale 1ns/1ps --top-module elastic_buffer_tb -GEB_DEPTH=$depth \
            -Mdir "$work/depth$depth" -o simulation \
            "$root/tests/unit/elastic_buffer_tb.sv" "$source_file" \
            "$root/rtl/sync_cell.sv" "$root/rtl/clock_gate.sv" \
            "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$work/build$depth.log" 2>&1; then
        echo "FAIL build at EB_DEPTH=$depth, see $work/build$depth.log"
        failed=1
        continue
    fi
    if ! timeout 300 "$work/depth$depth/simulation" > "$work/run$depth.log" 2>&1; then
        failed=1
    fi
    grep -q "^PASS" "$work/run$depth.log" || failed=1
    grep -E "^(PASS|FAIL)|Error|Assertion" "$work/run$depth.log" | head -5
done
if [ $failed -ne 0 ]; then
    echo "elastic buffer unit test FAILED"
    exit 1
fi
echo "elastic buffer unit test passed at EB_DEPTH" $depths
