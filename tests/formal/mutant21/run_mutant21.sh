#!/bin/bash
# Equivalence proof of sign-off mutant 21 (write clock of u_occ_l inverted in shp_fsp)
set -euo pipefail
cd "$(dirname "$0")/../../.."

usage() {
  echo "usage: $0 [-f address|pop|forward] [-w] [OUT]" >&2
  echo "  -f  plant a real difference on top of the mutant (a check of the check, which must fail)" >&2
  echo "      address: the early write also reaches a read of another word" >&2
  echo "      pop: the wheel may pop a flow again four cycles later" >&2
  echo "      forward: lane E forwards no queue L result of the operation four edges back, in both copies" >&2
  echo "  -w  check the wheel's repeat-pop guarantee, which can only be bounded, so this always fails" >&2
  exit 2
}

fault=
wheel=
while getopts "f:wh" option; do
  case $option in
    f) fault=$OPTARG ;;
    w) wheel=yes ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -le 1 ] || usage
case $fault in
  "" | address | pop | forward) ;;
  *) usage ;;
esac
[ -z "$fault" ] || [ -z "$wheel" ] || usage
out=${1:-build/formal/mutant21${fault:+_$fault}${wheel:+_wheel}}

fail() {
  echo "$*"
  echo "MUTANT21 PROOF FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for tool in yosys yosys-abc sby yices-smt2 timeout setsid; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done

mkdir -p "$out"
rm -rf "$out"/sby_*
rm -f "$out"/{macros.v,late.sed,shp_sram_tp1024x32_late.sv,shp_fsp.sv,shp_fsp_mutant.sv,*.log}

# Macro boxes, without the specify blocks that read_verilog rejects
for macro in 1P_1024x64 1P_1024x32 2P_1024x32 2P_256x32 2P_512x32; do
  sed '/^\s*specify\b/,/^\s*endspecify\b/d' "$sram/RM_IHPSG13_${macro}_c2_bm_bist.v"
done > "$out/macros.v"

# Mutant
for line in '^module shp_sram_tp1024x32 ($' '^);$' '^    \.A_DOUT      (rd_data),$' '^endmodule$'; do
  [ "$(grep -c "$line" rtl/shp_sram_tp1024x32.sv)" = 1 ] || fail "rtl/shp_sram_tp1024x32.sv has no single line matching $line"
done
for line in '^module shp_fsp #($' '^  shp_sram_tp1024x32 u_occ_l ($' \
  '^  assign e2_hist_2_l  = hist_2_valid && hist_2_flow == e2_flow && hist_2_queue;$'; do
  [ "$(grep -c "$line" rtl/shp_fsp.sv)" = 1 ] || fail "rtl/shp_fsp.sv has no single line matching $line"
done

# With port B on the inverted clock, the write loaded for rising edge e is done
# at the falling edge before e, so a port A read at e of the same word returns
# the new word instead of the old one. The cut macro's read data stands for the
# old word, and the late flag keeps the difference while A_DOUT holds.
late='wr_en && wr_addr == rd_addr'
[ "$fault" = address ] && late='wr_en'
cat > "$out/late.sed" <<SED
s/^module shp_sram_tp1024x32 (\$/module shp_sram_tp1024x32_late (/
s/^    \.A_DOUT      (rd_data),\$/    .A_DOUT      (rd_word),/
/^);\$/a\\
\\
  logic [31:0] rd_word;\\
  logic        late;\\
  logic [31:0] late_data;\\
  logic [31:0] late_mask;
/^endmodule\$/i\\
  always_ff @(posedge clk) begin\\
    if (rd_en) begin\\
      late      <= $late;\\
      late_data <= wr_data;\\
      late_mask <= wr_mask;\\
    end\\
  end\\
\\
  assign rd_data = late ? (rd_word \\& ~late_mask) | (late_data \\& late_mask) : rd_word;\\

SED
sed -f "$out/late.sed" rtl/shp_sram_tp1024x32.sv > "$out/shp_sram_tp1024x32_late.sv"
diff rtl/shp_sram_tp1024x32.sv "$out/shp_sram_tp1024x32_late.sv" || true
hist_2_l='hist_2_valid \&\& hist_2_flow == e2_flow \&\& hist_2_queue'
[ "$fault" = forward ] && hist_2_l="1'b0"
sed "s/^  assign e2_hist_2_l  = .*;\$/  assign e2_hist_2_l  = $hist_2_l;/" rtl/shp_fsp.sv > "$out/shp_fsp.sv"
diff rtl/shp_fsp.sv "$out/shp_fsp.sv" || true
sed -e 's/^module shp_fsp #($/module shp_fsp_mutant #(/' \
  -e 's/^  shp_sram_tp1024x32 u_occ_l ($/  shp_sram_tp1024x32_late u_occ_l (/' \
  "$out/shp_fsp.sv" > "$out/shp_fsp_mutant.sv"
diff "$out/shp_fsp.sv" "$out/shp_fsp_mutant.sv" || true

# Each sby run gets a session of its own. sby puts every solver in a process
# group of its own, so the whole session is ended after the run and on any exit.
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

export MUTANT21_WORK=$out

# Planted differences
if [ -n "$fault" ]; then
  start_sby $fault tests/formal/mutant21/mutant21.sby 600
  wait_sby
  grep -q "DONE (FAIL" "$out/$fault.log" && grep -q "failed assertion.*check.sv" "$out/$fault.log" &&
    fail "$fault: counterexample from a running start state, trace in $out/sby_$fault/engine_0/trace.vcd"
  fail "$fault: no counterexample, see $out/$fault.log"
fi

# Repeat-pop guarantee of the wheel: the cut model, then the bounded runs with
# modelled SRAMs, each for REINSERT_TAIL 0 and 1
if [ -n "$wheel" ]; then
  start_sby repop_0 tests/formal/mutant21/wheel.sby 1200
  start_sby repop_1 tests/formal/mutant21/wheel.sby 1200
  wait_sby
  for task in repop_0 repop_1; do
    if grep -q "DONE (FAIL" "$out/$task.log"; then
      echo "$task: counterexample with the macros cut, trace in $out/sby_$task/engine_0/trace.vcd"
    else
      echo "$task: no counterexample with the macros cut, see $out/$task.log"
    fi
  done
  start_sby lists_0 tests/formal/mutant21/wheel.sby ${WHEEL_LIMIT:-1800}
  start_sby lists_1 tests/formal/mutant21/wheel.sby ${WHEEL_LIMIT:-1800}
  wait_sby
  for task in lists_0 lists_1; do
    step=$(sed -n 's/.*engine_0: \([0-9]*\) + .*/\1/p' "$out/$task.log" | tail -n 1)
    if grep -q "DONE (FAIL" "$out/$task.log"; then
      echo "$task: counterexample with modelled SRAMs, trace in $out/sby_$task/engine_0/trace.vcd"
    elif [ -n "$step" ]; then
      echo "$task: no counterexample in steps 0 to $step from reset with modelled SRAMs, a bounded result only"
    else
      echo "$task: no step finished, see $out/$task.log"
    fi
  done
  fail "the repeat-pop guarantee of shp_wheel is not proved"
fi

# Equivalence of shp_fsp by both engines, the cover of a late read, the pin
# checks of the wheel and the insertions of shp_fsp
result=0
start_sby proof tests/formal/mutant21/mutant21.sby 1200
start_sby pdr tests/formal/mutant21/mutant21.sby 1200
start_sby late tests/formal/mutant21/mutant21.sby 600
wait_sby
start_sby pins_0 tests/formal/mutant21/wheel.sby 600
start_sby pins_1 tests/formal/mutant21/wheel.sby 600
wait_sby
start_sby reinsert tests/formal/mutant21/reinsert.sby 600
wait_sby

for task in proof pins_0 pins_1 reinsert; do
  proved $task || { result=1; why_not_proved $task; }
done
grep -q "DONE (PASS" "$out/pdr.log" && grep -q "engine_0 (abc pdr) returned PASS" "$out/pdr.log" ||
  { result=1; echo "pdr: no proof, see $out/pdr.log"; }
grep -q "DONE (PASS" "$out/late.log" || { result=1; echo "late: the late read of lane E was not reached, see $out/late.log"; }

[ $result = 0 ] || fail "not proved"
# The shp_fsp side only: the wheel's side stays an assumption, so this is not a proof of the mutant
echo "assumed and not proved: shp_wheel never pops a flow in cycle q + 4 after popping it in cycle q"
echo "MUTANT21 CONDITIONAL PROOF PASS"
