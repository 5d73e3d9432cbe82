#!/usr/bin/env bash
# usage: scripts/check_lef.sh LEF [REFERENCE [OUTLINE]]
set -uo pipefail
if [ $# -lt 1 ] || [ $# -gt 3 ]; then
    echo "usage: $0 LEF [REFERENCE [OUTLINE]]" >&2
    exit 2
fi

lef=$(realpath -m "$1")
root=$(dirname "$0")/..
# release 2.0's abstract is byte for byte release 1.2's below the reference's first line, so the reference
# gives release 2.0's pins
reference=$(realpath -m "${2:-$root/flow/reference/palila_rdm_r12.lef}")
outline=$(realpath -m "${3:-$root/flow/outline.tcl}")
cd "$root"

# the pin check must finish with its summary line, or it counts as failed
log=$(mktemp)
trap 'rm -f "$log"' EXIT
tclsh scripts/check_lef.tcl "$lef" "$reference" "$outline" > "$log" 2>&1
code=$?
cat "$log"
if [ "$code" -ne 0 ] || ! grep -q "^check_lef: all passed$" "$log"; then
    grep -q "^FAIL " "$log" || echo "FAIL lef_reference check stopped ($code) before its summary"
    exit 1
fi
