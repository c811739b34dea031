#!/bin/bash
# Unit tests of the interface units: grant FIFO and table, return and descriptor intake, ring and crossing
set -e
cd "$(dirname "$0")/../.."
out=${UNIT_OUT:-build/unit}
mkdir -p "$out"

run() {
  local top=$1
  shift
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module "$top" -Mdir "$out/$top" tests/unit/$top.sv "$@" > "$out/$top.build.log" 2>&1 \
    || { tail -30 "$out/$top.build.log"; return 1; }
  "$out/$top/V$top" | tee "$out/$top.log"
  grep -q "UNIT PASS $top" "$out/$top.log"
}

run gnt_tb rtl/shp_gnt.sv rtl/shp_rst_sync.sv
run intake_tb rtl/shp_hl.sv rtl/shp_enq.sv
run ring_tb rtl/shp_ring.sv rtl/shp_cfg_cdc.sv rtl/shp_regs.sv rtl/shp_sync.sv rtl/shp_rst_sync.sv
