#!/bin/bash
# Equivalence proof of sign-off mutant 28 (lu2_q.data in shp_wheel never reset)
set -euo pipefail
cd "$(dirname "$0")/../../.."
source tests/formal/run_sby.sh

usage() {
  echo "usage: $0 [-r base|eco] [-f enable|hold] [OUT]" >&2
  echo "  -r  one revision only, base (rtl) or eco (build/eco/src/rtl, from make eco-src); both by default" >&2
  echo "  -f  plant a real difference on top of the mutant (a check of the check, which must fail)" >&2
  echo "      enable: lu2_q.en resets to 1" >&2
  echo "      hold: all of lu2_q keeps its value while the reset is asserted" >&2
  exit 2
}

revisions="base eco"
fault=
while getopts "r:f:h" option; do
  case $option in
    r) revisions=$OPTARG ;;
    f) fault=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -le 1 ] || usage
case $revisions in
  "base eco" | base | eco) ;;
  *) usage ;;
esac
case $fault in
  "" | enable | hold) ;;
  *) usage ;;
esac
out=${1:-build/formal/mutant28${fault:+_$fault}}

fail() {
  echo "$*"
  echo "MUTANT28 PROOF FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for tool in yosys sby yices-smt2 timeout setsid pkill; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done

# The base leaves REINSERT_TAIL at its default of 0, the ECO sets it to 1
if [[ $revisions == *base* ]] && grep -q REINSERT_TAIL rtl/shp_top.sv; then
  fail "rtl/shp_top.sv sets REINSERT_TAIL, the base task expects the default"
fi
if [[ $revisions == *eco* ]]; then
  [ -f build/eco/src/rtl/shp_wheel.sv ] || fail "no ECO sources in build/eco/src/rtl, run make eco-src first"
  [ "$(grep -c "^    \.REINSERT_TAIL (1'b1)\$" build/eco/src/rtl/shp_top.sv)" = 1 ] ||
    fail "build/eco/src/rtl/shp_top.sv does not set REINSERT_TAIL to 1 exactly once"
fi

mkdir -p "$out"
rm -rf "$out"/sby_base "$out"/sby_eco "$out"/base "$out"/eco
rm -f "$out"/base.log "$out"/eco.log

# Sign-off's netlist keeps lu2_q in three flops, one per field, and mutant 28
# ties off the reset of the data flop only. That flop still loads lu1_q.data at
# every edge, also while the reset is asserted, so the mutant moves the data
# field into a block of its own without reset.
reset_edit="s/^      lu2_q <= '0;\$/      lu2_q.en <= 1'b0;\n      lu2_q.addr <= '0;/"
load_edit='s/^      lu2_q <= lu1_q;$/      lu2_q.en <= lu1_q.en;\n      lu2_q.addr <= lu1_q.addr;/'
block='  always_ff @(posedge clk) begin\n    lu2_q.data <= lu1_q.data;\n  end\n'
case $fault in
  enable)
    reset_edit="s/^      lu2_q <= '0;\$/      lu2_q.en <= 1'b1;\n      lu2_q.addr <= '0;/"
    ;;
  hold)
    reset_edit="/^      lu2_q <= '0;\$/d"
    load_edit='/^      lu2_q <= lu1_q;$/d'
    block='  always_ff @(posedge clk) begin\n    if (rst_n) begin\n      lu2_q <= lu1_q;\n    end\n  end\n'
    ;;
esac

result=0
for revision in $revisions; do
  rtl=rtl
  [ $revision = eco ] && rtl=build/eco/src/rtl

  # Mutant
  for line in '^module shp_wheel #($' "^      lu2_q <= '0;\$" '^      lu2_q <= lu1_q;$' '^endmodule$'; do
    [ "$(grep -c "$line" "$rtl/shp_wheel.sv")" = 1 ] || fail "$rtl/shp_wheel.sv has no single line matching $line"
  done
  mkdir -p "$out/$revision"
  sed -e 's/^module shp_wheel #($/module shp_wheel_mutant #(/' -e "$reset_edit" -e "$load_edit" \
    -e "/^endmodule\$/i\\$block" "$rtl/shp_wheel.sv" > "$out/$revision/shp_wheel_mutant.sv"
  echo "$revision: mutant against $rtl/shp_wheel.sv"
  diff "$rtl/shp_wheel.sv" "$out/$revision/shp_wheel_mutant.sv" | sed 's/^/  /' || true

  # Macro boxes, without the specify blocks that read_verilog rejects
  for macro in 2P_1024x32 2P_256x32 2P_512x32; do
    sed '/^\s*specify\b/,/^\s*endspecify\b/d' "$sram/RM_IHPSG13_${macro}_c2_bm_bist.v"
  done > "$out/$revision/macros.v"

  # Proof
  export MUTANT28_RTL=$rtl
  export MUTANT28_WORK=$out/$revision
  start=$(date +%s)
  run_sby 120 "$out/$revision.log" -f -d "$out/sby_$revision" tests/formal/mutant28/mutant28.sby $revision
  echo "$revision: sby took $(($(date +%s) - start)) s"
  sed -n 's/^SBY *[0-9:]* \[[^]]*\] \(summary:.*\|DONE.*\)$/  \1/p' "$out/$revision.log"
  if grep -q "DONE (PASS" "$out/$revision.log" && grep -q "successful proof by k-induction" "$out/$revision.log"; then
    continue
  fi
  result=1
  if grep -q "returned FAIL for basecase" "$out/$revision.log"; then
    echo "$revision: counterexample from the start state, trace in $out/sby_$revision/engine_0/trace.vcd"
  elif grep -q "returned pass for basecase" "$out/$revision.log"; then
    echo "$revision: no counterexample in the base case, but the induction did not close, so this is a bounded result only"
  else
    echo "$revision: sby ended without a result, see $out/$revision.log"
  fi
done

[ $result = 0 ] || fail "not proved"
echo "MUTANT28 PROOF PASS"
