#!/bin/bash
# Equivalence proof of sign-off mutant 0 (post_queue inverted in shp_fsp)
set -euo pipefail
cd "$(dirname "$0")/../../.."
source tests/formal/run_sby.sh

usage() {
  echo "usage: $0 [-f reader|length] [OUT]" >&2
  echo "  -f  plant a real difference on top of the mutant (a check of the check, which must fail)" >&2
  echo "      reader: the hold path keeps the stored value, only the readers see it inverted" >&2
  echo "      length: post_len[0] is also inverted where lane E reads it" >&2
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
  "" | reader | length) ;;
  *) usage ;;
esac
out=${1:-build/formal/mutant0${fault:+_$fault}}

fail() {
  echo "$*"
  echo "MUTANT0 PROOF FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for tool in yosys sby yices-smt2 timeout setsid pkill; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done

mkdir -p "$out"
rm -rf "$out/sby"
rm -f "$out"/{macros.v,shp_fsp_mutant.sv,sby.log}

# Macro boxes, without the specify blocks that read_verilog rejects
for macro in 1P_1024x64 1P_1024x32 2P_1024x32; do
  sed '/^\s*specify\b/,/^\s*endspecify\b/d' "$sram/RM_IHPSG13_${macro}_c2_bm_bist.v"
done > "$out/macros.v"

# Mutant
for line in '^module shp_fsp #($' '^  logic        post_queue;$' '^      post_queue <= op_queue;$' \
  '^      op_len   = post_len;$' '^endmodule$'; do
  [ "$(grep -c "$line" rtl/shp_fsp.sv)" = 1 ] || fail "rtl/shp_fsp.sv has no single line matching $line"
done

# The sign-off tool inverts the flop's output for every reader, the hold
# multiplexer in front of the flop included, so the flop toggles while it holds
hold=post_queue
length=post_len
case $fault in
  reader) hold=post_queue_stored ;;
  length) length='{post_len[13:1], ~post_len[0]}' ;;
esac
sed -e 's/^module shp_fsp #($/module shp_fsp_mutant #(/' \
  -e '/^  logic        post_queue;$/a\  logic        post_queue_stored;\n\n  assign post_queue = ~post_queue_stored;\n' \
  -e '/^      post_queue <= op_queue;$/d' \
  -e "s/^      op_len   = post_len;\$/      op_len   = $length;/" \
  -e "/^endmodule\$/i\\  always_ff @(posedge clk) begin\\n    post_queue_stored <= postpone ? op_queue : $hold;\\n  end\\n" \
  rtl/shp_fsp.sv > "$out/shp_fsp_mutant.sv"
diff rtl/shp_fsp.sv "$out/shp_fsp_mutant.sv" || true

# Proof
export MUTANT0_WORK=$out
start=$(date +%s)
run_sby 3600 "$out/sby.log" -f -d "$out/sby" tests/formal/mutant0/mutant0.sby
echo "sby took $(($(date +%s) - start)) s"
sed -n 's/^SBY *[0-9:]* \[[^]]*\] \(summary:.*\|DONE.*\)$/\1/p' "$out/sby.log"

if grep -q "DONE (PASS" "$out/sby.log" && grep -q "successful proof by k-induction" "$out/sby.log"; then
  echo "MUTANT0 PROOF PASS"
  exit 0
fi
grep -q "returned FAIL for basecase" "$out/sby.log" && fail "counterexample from the start state, trace in $out/sby/engine_0/trace.vcd"
grep -q "returned pass for basecase" "$out/sby.log" && fail "no counterexample in the base case, but the induction did not close, so this is a bounded result only"
fail "sby ended without a result, see $out/sby.log"
