#!/usr/bin/env bash
# usage: tests/cases/floorplan/run.sh GOOD_DB WORK
set -uo pipefail
cd "$(dirname "$0")/../../.."

good=$(realpath "$1")
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

check() {
    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl > "$work/$1.log" 2>&1
}

# the good database passes, or the bad cases below prove nothing
if PLACED_DB=$good check good; then
    echo "ok   floorplan_good: $(tail -1 "$work/good.log")"
    passed=$((passed + 1))
else
    echo "FAIL floorplan_good: check_floorplan failed on $good"
    grep "^FAIL" "$work/good.log"
    failed=$((failed + 1))
fi

# the floorplan check must fail, and say why in every line given
expect() {
    local name=$1
    shift
    if check "$name"; then
        echo "FAIL $name: check_floorplan passed on a bad input"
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
    echo "ok   $name: $(grep -E "^FAIL" "$work/$name.log" | tr -s ' ' | cut -c1-200 | paste -sd '|' | sed 's/|/ | /g')"
    passed=$((passed + 1))
}

for case in bank topmetal1 metal5; do
    if ! CASE=$case GOOD_DB=$good BAD_DB=$work/$case.odb openroad -no_init -exit -threads 1 tests/cases/floorplan/mutate.tcl \
        > "$work/${case}_mutate.log" 2>&1 || [ ! -s "$work/$case.odb" ]; then
        echo "FAIL floorplan_$case: could not write the bad database, see $work/${case}_mutate.log"
        failed=$((failed + 1))
    fi
done
PLACED_DB=$work/bank.odb expect floorplan_bank \
    "^FAIL banks +1 of 8 differ: port 2 bank 1: \S+ at 1396\.720 957\.780, reference \S+ at 1386\.720 957\.780"
PLACED_DB=$work/topmetal1.odb expect floorplan_topmetal1 \
    "^FAIL topmetal1_straps +[0-9]+ straps .* 1 off the grid, first VDD at x [0-9.]+, 1 missing, first VDD at x "
PLACED_DB=$work/metal5.odb expect floorplan_metal5 \
    "^FAIL metal5_straps +1 of 8 banks differ: port [0-3] bank [01] VDD straps (10|14)\.000 um apart"
rm -f "$work/bank.odb" "$work/topmetal1.odb" "$work/metal5.odb"

# the reference itself: gone, with a line it cannot read, and without a record
PLACED_DB=$good FLOORPLAN_REFERENCE=$work/none.txt expect floorplan_missing \
    "^FAIL reference +none\.txt: missing" "^FAIL not_checked +units, .*banks"
sed '/^bank port 2 bank 1 /s/ R0$/ R0 moved/' flow/reference/floorplan_r30.txt > "$work/unread.txt"
PLACED_DB=$good FLOORPLAN_REFERENCE=$work/unread.txt expect floorplan_unread \
    "^FAIL reference +unread\.txt: line [0-9]+ unread 'bank port 2 bank 1 .* R0 moved'"
sed '/^strap TopMetal1 /d' flow/reference/floorplan_r30.txt > "$work/norecord.txt"
PLACED_DB=$good FLOORPLAN_REFERENCE=$work/norecord.txt expect floorplan_norecord \
    "^FAIL reference +norecord\.txt: no 'strap TopMetal1' record"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
