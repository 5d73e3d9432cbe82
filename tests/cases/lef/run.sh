#!/usr/bin/env bash
# usage: tests/cases/lef/run.sh [WORK]
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/lef
reference=flow/reference/palila_rdm_r12.lef
outline=$cases/outline.tcl
work=$(realpath -m "${1:-build/tests/lef}")
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# the check must end as expected, with every line given
expect() {
    local name=$1 outcome=$2 lef=$3 outline=$4
    shift 4
    scripts/check_lef.sh "$lef" "$reference" "$outline" > "$work/$name.log" 2>&1
    local code=$?
    if { [ "$outcome" = pass ] && [ "$code" -ne 0 ]; } || { [ "$outcome" = fail ] && [ "$code" -eq 0 ]; }; then
        echo "FAIL $name: exit $code, expected to $outcome, see $work/$name.log"
        failed=$((failed + 1))
        return
    fi
    local pattern
    for pattern in "$@"; do
        if ! grep -Eq -- "$pattern" "$work/$name.log"; then
            echo "FAIL $name: no '$pattern' in $work/$name.log"
            failed=$((failed + 1))
            return
        fi
    done
    echo "ok   $name: $(grep -E "^(FAIL|check_lef)" "$work/$name.log" | tr -s ' ' | cut -c1-160 | paste -sd '|' | sed 's/|/ | /g')"
    passed=$((passed + 1))
}

# release 2.0's abstract moved into the slot, then one fault in each copy
if ! tclsh $cases/slot_abstract.tcl $reference $outline "$work/slot.lef" > "$work/slot.log" 2>&1 ||
    ! tclsh $cases/bad_abstracts.tcl "$work/slot.lef" "$work" > "$work/bad.log" 2>&1; then
    echo "FAIL lef_cases: could not write the abstracts, see $work/slot.log and $work/bad.log"
    exit 1
fi

expect lef_slot pass "$work/slot.lef" $outline \
    "^ok +lef_slot +MACRO palila_rdm CLASS BLOCK SIZE 1880 BY 1175, slot 1880 x 1175 um" \
    "^ok +lef_sides +110 south, 25 west$" "^ok +lef_order +110 south, 25 west in the reference's order" \
    "^ok +lef_supplies +VDD INOUT POWER TopMetal1 [0-9]+ shapes, VSS INOUT GROUND TopMetal1 [0-9]+ shapes" \
    "^check_lef: all passed$"

expect lef_swapped fail "$work/swapped.lef" $outline \
    "^FAIL lef_order +.*south edge after p1_lane\[5\]: hit_ready where the reference has hit_valid" \
    "^ok +lef_sides" "^check_lef: 1 failed$"
expect lef_wrong_side fail "$work/wrong_side.lef" $outline \
    "^FAIL lef_sides +110 south, 24 west, 1 north, 1 wrong: cfg_out on the north edge, reference west" \
    "^ok +lef_order +110 south, 24 west" "^check_lef: 1 failed$"
expect lef_wrong_size fail "$work/wrong_size.lef" $outline \
    "^FAIL lef_slot +.* SIZE 2123\.04 BY 1326\.78, slot 1880 x 1175 um" "^check_lef: 1 failed$"
expect lef_missing_pin fail "$work/missing_pin.lef" $outline \
    "^FAIL lef_names +136 pins, reference 137, missing: scan_out\[7\]$" "^ok +lef_order +110 south, 24 west" \
    "^check_lef: 1 failed$"

# supplies, and inputs that cannot be read
expect lef_supply_layer fail "$work/supply_layer.lef" $outline \
    "^FAIL lef_supplies +wrong: VSS INOUT GROUND Metal5, 0 of [0-9]+ shapes outside the outline \(reference INOUT GROUND TopMetal1\)" "^check_lef: 1 failed$"
expect lef_polygon fail "$work/polygon.lef" $outline \
    "^FAIL lef_reference +polygon\.lef: unread line [0-9]+ 'POLYGON "
expect lef_no_abstract fail "$work/none.lef" $outline "^FAIL lef_reference +.*/none\.lef missing or empty"
grep -v die_height $outline > "$work/outline.tcl"
expect lef_outline_height fail "$work/slot.lef" "$work/outline.tcl" "^FAIL lef_reference +outline\.tcl: no die_height"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
