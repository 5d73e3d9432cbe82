#!/usr/bin/env bash
# usage: tests/cases/spare_leaves/run.sh GOOD_DB WORK
set -uo pipefail
cd "$(dirname "$0")/../../.."

good=$(realpath "$1")
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# case, then the line that the check must print on it; TARGET is the flop or group that the case edits
cases=(
    "no_property|^FAIL TARGET +no spare_leaf property$"
    "eighth_sink|^FAIL TARGET +leaf .* 8 sinks, at most 7 with 1 place reserved: "
    "clock_on_leaf|^FAIL TARGET +CLK on clknet_[^ ]*, not spare_g[0-9]+_low3$"
    "lone_flop|^FAIL groups +1 of [0-9]+ groups without two spare flops: TARGET \(1\)$"
    "missing_db|^FAIL database +.*does not exist$"
    "truncated_db|^\[ERROR ORD-0054\] odb file .* is invalid"
)

for entry in "${cases[@]}"; do
    name=${entry%%|*}
    pattern=${entry#*|}
    database=$work/$name.odb
    if [ "$name" != missing_db ]; then
        if ! CASE=$name GOOD_DB=$good BAD_DB=$database TARGET=$work/$name.target \
            openroad -no_init -exit -threads 1 tests/cases/spare_leaves/mutate.tcl > "$work/${name}_mutate.log" 2>&1; then
            echo "FAIL $name: could not write the bad database, see $work/${name}_mutate.log"
            failed=$((failed + 1))
            continue
        fi
    fi
    if [ -f "$work/$name.target" ]; then
        pattern=${pattern//TARGET/$(cat "$work/$name.target")}
    fi
    if SPARE_DB=$database openroad -no_init -exit -threads 1 scripts/check_spare_leaves.tcl > "$work/$name.log" 2>&1; then
        echo "FAIL $name: check_spare_leaves passed on the bad database"
        failed=$((failed + 1))
    elif ! grep -Eq -- "$pattern" "$work/$name.log"; then
        echo "FAIL $name: no '$pattern' in $work/$name.log"
        failed=$((failed + 1))
    else
        echo "ok   $name: $(grep -E -m1 -- "$pattern" "$work/$name.log" | tr -s ' ' | cut -c1-160)"
        passed=$((passed + 1))
    fi
    rm -f "$database"
done

# an ECO's edit list names its register, which must be back on its own leaf, on the ungated clk tree and
# within the leaf's eight sinks
eco_check() {
    local name=$1 database=$2 list=$3 pattern=$4
    if SPARE_DB=$database SPARES_USED=$list openroad -no_init -exit -threads 1 scripts/check_spare_leaves.tcl > "$work/$name.log" 2>&1; then
        if [ "$pattern" = pass ] && grep -q "^check_spare_leaves: all passed$" "$work/$name.log"; then
            echo "ok   $name: $(grep "^ok   register" "$work/$name.log" | tr -s ' ' | cut -c1-200)"
            passed=$((passed + 1))
        else
            echo "FAIL $name: check_spare_leaves passed on the bad database"
            failed=$((failed + 1))
        fi
    elif [ "$pattern" = pass ]; then
        echo "FAIL $name: check_spare_leaves refused it, see $work/$name.log"
        failed=$((failed + 1))
    elif ! grep -Eq -- "$pattern" "$work/$name.log"; then
        echo "FAIL $name: no '$pattern' in $work/$name.log"
        failed=$((failed + 1))
    else
        echo "ok   $name: $(grep -E -m1 -- "$pattern" "$work/$name.log" | tr -s ' ' | cut -c1-200)"
        passed=$((passed + 1))
    fi
}

for name in register_leaf register_gated register_full clock_on_leaf; do
    if ! CASE=$name GOOD_DB=$good BAD_DB=$work/$name.odb TARGET=$work/$name.target \
        openroad -no_init -exit -threads 1 tests/cases/spare_leaves/mutate.tcl > "$work/${name}_mutate.log" 2>&1; then
        echo "FAIL $name: could not write the database, see $work/${name}_mutate.log"
        failed=$((failed + 1))
        touch "$work/$name.target"
    fi
done
register=$(cat "$work/register_leaf.target")
other=$(cat "$work/clock_on_leaf.target")
printf 'spare %s\nregister %s\n' "$register" "$register" > "$work/edit.txt"
printf 'register %s\n' "$other" > "$work/edit_other.txt"
printf 'spare %s\n' "$register" > "$work/no_register.txt"
printf 'register %s now\n' "$register" > "$work/unread.txt"

eco_check eco_register "$work/register_leaf.odb" "$work/edit.txt" pass
eco_check eco_off_leaf "$good" "$work/edit.txt" "^FAIL $register +register CLK on spare_g[0-9]+_low3, not on its leaf \S+$"
eco_check eco_gated "$work/register_gated.odb" "$work/edit.txt" "^FAIL register +$register leaf \S+ on \S+, \S+ \(sg13g2_slgcp_1\) between clk and the leaf, 0 buffers"
eco_check eco_full "$work/register_full.odb" "$work/edit.txt" "^FAIL $register +leaf .* 9 sinks, at most 8 with 0 places reserved: "
eco_check eco_port_clock "$work/clock_on_leaf.odb" "$work/edit_other.txt" "^FAIL register +$other leaf .* from port p[0-3]_clk .*, not from clk$"
eco_check eco_no_list "$good" "$work/none.txt" "^FAIL spares_used +none\.txt: missing$"
eco_check eco_no_register "$good" "$work/no_register.txt" "^FAIL spares_used +no_register\.txt: 0 register lines, 1 expected$"
eco_check eco_unread "$good" "$work/unread.txt" "^FAIL spares_used +unread\.txt: line 1 unread 'register $register now'"
rm -f "$work"/register_*.odb "$work/clock_on_leaf.odb"

# the good database passes
if SPARE_DB=$good openroad -no_init -exit -threads 1 scripts/check_spare_leaves.tcl > "$work/good.log" 2>&1 \
    && grep -q "^check_spare_leaves: all passed$" "$work/good.log"; then
    echo "ok   good: $(grep "^ok   leaves" "$work/good.log" | tr -s ' ')"
    passed=$((passed + 1))
else
    echo "FAIL good: check_spare_leaves refused $good, see $work/good.log"
    failed=$((failed + 1))
fi

echo "spare_leaves cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
