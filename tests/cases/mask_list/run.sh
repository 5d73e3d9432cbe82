#!/usr/bin/env bash
# usage: tests/cases/mask_list/run.sh WORK
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=$(realpath -m "${1:?usage: tests/cases/mask_list/run.sh WORK}")
layers=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}/sg13g2.lyp
rm -rf "$work"
mkdir -p "$work"

if [ ! -s "$layers" ]; then
    echo "FAIL mask_list_cases: no layer properties $layers"
    exit 1
fi
if ! klayout -zz -r tests/cases/mask_list/make_gds.py -rd out="$work" > "$work/make_gds.log" 2>&1 \
    || [ ! -s "$work/base.gds" ] || [ ! -s "$work/grouped.gds" ]; then
    echo "FAIL mask_list_cases: could not write the layouts, see $work/make_gds.log"
    exit 1
fi

failed=0
passed=0

# case, GDS against base.gds, pass or fail, then lines that the report (or, on a failure, the log) must hold
check() {
    local name=$1 gds=$2 outcome=$3 properties=$layers
    shift 3
    [ "$name" = bad_layers ] && properties=$work/bad.lyp
    local report=$work/$name.txt log=$work/$name.log code
    klayout -zz -r scripts/mask_list.py -rd reference="$work/base.gds" -rd gds="$gds" -rd top=palila_rdm \
        -rd layers="$properties" -rd report="$report" -rd threads=1 > "$log" 2>&1
    code=$?
    local output=$log
    [ "$outcome" = pass ] && output=$report
    local problem=
    if [ "$outcome" = pass ] && { [ "$code" -ne 0 ] || ! grep -q "^mask_list: pass, " "$report" 2> /dev/null; }; then
        problem="exited $code without its pass line"
    elif [ "$outcome" = fail ] && { [ "$code" -eq 0 ] || grep -q "^mask_list: pass" "$log" || [ -e "$report" ]; }; then
        problem="exited $code on a bad input, or wrote a pass line or a report"
    fi
    local pattern
    for pattern in "$@"; do
        [ -n "$problem" ] && break
        grep -Eq -- "$pattern" "$output" 2> /dev/null || problem="no '$pattern'"
    done
    if [ -n "$problem" ]; then
        echo "FAIL mask_list_cases: $name $problem, see $log"
        failed=$((failed + 1))
    else
        echo "ok   mask_list_cases: $name: $(grep -E "^mask_list: (pass|FAIL)" "$output" | head -1)"
        passed=$((passed + 1))
    fi
}

# a layer row: name, shapes before and after, XOR polygons, XOR area and unmatched texts
row() {
    printf '^%s +[0-9]+/[0-9]+ +%s +%s +%s +%s +%s$' "$@"
}

check same "$work/same.gds" pass \
    "^layers that differ$" "^none$" "mask_list: pass, [0-9]+ layers compared in [0-9]+ s, 0 differ on 0 masks$"
check flat "$work/flat.gds" pass \
    "mask_list: pass, [0-9]+ layers compared in [0-9]+ s, 0 differ on 0 masks$"
check metal2_box "$work/metal2_box.gds" pass \
    "$(row Metal2.drawing 2 3 1 12.000 0)" \
    "^Metal2 +Metal2.drawing$" \
    "mask_list: pass, 7 layers compared in [0-9]+ s, 1 differ on 1 mask: Metal2$"
check grouped "$work/grouped.gds" pass \
    "$(row Metal2.drawing 2 3 1 12.000 0)" \
    "$(row Metal2.filler 1 1 2 10.000 0)" \
    "$(row Metal2.text 1 1 0 0.000 2)" \
    "$(row Via1.drawing 1 2 1 0.036 0)" \
    "$(row Metal3.drawing 0 1 1 2.000 0)" \
    "^Metal2 +Metal2.drawing, Metal2.filler, Metal2.text$" \
    "^Via1 +Via1.drawing$" \
    "^Metal3 +Metal3.drawing$" \
    "mask_list: pass, 8 layers compared in [0-9]+ s, 5 differ on 3 masks: Metal2, Via1, Metal3$"
check moved_cell "$work/moved_cell.gds" pass \
    "$(row Activ.drawing 2 2 2 4.000 0)" \
    "$(row Metal1.drawing 4 4 4 2.000 0)" \
    "mask_list: pass, 7 layers compared in [0-9]+ s, 2 differ on 2 masks: Activ, Metal1$"
check no_top "$work/no_top.gds" fail "mask_list: FAIL, no cell palila_rdm in .*no_top.gds"
check unreadable "$work/unreadable.gds" fail "mask_list: FAIL, cannot read .*unreadable.gds"
check missing "$work/missing.gds" fail "mask_list: FAIL, no GDS .*missing.gds"
check bad_layers "$work/same.gds" fail "mask_list: FAIL, cannot read the layer properties .*bad.lyp"

echo "mask_list_cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
