#!/bin/bash
# Top-level bench from a random start state: every register and memory bit random at time 0
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RANDOM_START_BUILD:-build/unit/random_start}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"
mkdir -p "$build"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --assert \
  --x-assign unique --x-initial unique --top-module shp_tb -Mdir "$build/obj" \
  --timescale 1ns/1ps tests/unit/fsp_cells.sv $files $models tb/shp_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# Each reset test from three random states; an assertion that fires is an error
status=0
for test in reset_core reset_both; do
  for seed in 1 2 3; do
    log=$build/${test}_$seed.log
    "$build/obj/Vshp_tb" +test=$test +cases=tests/cases +period_ns=9.43 \
      +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || true
    if grep -q "%Error\|%Warning.*[Aa]ssert" "$log" || ! grep -q "^BENCH PASS" "$log"; then
      echo "FAIL random start, $test, seed $seed:"
      grep -m5 "%Error\|%Warning\|FAIL\|error" "$log" || tail -5 "$log"
      status=1
    else
      echo "PASS random start, $test, seed $seed"
    fi
  done
done
exit $status
