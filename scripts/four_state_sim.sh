#!/usr/bin/env bash
# usage: scripts/four_state_sim.sh [--rtl DIR | --netlist FILE] [--case FILE] [--work DIR]
# A case file holds defines that the bench reads, for its bad inputs.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

rtl=$root/rtl
netlist=
case_file=
work=
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --case) case_file=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) echo "usage: $0 [--rtl DIR | --netlist FILE] [--case FILE] [--work DIR]" >&2; exit 2 ;;
    esac
done
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
bench=$root/tests/reset/four_state_tb.sv
headers=()
if [ -n "$case_file" ]; then
    headers=("$case_file")
fi

# the design as RTL, or as a netlist on the kit's cell models
if [ -n "$netlist" ]; then
    work=${work:-$root/build/four_state/netlist}
    sources=(
        "$netlist"
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    )
else
    work=${work:-$root/build/four_state/rtl}
    sources=()
    for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"); do
        sources+=("$rtl/$(basename "$file")")
    done
    sources+=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
fi
sources+=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for input in "${headers[@]}" "$bench" "${sources[@]}"; do
    if [ ! -f "$input" ]; then
        echo "FAIL four state: missing $input"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

start=$(date +%s)
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" "${headers[@]}" "$bench" "${sources[@]}" > "$work/build.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/build.log" | tail -20
    echo "FAIL four state: the bench did not build, see $work/build.log"
    exit 1
fi
built=$(date +%s)

status=0
vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1 || status=$?
finished=$(date +%s)
grep -E "^(FAIL|FOUR STATE)" "$work/four_state.log" || true
echo "four state: build $((built - start)) s, run $((finished - built)) s"
if [ $status -ne 0 ] || ! grep -q "^FOUR STATE PASS" "$work/four_state.log"; then
    echo "FAIL four state: see $work/four_state.log"
    exit 1
fi
