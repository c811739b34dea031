#!/bin/bash
# Equivalence proof of sign-off mutant 11 (clock of slot 110's head gate inverted in shp_wheel)
set -euo pipefail
cd "$(dirname "$0")/../../.."
source tests/formal/run_sby.sh

usage() {
  echo "usage: $0 [-f occupied|scan|clock] [OUT]" >&2
  echo "  -f  plant a real difference on top of the mutant (a check of the check, which must fail)" >&2
  echo "      occupied: slot 110's gate also opens for an insertion into the occupied slot" >&2
  echo "      scan: test_en is left free, so scan mode opens every gate" >&2
  echo "      clock: the gate cell of the cell check runs on the true clock" >&2
  exit 2
}

fault=
while getopts "f:h" option; do
  case $option in
    f) fault=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -le 1 ] || usage
case $fault in
  "" | occupied | scan | clock) ;;
  *) usage ;;
esac
out=${1:-build/formal/mutant11${fault:+_$fault}}

fail() {
  echo "$*"
  echo "MUTANT11 PROOF FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for tool in yosys sby yices-smt2 timeout setsid pkill; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done

mkdir -p "$out"
rm -rf "$out"/sby_*
rm -f "$out"/{macros.v,shp_wheel_mutant.sv,head_gate.sv,*.log}

# Macro boxes, without the specify blocks that read_verilog rejects
for macro in 2P_1024x32 2P_256x32 2P_512x32; do
  sed '/^\s*specify\b/,/^\s*endspecify\b/d' "$sram/RM_IHPSG13_${macro}_c2_bm_bist.v"
done > "$out/macros.v"

# Mutant
for line in '^module shp_wheel #($' '^  logic \[NS-1:0\]     head_load;$' '^      \.en      (head_load\[i\]),$' \
  '^  // Macro pins have no asynchronous reset' \
  '^          group_head\[g\] = group_head\[g\] | head_q\[16\*g+b\];$'; do
  [ "$(grep -c "$line" rtl/shp_wheel.sv)" = 1 ] || fail "rtl/shp_wheel.sv has no single line matching $line"
done

# The register behind the inverted gate loads at the falling edge with the
# enable and flow of its own cycle, so the edge that ends the cycle already
# samples the new flow. The register itself loads as in the original, and the
# find reads it through a bypass.
enable='head_load[110]'
gate='head_load[i]'
if [ "$fault" = occupied ]; then
  enable='kept \& ins_onehot[110]'
  gate="i == 110 ? $enable : head_load[i]"
fi
sed -e 's/^module shp_wheel #($/module shp_wheel_mutant #(/' \
  -e '/^  logic \[NS-1:0\]     head_load;$/a\  logic [FW-1:0]     head_bypass;' \
  -e "s/^      \\.en      (head_load\\[i\\]),\$/      .en      ($gate),/" \
  -e 's/^\(          group_head\[g\] = group_head\[g\] | \)\(head_q\[16\*g+b\]\);$/\1((16*g+b == 110) ? head_bypass : \2);/' \
  -e "/^  \/\/ Macro pins have no asynchronous reset/i\\  assign head_bypass = ($enable || test_en) ? ins_d_flow : head_q[110];\n" \
  rtl/shp_wheel.sv > "$out/shp_wheel_mutant.sv"
diff rtl/shp_wheel.sv "$out/shp_wheel_mutant.sv" || true

# Cell check of the single-clock model, then the miters for REINSERT_TAIL 0
# and 1, or the scan check
inverted='!clk'
[ "$fault" = clock ] && inverted='clk'
sed "s/^    \.CLK  (!clk),\$/    .CLK  ($inverted),/" tests/formal/mutant11/head_gate.sv > "$out/head_gate.sv"
grep -q "^    \.CLK  ($inverted),\$" "$out/head_gate.sv" || fail "tests/formal/mutant11/head_gate.sv has no single line for the gate clock"

tasks="gate reinsert0 reinsert1"
case $fault in
  scan) tasks=scan ;;
  clock) tasks=gate ;;
esac
export MUTANT11_WORK=$out
result=0
for task in $tasks; do
  if [ $task = gate ]; then
    sby_file=tests/formal/mutant11/head_gate.sby
    sby_task=
  else
    sby_file=tests/formal/mutant11/mutant11.sby
    sby_task=$task
  fi
  start=$(date +%s)
  run_sby 3600 "$out/$task.log" -f -d "$out/sby_$task" $sby_file $sby_task
  echo "$task: sby took $(($(date +%s) - start)) s"
  sed -n 's/^SBY *[0-9:]* \[[^]]*\] \(summary:.*\|DONE.*\)$/  \1/p' "$out/$task.log"
  if grep -q "DONE (PASS" "$out/$task.log" && grep -q "successful proof by k-induction" "$out/$task.log"; then
    continue
  fi
  result=1
  if grep -q "returned FAIL for basecase" "$out/$task.log"; then
    echo "$task: counterexample from the start state, trace in $out/sby_$task/engine_0/trace.vcd"
  elif grep -q "returned pass for basecase" "$out/$task.log"; then
    echo "$task: no counterexample in the base case, but the induction did not close, so this is a bounded result only"
  else
    echo "$task: sby ended without a result, see $out/$task.log"
  fi
done

[ $result = 0 ] || fail "not proved"
echo "MUTANT11 PROOF PASS"
