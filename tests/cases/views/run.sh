#!/usr/bin/env bash
# usage: tests/cases/views/run.sh [GOOD_VIEWS [WORK]], by default build/views as make views writes it
set -uo pipefail
cd "$(dirname "$0")/../../.."

good=$(realpath "${1:-build/views}")
final_def=${FINAL_DEF:-${PNR_DIR:-$PWD/build/pnr}/6_final.def}
cases=tests/cases/views
work=${2:-build/tests/views}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# the check must fail, and say why in every line given
expect() {
    local name=$1 log=$2
    shift 2
    if "${command[@]}" > "$log" 2>&1; then
        echo "FAIL $name: passed on a bad input"
        failed=$((failed + 1))
        return
    fi
    local pattern
    for pattern in "$@"; do
        if ! grep -Eq -- "$pattern" "$log"; then
            echo "FAIL $name: no '$pattern' in $log"
            failed=$((failed + 1))
            return
        fi
    done
    echo "ok   $name"
    passed=$((passed + 1))
}

if ! tclsh $cases/edit_views.tcl "$good" "$work/bad" "$final_def" > "$work/edit.log" 2>&1; then
    echo "FAIL views_cases: could not write the bad views, see $work/edit.log"
    exit 1
fi

command=(scripts/check_views.sh --views "$work/bad" --out "$work/timing" --only "files timing" --corners slow --modes "func shift")
expect views_timing "$work/timing.log" \
    "FAIL files: palila_rdm_slow_shift_min.lib missing" \
    "FAIL timing shift slow: the model session stopped" \
    "outside: setup +hit_valid rise +clk +rise .*difference -0\.(09|10)" \
    "outside: hold +out_credit rise +clk +rise .*difference -0\.0(09|10)" \
    "outside: hold +cfg_in .*only in flat timing" \
    "outside: clock_cap +p0_clk" \
    "outside: output_min +out_data" \
    "FAIL timing func slow"

command=(scripts/check_views.sh --views "$work/bad" --out "$work/layout" --def "$final_def" --only layout)
expect views_layout "$work/layout.log" \
    "FAIL lef_size " \
    "FAIL lef_pins .*hit_valid" \
    "FAIL lef_supply .*VDD:Metal5" \
    "FAIL lef_obstructions .*Metal4" \
    "FAIL lef_topmetal2 .*TopMetal2" \
    "FAIL pins_files .*palila_rdm_pins_hit_bus.txt is not" \
    "FAIL pins_hit_bus .*order breaks after hit_ready" \
    "FAIL pins_west .*on Metal3, not Metal2"

command=(scripts/check_views.sh --views "$work/bad/hole" --out "$work/hole" --def "$final_def" --only layout)
expect views_lef_hole "$work/hole.log" \
    "FAIL lef_obstructions +open area by layer: Metal3 0\.[0-9]+%$"

command=(scripts/check_views.sh --views "$work/bad/unstated" --out "$work/unstated" --def "$final_def" --only layout)
expect views_lef_statement "$work/unstated.log" \
    "FAIL lef_statement "

command=(scripts/check_views.sh --views "$work/bad/moved_pin" --out "$work/moved_pin" --only reference)
expect views_lef_reference "$work/moved_pin.log" \
    "FAIL lef_order .*order breaks on the south edge .*hit_(valid|ready)"

command=(scripts/check_views.sh --views "$work/bad/no_lef" --out "$work/no_lef" --only reference)
expect views_lef_missing "$work/no_lef.log" \
    "FAIL lef_reference +.*/no_lef/palila_rdm.lef missing or empty"

command=(scripts/check_views.sh --views "$good" --out "$work/def" --def "$work/bad/pins_only.def" --only layout)
expect views_def "$work/def.log" \
    "FAIL lef_pins .*out_data\[[01]\]" \
    "FAIL pins_south .*order breaks" \
    "FAIL pins_output_bus .*order breaks"

mkdir -p "$work/gds"
if "${PYTHON_EXE:-python3}" $cases/bad_gds.py "$work/gds/palila_rdm.gds" > "$work/gds_write.log" 2>&1; then
    command=(scripts/check_views.sh --views "$work/gds" --out "$work/gds/check" --only gds)
    expect views_gds "$work/gds.log" \
        "FAIL gds_top .*palila_rdm_copy" \
        "FAIL gds_banks +7 placements" \
        "FAIL gds_other_macros .*512x64" \
        "FAIL gds_512x64 " \
        "FAIL gds_topmetal2 +1 shapes"
else
    echo "FAIL views_gds: could not write the bad GDS, see $work/gds_write.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
