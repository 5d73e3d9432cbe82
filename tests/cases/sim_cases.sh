#!/usr/bin/env bash
# usage: tests/cases/sim_cases.sh [WORK_DIR]
# The scan shift and four-state simulations must each fail on their bad inputs, with the line given.
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(realpath -m "${1:-build/tests/sim_cases}")
pnr=${PNR_DIR:-$PWD/build/pnr}
cases=tests/cases
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# the command must exit non-zero and print the pattern
expect() {
    local name=$1 pattern=$2 log=$work/$1.log
    shift 2
    if "$@" > "$log" 2>&1; then
        echo "FAIL $name: passed on a bad input, see $log"
        failed=$((failed + 1))
    elif ! grep -Eq -- "$pattern" "$log"; then
        echo "FAIL $name: no '$pattern' in $log"
        failed=$((failed + 1))
    else
        echo "ok   $name"
        passed=$((passed + 1))
    fi
}

# scan shift: faulty copies of the stitched database, and a chain list one flop short
for case in falling_inside open_chain; do
    if ! STITCHED_DB=$pnr/3_4_stitch.odb BAD_DB=$work/$case.odb \
        openroad -no_init -exit "$cases/scan_shift/$case.tcl" > "$work/${case}_mutate.log" 2>&1; then
        echo "FAIL scan_shift_$case: could not build the bad input, see $work/${case}_mutate.log"
        failed=$((failed + 1))
        continue
    fi
    expect "scan_shift_$case" "SCAN SHIFT FAIL|FAIL scan shift" \
        scripts/scan_shift_sim.sh "$work/$case.odb" "$pnr/3_4_stitch_chains.txt" "$work/$case"
done
awk -f "$cases/scan_shift/short_list.awk" "$pnr/3_4_stitch_chains.txt" > "$work/short_list.txt"
expect scan_shift_short_list "SCAN SHIFT FAIL|FAIL scan shift" \
    scripts/scan_shift_sim.sh "$pnr/3_4_stitch.odb" "$work/short_list.txt" "$work/short_list"

# four-state: the ring's reset taken out of a copy of the RTL
mkdir -p "$work/rtl_unreset"
cp rtl/*.sv "$work/rtl_unreset/"
if ! patch -s -d "$work/rtl_unreset" -p2 < "$cases/four_state/ring_unreset.patch" > "$work/patch.log" 2>&1; then
    echo "FAIL four_state_ring_unreset: the patch does not apply, see $work/patch.log"
    failed=$((failed + 1))
else
    expect four_state_ring_unreset "FOUR STATE FAIL" \
        scripts/four_state_sim.sh --rtl "$work/rtl_unreset" --work "$work/four_state"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
