#!/bin/bash
# Scan shift flush of the netlist written from a placed or routed database
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 [-f CHAIN:POSITION] [DATABASE [OUT]]" >&2
  echo "  -f  reconnect the scan input of one flop to skip the flop before it (a check of the check)" >&2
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
[ $# -le 2 ] || usage
db=${1:-build/shp/final.odb}
out=${2:-$(dirname "$db")/scan_flush}
threads=2

fail() {
  echo "$*"
  echo "SCAN FLUSH FAIL"
  exit 1
}

[ -f "$db" ] || fail "no database $db"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$liberty" ] || fail "no Liberty $liberty"
for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done

mkdir -p "$out"
rm -rf "$out/obj"
rm -f "$out"/{chains.txt,scan_chains.svh,sram_stubs.v,shp_top.v,cells.v,*.log}
export TMPDIR=/tmp

# Netlist, chains and macro stubs
SCAN_DB=$db SCAN_OUT=$out SCAN_FAULT=$fault timeout 900 \
  openroad -no_init -no_splash -exit -threads $threads tests/scan/write_netlist.tcl > "$out/netlist.log" 2>&1 \
  || { tail -20 "$out/netlist.log"; fail "netlist not written"; }
cat "$out/chains.txt"

# Cell models from the Liberty
timeout 300 yosys -q -l "$out/cells.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || { tail -20 "$out/cells.log"; fail "cell models not written"; }

# Bench
timeout 1800 verilator --binary --timing -j $threads --build-jobs $threads -Wno-fatal -Wno-lint -Wno-style -Werror-MULTIDRIVEN \
  --timescale 1ns/1ps --x-assign unique --x-initial unique \
  --top-module scan_flush_tb -Mdir "$out/obj" -I"$out" \
  tests/scan/scan_flush_tb.sv "$out/shp_top.v" "$out/cells.v" tests/scan/clock_gate.v "$out/sram_stubs.v" \
  > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; fail "bench did not build"; }

# Flops start from random values, so the flush must overwrite every one of them
timeout 900 "$out/obj/Vscan_flush_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$out/flush.log" 2>&1 \
  || { tail -20 "$out/flush.log"; fail "bench did not finish"; }
cat "$out/flush.log"
grep -qx "SCAN FLUSH PASS" "$out/flush.log" || { grep -qx "SCAN FLUSH FAIL" "$out/flush.log" || echo "SCAN FLUSH FAIL"; exit 1; }
