#!/usr/bin/env bash
# CI steps with a pass/fail summary

cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# run one step, logging its output and leaving its result for the summary
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "passed" > "build/ci/$name.result"
    echo "   $name passed in $((SECONDS - start)) s"
  else
    echo "failed" > "build/ci/$name.result"
    echo "   $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -25 "$log" | sed "s/^/   $name | /"
  fi
}

# a signoff run counts only with its verdict line present and no FAIL or ERROR verdict
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'out=$(signoff run "$@" 2>&1); status=$?; echo "$out"; \
    echo "$out" | grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" && [ $status -eq 0 ]' _ "$@"
}

# Run two lanes side by side: functional sign-off at eight threads, and the flow
# at four, so that the machine's cores stay busy without oversubscription.
function_lane() {
  signoff_step top-function signoff/snoop_filter.toml --only lock,design,bench,coverage,mutants -j 8 \
    --out build/signoff/ci-top-function
  signoff_step slice-function signoff/sf_slice.toml --only lock,design,bench,coverage,mutants -j 8 \
    --out build/signoff/ci-slice-function
}

flow_lane() {
  step lint make lint
  step slice-flow make slice-ci THREADS=4
  step top-early make top-early THREADS=4
}

function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
wait $function_pid $flow_pid

# summary over every expected step; a missing result counts as a failure
passed=0
failed=0
failures=()
for name in lint top-function slice-function slice-flow top-early; do
  if [ "$(cat "build/ci/$name.result" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
