#!/usr/bin/env bash
# CI steps with a pass/fail summary

cd "$(dirname "$0")/.."
mkdir -p build/ci
threads=${THREADS:-8}
passed=0
failed=0
failures=()

# run one step, logging its output
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# a signoff run counts only with its verdict line present and no FAIL or ERROR verdict
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'out=$(signoff run "$@" 2>&1); status=$?; echo "$out"; \
    echo "$out" | grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" && [ $status -eq 0 ]' _ "$@"
}

step lint make lint
signoff_step top-function signoff/snoop_filter.toml --only lock,design,bench,mutants -j "$threads" --out build/signoff/ci-top-function
signoff_step slice-function signoff/sf_slice.toml --only lock,design,bench,mutants -j "$threads" --out build/signoff/ci-slice-function
step slice-flow make slice-ci THREADS=4
step top-early make top-early THREADS=4

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
