#!/bin/bash
# Runs every CI step, keeps going after a failure, and ends with the count.
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL"
  fi
}

step traces make test-cases
step unit make test-unit
step function make signoff-function
step mutant0 make prove-mutant0
step mutant11 make prove-mutant11
step mutant21 make prove-mutant21
step mutant28 make prove-mutant28
step mutant31 make prove-mutant31
step flow make ci-flow
step sram-drivers make check-sram-drivers

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
