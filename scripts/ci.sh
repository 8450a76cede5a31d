#!/usr/bin/env bash
# Every landing: model tests, generated cases, sign-off of the function, and
# the flow through placement with its checks.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

cases_current() {
  python3 tests/cases/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

step model python3 model/test_model.py
step cases cases_current
step signoff-function signoff run signoff/rmd4-1100.toml --only lock,design,bench,mutants,coverage -j 8
step flow-place make ci-place
step four-state make four-state
step ingest-unit make ingest-unit
step ranker-rate make ranker-rate
step sustained make sustained
step scan-sim make scan-sim
step slvt-share make slvt-share

for name in "${failures[@]+"${failures[@]}"}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
