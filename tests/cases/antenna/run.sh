#!/usr/bin/env bash
# usage: tests/cases/antenna/run.sh WORK
# The strict antenna check on small layouts of kit cells, and its report reader on broken reports.
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=$(realpath -m "${1:?usage: tests/cases/antenna/run.sh WORK}")
rm -rf "$work"
mkdir -p "$work"

if ! klayout -zz -r tests/cases/antenna/make_gds.py -rd out="$work" \
        -rd cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds" > "$work/make_gds.log" 2>&1 \
    || [ ! -s "$work/bad.gds" ] || [ ! -s "$work/stands.gds" ]; then
    echo "FAIL antenna_cases: could not write the layouts, see $work/make_gds.log"
    exit 1
fi

failed=0
passed=0

# case, expected exit, a line expected in the output, and the command
expect() {
    local name=$1 expected=$2 pattern=$3 log=$work/$1.log code found
    shift 3
    "$@" > "$log" 2>&1
    code=$?
    found=$(grep -E -m1 -- "$pattern" "$log")
    if [ "$code" -ne "$expected" ] || [ -z "$found" ]; then
        echo "FAIL antenna_cases: $name exited $code, expected $expected, with '$pattern'" \
            "$([ -z "$found" ] && echo missing || echo found), see $log"
        failed=$((failed + 1))
    else
        echo "ok   antenna_cases: $name exited $code: $found"
        passed=$((passed + 1))
    fi
}

layout() {
    expect "$1" "$2" "$3" scripts/check_antenna_strict.sh "$work/$1.gds" palila_rdm "$work/$1" 1
}

# a long Metal2 wire on an inverter's input; the same with a diode joined on Metal1; with the diode joined only
# on Metal3, which the kit's deck counts from Metal1 up; and a wire whose ratio stands below the tolerance
layout bad 1 "^FAIL  gate at \(0\.715, 0\.960\) in palila_rdm: ratio 249\.1 \(from Metal2"
layout good 0 "^antenna: 0 gates above the metal ratio limit of 200"
layout joined_high 1 "^FAIL  gate at \(0\.715, 0\.960\) in palila_rdm: ratio 249\.1 \(from Metal2"
layout stands 0 "^stands gate at \(0\.715, 0\.960\) in palila_rdm: ratio 207\.7"
# the bad layout with the work folder given relative to the repository, as make check-antenna gives it
expect relative_work 1 "^FAIL  gate at \(0\.715, 0\.960\) in palila_rdm: ratio 249\.1 \(from Metal2" \
    scripts/check_antenna_strict.sh "$work/bad.gds" palila_rdm "$(realpath -m --relative-to=. "$work/relative_work")" 1
expect no_layout 2 "^antenna: ERROR no layout" \
    scripts/check_antenna_strict.sh "$work/missing.gds" palila_rdm "$work/no_layout" 1
expect wrong_top 2 "^antenna: ERROR the deck did not run to its end" \
    scripts/check_antenna_strict.sh "$work/bad.gds" no_such_cell "$work/wrong_top" 1

# the reader on broken copies of the bad layout's report
report=$work/bad/antenna.lyrdb
if [ -s "$report" ]; then
    head -c 2000 "$report" > "$work/truncated.lyrdb"
    sed '0,/<categories>/s//<categories><category><name>Ant.x<\/name><description\/><categories\/><\/category>/' \
        "$report" > "$work/unknown.lyrdb"
    sed '0,/<name>Ant.g<\/name>/s//<name>Ant.gone<\/name>/' "$report" > "$work/renamed.lyrdb"
    python3 - "$report" "$work/no_ratio.lyrdb" <<'PY'
import sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(text.replace("[#sum_m1_m2] float:", "[#sum_m1_m2x] float:", 1))
PY
    sed 's/float: 249\.[0-9]*/float: many/' "$report" > "$work/unread.lyrdb"
    expect truncated 2 "^antenna: ERROR cannot read" python3 scripts/antenna_report.py "$work/truncated.lyrdb" "$work/truncated.txt"
    expect unknown 2 "^antenna: ERROR .* has categories the check does not know: Ant.x" \
        python3 scripts/antenna_report.py "$work/unknown.lyrdb" "$work/unknown.txt"
    expect renamed 2 "^antenna: ERROR .* lacks the deck's categories Ant.g" \
        python3 scripts/antenna_report.py "$work/renamed.lyrdb" "$work/renamed.txt"
    expect no_ratio 2 "^antenna: ERROR item of Ant.b_Metal2 in palila_rdm without its value sum_m1_m2" \
        python3 scripts/antenna_report.py "$work/no_ratio.lyrdb" "$work/no_ratio.txt"
    expect unread 2 "^antenna: ERROR unread value" \
        python3 scripts/antenna_report.py "$work/unread.lyrdb" "$work/unread.txt"
else
    echo "FAIL antenna_cases: no report of the bad layout to break"
    failed=$((failed + 1))
fi

echo "antenna_cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
