#!/bin/sh
# configuration ring unit test of the transfer loops and the counter snapshot
# RING_SOURCE selects the rtl under test and BUILD_DIR the output folder
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
source_file=${RING_SOURCE:-$root/rtl/config_ring.sv}
work=${BUILD_DIR:-$root/build/unit}/config_ring
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module config_ring_tb -Mdir "$work/obj" -o simulation \
    "$root/tests/unit/config_ring_tb.sv" "$source_file" \
    "$root/rtl/sync_cell.sv" "$root/rtl/reset_sync.sv" "$root/rtl/clock_gate.sv" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$work/build.log" 2>&1 || {
    echo "FAIL build, see $work/build.log"
    exit 1
}
status=0
timeout 300 "$work/obj/simulation" > "$work/run.log" 2>&1 || status=1
grep -q "^PASS" "$work/run.log" || status=1
grep -E "^(PASS|FAIL)|Error" "$work/run.log" | head -40
exit $status
