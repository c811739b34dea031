#!/bin/bash
# The wheel's repeat-pop guarantee watched over every run of the top-level bench, both revisions
set -euo pipefail
cd "$(dirname "$0")/../../.."

usage() {
  echo "usage: $0 [-g GAP] [OUT]" >&2
  echo "  -g  cycles between the two pops that count as a repeat (4 by default); 6 is a check" >&2
  echo "      of the check, since a flow reinserted into slot T can be popped again 6 cycles later" >&2
  exit 2
}

gap=4
while getopts "g:h" option; do
  case $option in
    g) gap=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -le 1 ] || usage
[[ $gap =~ ^[2-9]$ ]] || usage
out=${1:-build/formal/repop_gap$gap}

fail() {
  echo "$*"
  echo "REPOP BENCH FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v verilator > /dev/null || fail "no verilator on the path"
[ -f build/eco/src/design.json ] || fail "no ECO sources in build/eco/src, run make eco-src first"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
mkdir -p "$out"

result=0
total_pops=0
total_repeats=0
for revision in base eco; do
  json=design.json
  [ $revision = eco ] && json=build/eco/src/design.json
  files=$(python3 -c "import json; print(' '.join(json.load(open('$json'))['files']))")
  bench=$(python3 -c "import json; print(json.load(open('$json'))['bench']['files'][0])")
  runs=$(python3 -c "import json; print('\n'.join(p.replace(' ', ',') for p in json.load(open('$json'))['bench']['plusargs']))")

  # Bench with the monitor bound into shp_wheel
  obj=$out/$revision/obj
  mkdir -p "$out/$revision"
  verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --assert \
    -DREPOP_GAP=$gap --top-module shp_tb -Mdir "$obj" --timescale 1ns/1ps \
    tests/unit/fsp_cells.sv $files $models tests/formal/mutant21/repop_monitor.sv $bench \
    > "$out/$revision/build.log" 2>&1 || { tail -20 "$out/$revision/build.log"; fail "$revision: bench did not build"; }

  for run in $runs; do
    test=$(echo "$run" | sed 's/^+test=\([^,]*\).*/\1/')
    log=$out/$revision/$test.log
    "$obj/Vshp_tb" ${run//,/ } +period_ns=9.43 > "$log" 2>&1 || true
    # The first violation stops the run
    violation=$(grep -m1 "Assertion failed.*REPOP" "$log" || true)
    if [ -n "$violation" ]; then
      echo "$revision $test: ${violation#*: REPOP }"
      total_repeats=$((total_repeats + 1))
      continue
    fi
    summary=$(grep "^REPOP gap" "$log" || true)
    [ -n "$summary" ] || { result=1; echo "$revision $test: no monitor summary, see $log"; continue; }
    grep -q "^BENCH PASS" "$log" || { result=1; echo "$revision $test: the bench did not pass, see $log"; }
    read -r pops repeats appends early < <(echo "$summary" | sed 's/^REPOP gap [0-9]*: \([0-9]*\) pops, \([0-9]*\) repeated, \([0-9]*\) lane E appends, \([0-9]*\) of.*/\1 \2 \3 \4/')
    [[ $pops =~ ^[0-9]+$ && $repeats =~ ^[0-9]+$ && $early =~ ^[0-9]+$ ]] || { result=1; echo "$revision $test: unparsed summary: $summary"; continue; }
    echo "$revision $test: $summary"
    total_pops=$((total_pops + pops))
    total_repeats=$((total_repeats + repeats + early))
  done
done

[ $result = 0 ] || fail "a run did not complete"
echo "pops checked: $total_pops, repeats and early appends: $total_repeats"
[ $total_pops -gt 0 ] || fail "no pop was seen"
[ $total_repeats = 0 ] || fail "a flow was popped again $gap cycles after its pop, or appended by lane E within $gap cycles"
echo "REPOP BENCH PASS"
