#!/bin/bash
# Full sign-off: the layout and its views from the committed files, the ECO revision, the
# sign-off command on both revisions and the project's own checks. Keeps going after a
# failure. A failed own check whose name stands as a key in signoff/pending is counted
# as open, not failed.
cd "$(dirname "$0")/.."

THREADS=7
# Two sign-off runs go side by side
SIGNOFF_THREADS=6
mkdir -p build
results=build/signoff_steps.txt
: > "$results"

pending() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    echo "$name pass" >> "$results"
    echo "=== $name: pass"
  elif pending "$name"; then
    echo "$name open" >> "$results"
    echo "=== $name: open (signoff/pending)"
  else
    echo "$name FAIL" >> "$results"
    echo "=== $name: FAIL"
  fi
}

# The verdict line decides: PASS passes, OPEN is open, anything else fails
signoff_step() {
  local name=$1
  shift
  echo "=== $name: signoff run $*"
  signoff run "$@" -j "$SIGNOFF_THREADS" > "build/$name.log" 2>&1
  local verdict
  verdict=$(tail -1 "build/$name.log")
  echo "$verdict"
  case "$verdict" in
    "SIGNOFF PASS"*) echo "$name pass" >> "$results"; echo "=== $name: pass" ;;
    "SIGNOFF OPEN"*) echo "$name open" >> "$results"; echo "=== $name: open" ;;
    *) echo "$name FAIL" >> "$results"; echo "=== $name: FAIL" ;;
  esac
}

# Layout and views, then the ECO, the sources and synthesis that its sign-off reads, and its views
step layout make gds views THREADS="$THREADS"
step eco make eco eco-src eco-synth eco-views THREADS="$THREADS"

# The sign-off command on both revisions side by side, and the own checks beside them;
# each group logs to its own file
signoff_step signoff-base signoff/shp.toml --record &
signoff_step signoff-eco signoff/shp_eco.toml --record &
(
  step scan-flush make scan-flush
  step eco-scan-flush make eco-scan-flush
  step xcheck make xcheck
  step floorplan make check-floorplan THREADS="$THREADS"
  step reset-fanout make check-reset-fanout
  step sram-drivers make check-sram-drivers SRAM_NETLIST=build/shp/views/shp_top.v
  step eco-sram-drivers make check-sram-drivers SRAM_NETLIST=build/shp_eco/views/shp_top.v
  step utilization make utilization THREADS="$THREADS"
  step clock-report test -s build/shp/reports/final_clock.txt
  cat build/shp/reports/final_clock.txt 2>/dev/null
  step loop-clock make loop-clock THREADS="$THREADS"
  step antenna make antenna
  step eco-check make check-eco
) > build/own_checks.log 2>&1 &
wait
cat build/own_checks.log

passed=$(grep -c " pass$" "$results")
open=$(grep -c " open$" "$results")
failed=$(grep -c " FAIL$" "$results")
echo "failed steps: $(grep " FAIL$" "$results" | cut -d' ' -f1 | tr '\n' ' ')"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
