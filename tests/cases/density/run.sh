#!/usr/bin/env bash
# usage: tests/cases/density/run.sh WORK
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=$(realpath -m "${1:?usage: tests/cases/density/run.sh WORK}")
rm -rf "$work"
mkdir -p "$work"

if ! klayout -zz -r tests/cases/density/make_gds.py -rd out="$work" > "$work/make_gds.log" 2>&1 \
    || [ ! -s "$work/good.gds" ] || [ ! -s "$work/missing.gds" ]; then
    echo "FAIL density_cases: could not write the layouts, see $work/make_gds.log"
    exit 1
fi

failed=0
passed=0

# case, expected exit, line expected in the report or, where no report is written, in the log
check() {
    local name=$1 expected=$2 pattern=$3
    local report=$work/$name.txt log=$work/$name.log code found
    klayout -zz -r scripts/density_report.py -rd gds="$work/$name.gds" -rd top=palila_rdm -rd report="$report" \
        -rd threads=1 > "$log" 2>&1
    code=$?
    found=$( { [ -f "$report" ] && cat "$report"; cat "$log"; } | grep -E -m1 -- "$pattern")
    local expected_status=nonzero status=nonzero
    [ "$expected" -eq 0 ] && expected_status=0
    [ "$code" -eq 0 ] && status=0
    if [ "$status" != "$expected_status" ] || [ -z "$found" ]; then
        echo "FAIL density_cases: $name exited $code, expected $expected_status," \
            "with '$pattern' $([ -z "$found" ] && echo missing || echo found), see $log"
        failed=$((failed + 1))
    else
        echo "ok   density_cases: $name exited $code: $found"
        passed=$((passed + 1))
    fi
}

check good 0 "^density: PASS"
check margin 1 "^density: Activ global 35\.500% below 36\.0%"
check window 1 "^density: Metal3 window at 800, [0-9]+ um 15\.00% below 25\.0%"
check missing 1 "no Metal2 \(10/0\)"

echo "density_cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
