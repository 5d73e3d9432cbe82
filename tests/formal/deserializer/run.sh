#!/usr/bin/env bash
# usage: tests/formal/deserializer/run.sh [--deserializer FILE] [--reference FILE] [--depth N] [--work DIR]
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
proof=$root/tests/formal/deserializer

deserializer=$root/rtl/link_deserializer.sv
reference=$proof/link_deserializer_r12.sv
depth=
work=$root/build/formal/deserializer
while [ $# -gt 0 ]; do
    case $1 in
        --deserializer) deserializer=$(realpath -m "$2"); shift 2 ;;
        --reference) reference=$(realpath -m "$2"); shift 2 ;;
        --depth) depth=$2; shift 2 ;;
        --work) work=$(realpath -m "$2"); shift 2 ;;
        *) echo "usage: $0 [--deserializer FILE] [--reference FILE] [--depth N] [--work DIR]" >&2; exit 2 ;;
    esac
done

fail() {
    echo "PROOF FAIL deserializer: $1"
    exit 1
}

# tools and inputs
sby=${SBY:-sby}
for tool in "$sby" yosys yosys-smtbmc z3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
inputs=(
    "$proof/deserializer.sby"
    "$proof/deserializer_miter.sv"
    "$root/rtl/lane_remap.sv"
    "$reference"
    "$deserializer"
)
for input in "${inputs[@]}"; do
    [ -s "$input" ] || fail "missing or empty $input"
done

rm -rf "$work"
mkdir -p "$work/src"
cp "${inputs[@]:0:3}" "$work/src/"
cp "$reference" "$work/src/link_deserializer_r12.sv"
cp "$deserializer" "$work/src/link_deserializer.sv"
if [ -n "$depth" ]; then
    sed -i "s/^depth .*/depth $depth/" "$work/src/deserializer.sby"
fi
depth=$(awk '$1 == "depth" { print $2 }' "$work/src/deserializer.sby")

start=$(date +%s.%N)
status=0
(cd "$work/src" && TMPDIR=/tmp "$sby" -f -d "$work/proof" deserializer.sby) > "$work/sby.log" 2>&1 || status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
log=$work/proof/logfile.txt

# sby exits 0 only on a pass, so an undecided induction, a failure or a tool error all end here
if [ $status -ne 0 ] || ! grep -q "summary: successful proof by k-induction" "$log" 2> /dev/null; then
    grep -h "summary:" "$log" 2> /dev/null | sed 's/^.*summary: */    /'
    result=$(grep -ho "DONE ([A-Z]*" "$log" 2> /dev/null | sed 's/DONE (//')
    # a failure from reset has a step, one found only by induction has none
    failed=$(grep -h "failed assertion" "$log" 2> /dev/null | awk '
        { name = $0; sub(/.*failed assertion [^ ]*\./, "", name); sub(/ .*/, "", name) }
        / step [0-9]+$/ { base[name " at step " $NF] = 1; next }
        { induction[name] = 1 }
        END {
            if (length(base)) { for (item in base) list = list (list ? ", " : "") item; print "failed: " list }
            else if (length(induction)) { for (item in induction) list = list (list ? ", " : "") item; print "induction failed: " list }
        }')
    fail "sby ${result:-did not finish} (exit $status) at depth $depth${failed:+, $failed}, $seconds s, see $work/sby.log"
fi
echo "PROOF PASS deserializer: write enable, bit 40 and the data of every entry without bit 40 equal to release 1.2's, every complete word framed by one source, k-induction at depth $depth with smtbmc z3, $seconds s"
