#!/usr/bin/env bash
# usage: scripts/scan_shift_sim.sh NETLIST.v|DATABASE.odb CHAIN_LIST [WORK_DIR]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 2 ]; then
    echo "usage: $0 NETLIST.v|DATABASE.odb CHAIN_LIST [WORK_DIR]" >&2
    exit 2
fi
netlist=$1
chains=$2
work=${3:-$root/build/scan_shift}
jobs=${NUM_CORES:-4}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
bench=${SCAN_SHIFT_BENCH:-$root/tests/scan/scan_shift_tb.sv}
gates=$root/tests/scan/clock_gate_cells.v

for input in "$netlist" "$chains" "$liberty" "${sram_models[@]}" "$bench" "$gates"; do
    if [ ! -f "$input" ]; then
        echo "FAIL scan shift: missing $input"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# netlist from a database
if [[ $netlist == *.odb ]]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/palila_rdm.v" > "$work/write_netlist.tcl"
    if ! openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
        echo "FAIL scan shift: could not write the netlist, see $work/write_netlist.log"
        exit 1
    fi
    netlist=$work/palila_rdm.v
fi

# chain lengths, each checked against the names listed under it
if ! awk '
    $1 == "chain" { chain = $2; declared[chain] = $4; count[chain] = 0; chains++; next }
    NF == 1 && chain != "" { count[chain]++; next }
    { print "unreadable line " NR ": " $0; bad = 1 }
    END {
        if (chains != 8) { print chains + 0 " chains, not 8"; bad = 1 }
        for (chain in declared)
            if (declared[chain] != count[chain]) { print "chain " chain " says " declared[chain] " flops and lists " count[chain]; bad = 1 }
        exit bad
    }' "$chains" > "$work/chain_list.log"; then
    echo "FAIL scan shift: bad chain list $chains"
    cat "$work/chain_list.log"
    exit 1
fi
plusargs=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $4 }' "$chains")

# cell models from liberty; the clock gates have no function there, so they come with the bench
if ! yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1; then
    echo "FAIL scan shift: no cell models, see $work/cells.log"
    exit 1
fi
cat "$work/cells.v" "$gates" "${sram_models[@]}" | sed -n 's/^ *module *\([A-Za-z0-9_]*\).*/\1/p' | sort -u > "$work/models.txt"
sed -n 's/^ *\(sg13g2_[a-z0-9_]*\|RM_IHPSG13_[A-Za-z0-9_]*\) .*/\1/p' "$netlist" | sort -u > "$work/masters.txt"
missing=$(comm -23 "$work/masters.txt" "$work/models.txt")
if [ -n "$missing" ]; then
    echo "FAIL scan shift: no model for" $missing
    exit 1
fi

start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
        --timescale 1ns/1ps --top-module scan_shift_tb -j "$jobs" --Mdir "$work/obj" -o scan_shift \
        "$bench" "$gates" "$work/cells.v" "${sram_models[@]}" "$netlist" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL scan shift: the bench did not build, see $work/build.log"
    exit 1
fi
built=$(date +%s)

# every flop starts at a random value
status=0
# shellcheck disable=SC2086
"$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 $plusargs > "$work/scan_shift.log" 2>&1 || status=$?
finished=$(date +%s)
grep -E "^(scan chain|hit_ready|ring|word out|FAIL|SCAN SHIFT)" "$work/scan_shift.log" || true
echo "scan shift: build $((built - start)) s, run $((finished - built)) s"
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/scan_shift.log"; then
    echo "FAIL scan shift: see $work/scan_shift.log"
    exit 1
fi
