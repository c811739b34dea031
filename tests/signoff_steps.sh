#!/bin/bash
# Full sign-off: the layout and its views from the committed files, the ECO revision, the
# sign-off command on both revisions and the project's own checks. Keeps going after a
# failure. A failed own check whose name stands as a key in signoff/pending is counted
# as open, not failed.
cd "$(dirname "$0")/.."

THREADS=7
passed=0
open=0
failed=0
failures=""

pending() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  elif pending "$name"; then
    open=$((open + 1))
    echo "=== $name: open (signoff/pending)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL"
  fi
}

# The verdict line decides: PASS passes, OPEN is open, anything else fails
signoff_step() {
  local name=$1
  shift
  echo "=== $name: signoff run $*"
  signoff run "$@" -j "$THREADS" | tee "build/$name.log"
  local verdict
  verdict=$(tail -1 "build/$name.log")
  case "$verdict" in
    "SIGNOFF PASS"*) passed=$((passed + 1)); echo "=== $name: pass" ;;
    "SIGNOFF OPEN"*) open=$((open + 1)); echo "=== $name: open" ;;
    *) failed=$((failed + 1)); failures="$failures $name"; echo "=== $name: FAIL" ;;
  esac
}

# Layout, views and the ECO revision
step layout make gds views THREADS="$THREADS"
step eco make eco eco-views THREADS="$THREADS"

# The sign-off command
signoff_step signoff-base signoff/shp.toml --record
signoff_step signoff-eco signoff/shp_eco.toml

# Own checks
step scan-flush make scan-flush
step xcheck make xcheck
step floorplan make check-floorplan THREADS="$THREADS"
step reset-fanout make check-reset-fanout
step utilization make utilization THREADS="$THREADS"
step clock-report test -s build/shp/reports/final_clock.txt
step antenna make antenna
step eco-check make check-eco
cat build/shp/reports/final_clock.txt 2>/dev/null

echo "failed steps:${failures:- none}"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
