#!/bin/bash
# Equivalence proof of sign-off mutant 31 (e3_fwd_elapsed_s[1] inverted in shp_fsp)
set -euo pipefail
cd "$(dirname "$0")/../../.."

usage() {
  echo "usage: $0 [-f bit12|unit] [-s] [OUT]" >&2
  echo "  -f  plant a real difference on top of the mutant (a check of the check, which must fail)" >&2
  echo "      bit12: the mutant inverts bit 12 of the forwarded elapsed time instead of bit 1" >&2
  echo "      unit: in both copies a visit takes the time unit before its own, so it forwards" >&2
  echo "            from a decision of a later unit" >&2
  echo "  -s  run the mutant in scan mode (test_en high), where it differs, so this always fails" >&2
  exit 2
}

fault=
scan=
while getopts "f:sh" option; do
  case $option in
    f) fault=$OPTARG ;;
    s) scan=yes ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -le 1 ] || usage
case $fault in
  "" | bit12 | unit) ;;
  *) usage ;;
esac
[ -z "$fault" ] || [ -z "$scan" ] || usage
out=${1:-build/formal/mutant31${fault:+_$fault}${scan:+_scan}}

fail() {
  echo "$*"
  echo "MUTANT31 PROOF FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for tool in yosys sby yices-smt2 timeout setsid; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done

# The ECO patch leaves shp_fsp.sv alone, so one proof of shp_fsp covers both
# revisions. The wheel is checked with REINSERT_TAIL 0 (base) and 1 (ECO).
if [ -f build/eco/src/rtl/shp_fsp.sv ]; then
  cmp -s rtl/shp_fsp.sv build/eco/src/rtl/shp_fsp.sv || fail "build/eco/src/rtl/shp_fsp.sv differs from rtl/shp_fsp.sv"
fi
for file in shp_wheel.sv shp_bucket.sv; do
  if [ -f build/eco/src/rtl/$file ]; then
    cmp -s rtl/$file build/eco/src/rtl/$file || fail "build/eco/src/rtl/$file differs from rtl/$file"
  fi
done

mkdir -p "$out"
rm -rf "$out"/sby_*
rm -f "$out"/{macros.v,shp_fsp.sv,shp_fsp_mutant.sv,*.log}

# Macro boxes, without the specify blocks that read_verilog rejects
for macro in 1P_1024x64 1P_1024x32 2P_1024x32 2P_256x32 2P_512x32; do
  sed '/^\s*specify\b/,/^\s*endspecify\b/d' "$sram/RM_IHPSG13_${macro}_c2_bm_bist.v"
done > "$out/macros.v"

# Mutant. The register has one reader, the forwarded elapsed time of
# u_bucket_s, and sign-off puts its XOR on that pin.
[ "$(grep -c 'e3_fwd_elapsed_s\b' rtl/shp_fsp.sv)" = 3 ] || fail "rtl/shp_fsp.sv does not name e3_fwd_elapsed_s exactly three times"
for line in '^module shp_fsp #($' '^  logic \[13:0\] e3_fwd_elapsed_s;$' \
  '^    e3_fwd_elapsed_s <= visit_now - d_res_bkt_s\[31:18\];$' '^    \.a_forward_elapsed (e3_fwd_elapsed_s),$' \
  '^      visit_now <= now_1;$'; do
  [ "$(grep -c "$line" rtl/shp_fsp.sv)" = 1 ] || fail "rtl/shp_fsp.sv has no single line matching $line"
done

mask="14'h0002"
[ "$fault" = bit12 ] && mask="14'h1000"
visit_now=now_1
[ "$fault" = unit ] && visit_now="now_1 - 14'd1"
sed "s/^      visit_now <= now_1;\$/      visit_now <= $visit_now;/" rtl/shp_fsp.sv > "$out/shp_fsp.sv"
diff rtl/shp_fsp.sv "$out/shp_fsp.sv" || true
sed -e 's/^module shp_fsp #($/module shp_fsp_mutant #(/' \
  -e "s/^    \.a_forward_elapsed (e3_fwd_elapsed_s),\$/    .a_forward_elapsed (e3_fwd_elapsed_s ^ $mask),/" \
  "$out/shp_fsp.sv" > "$out/shp_fsp_mutant.sv"
diff "$out/shp_fsp.sv" "$out/shp_fsp_mutant.sv" || true

# Each sby run gets a session of its own, ended after the run and on any exit
sessions=()
started=()
runs=()

stop_sessions() {
  local session pids
  for session in "${sessions[@]}"; do
    pids=$(ps -o pid= -s "$session" || true)
    [ -z "$pids" ] || kill $pids 2> /dev/null || true
  done
  sessions=()
}
trap stop_sessions EXIT
trap 'exit 130' INT TERM

start_sby() {
  local task=$1 sby_file=$2 limit=$3
  setsid timeout -k 10 "$limit" sby -f -d "$out/sby_$task" "$sby_file" "$task" > "$out/$task.log" 2>&1 &
  sessions+=($!)
  started+=($(date +%s))
  runs+=("$task")
}

# waits for every run started, then prints its time and sby's summary
wait_sby() {
  local i
  for i in "${!sessions[@]}"; do
    wait "${sessions[$i]}" || true
    echo "${runs[$i]}: sby took $(($(date +%s) - ${started[$i]})) s"
    grep "summary:\|DONE" "$out/${runs[$i]}.log" | sed 's/^SBY *[0-9:]* \[[^]]*\] /  /' || true
  done
  stop_sessions
  started=()
  runs=()
}

proved() {
  grep -q "DONE (PASS" "$out/$1.log" && grep -q "successful proof by k-induction" "$out/$1.log"
}

why_not_proved() {
  if grep -q "returned FAIL for basecase" "$out/$1.log"; then
    echo "$1: counterexample from the start state, trace in $out/sby_$1/engine_0/trace.vcd"
  elif grep -q "returned pass for basecase" "$out/$1.log"; then
    echo "$1: no counterexample in the base case, but the induction did not close, so this is a bounded result only"
  else
    echo "$1: sby ended without a result, see $out/$1.log"
  fi
}

export MUTANT31_WORK=$out

# Planted differences
if [ -n "$fault" ]; then
  start_sby $fault tests/formal/mutant31/mutant31.sby 300
  wait_sby
  grep -q "DONE (FAIL" "$out/$fault.log" && grep -q "failed assertion.*check.sv" "$out/$fault.log" &&
    fail "$fault: counterexample from a running start state, trace in $out/sby_$fault/engine_0/trace.vcd"
  fail "$fault: no counterexample, see $out/$fault.log"
fi

# Scan mode, from the same running start as the planted differences
if [ -n "$scan" ]; then
  start_sby scan tests/formal/mutant31/mutant31.sby 300
  wait_sby
  grep -q "DONE (FAIL" "$out/scan.log" && grep -q "failed assertion.*check.sv" "$out/scan.log" &&
    fail "scan: counterexample from a running start state with test_en high, trace in $out/sby_scan/engine_0/trace.vcd"
  fail "scan: no counterexample, see $out/scan.log"
fi

# Equivalence in functional mode, and the pop phase of the wheel for both revisions
result=0
start_sby proof tests/formal/mutant31/mutant31.sby 300
start_sby pop_0 tests/formal/mutant31/wheel.sby 120
start_sby pop_1 tests/formal/mutant31/wheel.sby 120
wait_sby

for task in proof pop_0 pop_1; do
  proved $task || { result=1; why_not_proved $task; }
done

[ $result = 0 ] || fail "not proved"
# In scan mode the mutant's refill reaches flops of u_bucket_s (-s), so the
# proof holds only while test_en is low
echo "assumed and not proved: test_en low, that is scan_en and scan_mode low (functional mode)"
echo "MUTANT31 CONDITIONAL PROOF PASS"
