#!/usr/bin/env bash
# usage: tests/cases/deserializer_proof/run.sh [WORK]
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/deserializer_proof
work=$(realpath -m "${1:-build/tests/deserializer_proof}")
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# the proof must exit non-zero with the line given
expect() {
    local name=$1 pattern=$2 log=$work/$1.log
    shift 2
    if "$@" > "$log" 2>&1; then
        echo "FAIL $name: the proof passed on a bad input, see $log"
        failed=$((failed + 1))
    elif ! grep -Eq -- "$pattern" "$log"; then
        echo "FAIL $name: no '$pattern' in $log"
        failed=$((failed + 1))
    else
        echo "ok   $name: $(grep "^PROOF FAIL" "$log")"
        passed=$((passed + 1))
    fi
}

proof=tests/formal/deserializer/run.sh

# slot 2 loaded with pair 1
expect slot_2_position "^PROOF FAIL deserializer: sby FAIL .*data_equal at step" \
    $proof --deserializer $cases/link_deserializer.sv --work "$work/slot_2_position"

# a word begun under one frame source completed under the other
expect frame_source "^PROOF FAIL deserializer: sby FAIL .*write_equal" \
    $proof --deserializer $cases/link_deserializer_one_source.sv --work "$work/frame_source"

# the same in the reference too, which only the one-source assertion sees
expect one_source "^PROOF FAIL deserializer: sby FAIL .*one_source" \
    $proof --deserializer $cases/link_deserializer_one_source.sv \
    --reference $cases/link_deserializer_r12_one_source.sv --work "$work/one_source"

# an induction too short to decide
expect undecided "^PROOF FAIL deserializer: sby UNKNOWN" \
    $proof --depth 2 --work "$work/undecided"

# no prover, and no design
expect no_sby "^PROOF FAIL deserializer: .*/no_sby not found" \
    env SBY="$work/no_sby" $proof --work "$work/no_sby_run"
expect no_design "^PROOF FAIL deserializer: missing or empty .*/none\.sv" \
    $proof --deserializer "$work/none.sv" --work "$work/no_design"

echo "deserializer proof cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
