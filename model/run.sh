#!/usr/bin/env bash
# Scatter bank model checks

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
work=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$work"

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL model: $tool not found"
    exit 1
  fi
done

failures=0

# Copy a model into the work area with some constants replaced.
variant() {
  local source=$1 name=$2
  shift 2
  cp "$here/$source.m" "$work/$name.m" || return 1
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $constant: .*;$" "$work/$name.m"; then
      echo "  constant $constant not found in $source.m"
      return 1
    fi
    sed -i "s/^  $constant: .*;$/  $constant: $value;/" "$work/$name.m"
  done
}

# Generate, compile and run one verifier, leaving its log in the work area.
check() {
  local name=$1
  local log=$work/$name.log
  rumur --threads 4 --pack-state off --set-capacity 268435456 \
    "$work/$name.m" --output "$work/$name.c" >"$log" 2>&1 || return 2
  gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >>"$log" 2>&1 || return 2
  local start=$SECONDS
  timeout "$limit" "$work/$name" >>"$log" 2>&1
  local status=$?
  elapsed=$((SECONDS - start))
  [ $status -eq 124 ] && return 3
  return $status
}

summary() {
  grep -A2 'State Space Explored' "$work/$1.log" | tail -1 \
    | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.$//'
}

first_error() {
  grep -m1 -A2 'error trace for the error' "$work/$1.log" | tail -1 \
    | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //'
}

# Run a configuration that must hold.
expect_pass() {
  local source=$1 name=$2
  shift 2
  echo "checking $name ..."
  if ! variant "$source" "$name" "$@"; then
    echo "FAIL $name: configuration not built"
    failures=$((failures + 1))
    return
  fi
  check "$name"
  local status=$?
  if [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
    echo "PASS $name: $(summary "$name"), ${elapsed} s"
  elif [ $status -eq 2 ]; then
    echo "FAIL $name: verifier not built, see $work/$name.log"
    failures=$((failures + 1))
  elif [ $status -eq 3 ]; then
    echo "FAIL $name: over $limit s"
    failures=$((failures + 1))
  else
    echo "FAIL $name: $(first_error "$name"), see $work/$name.log"
    failures=$((failures + 1))
  fi
}

# Run a mutated configuration that must be caught with one of the given
# messages, separated by "|". Threads race, so the first error found varies.
expect_error() {
  local source=$1 name=$2 messages=$3
  shift 3
  echo "checking $name, expecting \"$messages\" ..."
  if ! variant "$source" "$name" "$@"; then
    echo "FAIL $name: configuration not built"
    failures=$((failures + 1))
    return
  fi
  check "$name"
  local status=$?
  local found matched=no message
  found=$(first_error "$name")
  IFS='|' read -ra choices <<<"$messages"
  for message in "${choices[@]}"; do
    [[ "$found" == *"$message"* ]] && matched=yes
  done
  if [ $status -eq 1 ] && [ $matched = yes ]; then
    echo "PASS $name: found \"$found\", $(summary "$name")"
  elif [ $status -eq 2 ]; then
    echo "FAIL $name: verifier not built, see $work/$name.log"
    failures=$((failures + 1))
  elif [ $status -eq 0 ]; then
    echo "FAIL $name: no error found, so the check cannot fail"
    failures=$((failures + 1))
  else
    echo "FAIL $name: found \"$found\" instead, see $work/$name.log"
    failures=$((failures + 1))
  fi
}

# message model
forwarding="stale read data used|same-cycle write used|data:|order:|quiet memory"
expect_pass bank_messages messages
expect_error bank_messages messages_no_forwarding "$forwarding" \
  FORWARD=false
expect_error bank_messages messages_short_table "$forwarding" \
  TABLE_DEPTH=1
expect_error bank_messages messages_extra_credit "drain-data for a full output buffer" \
  "CREDITS=DEPTH + 1"

# pipeline model, write at t+3 and at t+4
forwarding="stale read data used|same-edge write used|data:|order:|quiet SRAM word"
expect_pass bank_pipeline pipeline_write_t3
expect_pass bank_pipeline pipeline_write_t4 \
  WRITE_STAGE=4 TABLE_DEPTH=4 PIXELS=2
expect_pass bank_pipeline pipeline_drain_rate \
  SINK_ALWAYS_READY=true WORDS=4
expect_pass bank_pipeline pipeline_transfer_credit \
  CREDIT_OUTPUT_REGISTER=true PIXELS=2
expect_pass bank_pipeline pipeline_transfer_credit_rate \
  CREDIT_OUTPUT_REGISTER=true SINK_ALWAYS_READY=true WORDS=4 DEPTH=3

expect_error bank_pipeline pipeline_no_forwarding "$forwarding" \
  FORWARD=false
expect_error bank_pipeline pipeline_write_t4_three_entries "$forwarding" \
  WRITE_STAGE=4 PIXELS=2
expect_error bank_pipeline pipeline_oldest_match "data:|order:|quiet SRAM word" \
  YOUNGEST_FIRST=false
expect_error bank_pipeline pipeline_early_line "slot reused before every drain" \
  "HOLD_LAG=REACH + 2"
expect_error bank_pipeline pipeline_shallow_buffer "drain held for credit" \
  SINK_ALWAYS_READY=true WORDS=4 DEPTH=3

if [ $failures -ne 0 ]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks passed"
