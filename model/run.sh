#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$here/../build/model}
mkdir -p "$build"

if ! command -v rumur >/dev/null; then
  echo "rumur not found (apt-get install rumur)" >&2
  exit 1
fi

passed=0
failed=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...], where EXPECT is pass or the
# text of the property that the run must violate
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$build/$name.m
  cp "$here/$model.m" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q "^  $constant : [0-9]*;" "$source"; then
      echo "FAIL $name: no constant $constant in $model.m"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $constant : [0-9]*;/  $constant : $value;/" "$source"
  done

  if ! rumur --quiet --colour off --threads 2 --output "$build/$name.c" "$source" ||
     ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL $name: verifier did not build"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1
  local status=$?
  local took=$((SECONDS - start))
  local explored
  explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1)

  if [ $status -eq 124 ]; then
    echo "FAIL $name: ran past five minutes"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
      echo "PASS $name: $explored in ${took} s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: $(grep -m1 -A2 'error trace for the error' "$build/$name.log" | tail -1 | sed 's/^\s*//')"
      echo "     trace in $build/$name.log"
      failed=$((failed + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
      echo "PASS $name: violates \"$expect\" as expected, $explored"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected a violation of \"$expect\""
      failed=$((failed + 1))
    fi
  fi
}

# smallest colliding size, then the serializer contract
check credit_link credit_link pass
check credit_link_contract credit_link pass CREDITS=10 RETURN_DELAY=7

# a credit returned one cycle after the contract, or two credits fewer, must break one word per cycle
check credit_link_late credit_link "one word per cycle while words wait" CREDITS=10 RETURN_DELAY=8
check credit_link_short credit_link "one word per cycle while words wait" CREDITS=8 RETURN_DELAY=7

check fifo_pipeline fifo_pipeline pass
check fifo_pipeline_depth8 fifo_pipeline pass DEPTH=8 SEQ=15

# a queue one entry short must leave a bubble behind a readable word
check fifo_pipeline_short_queue fifo_pipeline "keeps the queue non-empty" QUEUE=5

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
