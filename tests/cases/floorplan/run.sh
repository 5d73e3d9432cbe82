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

# the floorplan check must fail, say why in every line given, and fail for no other reason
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
    local line matched
    while read -r line; do
        matched=0
        for pattern in "$@"; do
            if grep -Eq -- "$pattern" <<< "$line"; then
                matched=1
            fi
        done
        if [ "$matched" -eq 0 ]; then
            echo "FAIL $name: unexpected '$(cut -c1-160 <<< "$line")' in $work/$name.log"
            failed=$((failed + 1))
            return
        fi
    done < <(grep -E "^FAIL" "$work/$name.log")
    echo "ok   $name: $(grep -E "^FAIL" "$work/$name.log" | tr -s ' ' | cut -c1-200 | paste -sd '|' | sed 's/|/ | /g')"
    passed=$((passed + 1))
}

cases="bank topmetal1 metal5 metal5_short metal5_long group_missing group_site group_row spare_extra spare_output spare_tie spare_diode spare_used"
for case in $cases; do
    if ! CASE=$case GOOD_DB=$good BAD_DB=$work/$case.odb openroad -no_init -exit -threads 1 tests/cases/floorplan/mutate.tcl \
        > "$work/${case}_mutate.log" 2>&1 || [ ! -s "$work/$case.odb" ]; then
        echo "FAIL floorplan_$case: could not write the bad database, see $work/${case}_mutate.log"
        failed=$((failed + 1))
    fi
done

# a moved bank takes its strap offsets along and pushes its halo over placed cells
PLACED_DB=$work/bank.odb expect floorplan_bank \
    "^FAIL banks +1 of 8 differ: port 2 bank 1: \S+ at 1396\.720 957\.780, reference \S+ at 1386\.720 957\.780" \
    "^FAIL halos +[0-9]+ cells inside a 10\.00 um halo" \
    "^FAIL metal5_extents +31 differences .*: port 2 bank 1 VDD at y 6\.000 from -5\.740 to 402\.380"
PLACED_DB=$work/topmetal1.odb expect floorplan_topmetal1 \
    "^FAIL topmetal1_straps +[0-9]+ straps .* 1 off the grid, first VDD at x [0-9.]+, 1 missing, first VDD at x "
PLACED_DB=$work/metal5.odb expect floorplan_metal5 \
    "^FAIL metal5_straps +1 of 8 banks differ: port [0-3] bank [01] VDD straps (10|14)\.000 um apart" \
    "^FAIL metal5_extents +2 differences .*: port [0-3] bank [01] no VDD at y [0-9.]+ .*; port [0-3] bank [01] extra VDD at y "
PLACED_DB=$work/metal5_short.odb expect floorplan_metal5_short \
    "^FAIL metal5_extents +1 differences .*: port 1 bank 0 VSS at y 12\.000 from 9\.880 to 410\.140 \(400\.26 um\), reference from 9\.880 to 412\.140 \(402\.26 um\)$"
PLACED_DB=$work/metal5_long.odb expect floorplan_metal5_long \
    "^FAIL metal5_extents +1 differences .*: port 0 bank 0 VDD at y 42\.000 from 4\.260 to 412\.380 \(408\.12 um\), reference from 88\.100 to 392\.700 \(304\.60 um\)$"

# spare groups: a missing channel group also leaves channel sites beyond the reach
PLACED_DB=$work/group_missing.odb expect floorplan_group_missing \
    "^FAIL spare_groups +1 of 53 groups differ: group 45 missing$" \
    "^FAIL spare_reach +largest distance .* 1[2-9][0-9]\.[0-9]+ um at .*, limit 120 um"
PLACED_DB=$work/group_site.odb expect floorplan_group_site \
    "^FAIL spare_groups +1 of 53 groups differ: group 20 moved 0\.480 0\.000 um with its 21 cells$"
PLACED_DB=$work/group_row.odb expect floorplan_group_row \
    "^FAIL spare_groups +1 of 53 groups differ: group 52 moved 0\.000 -3\.780 um with its 21 cells, 21 of them in another orientation$"
PLACED_DB=$work/spare_extra.odb expect floorplan_spare_extra \
    "^FAIL spare_cells +1 differences .*: spare_g52_inv2 not in the reference$"
PLACED_DB=$work/spare_output.odb expect floorplan_spare_output \
    "^FAIL spare_outputs +1 connected: spare_g05_nand0 Y on eco_fix$"
PLACED_DB=$work/spare_tie.odb expect floorplan_spare_tie \
    "^FAIL spare_outputs +1 connected: spare_g06_tie0 L_LO reaches spare_g07_inv0 A$"
PLACED_DB=$work/spare_diode.odb expect floorplan_spare_diode \
    "^FAIL spare_outputs +1 connected: spare_g08_diode0 A on spare_g08_low2$"

# an ECO's edit list: the cells that it names may be connected, every other spare output stays open, and an
# unread list allows none. An empty list changes nothing but its own line.
: > "$work/empty.txt"
if PLACED_DB=$good SPARES_USED=$work/empty.txt check floorplan_spares_empty \
    && diff <(grep -v "^ok   spares_used " "$work/floorplan_spares_empty.log") "$work/good.log" > "$work/floorplan_spares_empty.diff"; then
    echo "ok   floorplan_spares_empty: $(grep "^ok   spares_used " "$work/floorplan_spares_empty.log" | tr -s ' '), the rest as without a list"
    passed=$((passed + 1))
else
    echo "FAIL floorplan_spares_empty: an empty edit list changed the check, see $work/floorplan_spares_empty.diff"
    failed=$((failed + 1))
fi
printf 'spare spare_g05_nand0\nspare spare_g05_flop0\nregister spare_g05_flop0\n' > "$work/used.txt"
if PLACED_DB=$work/spare_used.odb SPARES_USED=$work/used.txt check floorplan_spares_used; then
    echo "ok   floorplan_spares_used: $(grep "^ok   spare_outputs " "$work/floorplan_spares_used.log" | tr -s ' ' | cut -c1-200)"
    passed=$((passed + 1))
else
    echo "FAIL floorplan_spares_used: check_floorplan refused the listed spare cells"
    grep "^FAIL" "$work/floorplan_spares_used.log"
    failed=$((failed + 1))
fi
printf 'spare spare_g05_nand0\n' > "$work/nand_only.txt"
PLACED_DB=$work/spare_used.odb SPARES_USED=$work/nand_only.txt expect floorplan_spares_unlisted \
    "^FAIL spare_outputs +1 connected: spare_g05_flop0 Q on eco_fix_in$"
printf 'spare spare_g05_nand0\nspare_g05_flop0\n' > "$work/unread_list.txt"
PLACED_DB=$work/spare_used.odb SPARES_USED=$work/unread_list.txt expect floorplan_spares_unread \
    "^FAIL spares_used +unread_list\.txt: line 2 unread 'spare_g05_flop0'$" "^FAIL spare_outputs +2 connected: "
PLACED_DB=$work/spare_used.odb SPARES_USED=$work/none.txt expect floorplan_spares_missing \
    "^FAIL spares_used +none\.txt: missing$" "^FAIL spare_outputs +2 connected: "
printf 'spare spare_g05_nand7\n' > "$work/unknown.txt"
PLACED_DB=$good SPARES_USED=$work/unknown.txt expect floorplan_spares_unknown \
    "^FAIL spares_used +unknown\.txt: line 1 names spare_g05_nand7, not a spare cell$"
for case in $cases; do
    rm -f "$work/$case.odb"
done

# the reference itself: gone, with a line it cannot read, and without a record
PLACED_DB=$good FLOORPLAN_REFERENCE=$work/none.txt expect floorplan_missing \
    "^FAIL reference +none\.txt: missing" "^FAIL not_checked +units, .*banks"
sed '/^bank port 2 bank 1 /s/ R0$/ R0 moved/' flow/reference/floorplan_r31.txt > "$work/unread.txt"
PLACED_DB=$good FLOORPLAN_REFERENCE=$work/unread.txt expect floorplan_unread \
    "^FAIL reference +unread\.txt: line [0-9]+ unread 'bank port 2 bank 1 .* R0 moved'" "^FAIL not_checked "
sed '/^strap TopMetal1 /d' flow/reference/floorplan_r31.txt > "$work/norecord.txt"
PLACED_DB=$good FLOORPLAN_REFERENCE=$work/norecord.txt expect floorplan_norecord \
    "^FAIL reference +norecord\.txt: no 'strap TopMetal1' record" "^FAIL not_checked "
sed '/^spare group /d' flow/reference/floorplan_r31.txt > "$work/nogroup.txt"
PLACED_DB=$good FLOORPLAN_REFERENCE=$work/nogroup.txt expect floorplan_nogroup \
    "^FAIL reference +nogroup\.txt: no 'spare group' record" "^FAIL not_checked "
sed '/^spare group 7 /d' flow/reference/floorplan_r31.txt > "$work/onegroup.txt"
PLACED_DB=$good FLOORPLAN_REFERENCE=$work/onegroup.txt expect floorplan_onegroup \
    "^FAIL reference +onegroup\.txt: spare cell spare_g07_tie0 without its group's record" "^FAIL not_checked "

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
