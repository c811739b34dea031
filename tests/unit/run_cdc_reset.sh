#!/bin/bash
# Unit test of a core reset around the answer of a ring access (CDC_RESET_RTL points at another rtl directory)
set -e
cd "$(dirname "$0")/../.."
out=${UNIT_OUT:-build/unit}
rtl=${CDC_RESET_RTL:-rtl}
mkdir -p "$out"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module cdc_reset_tb -Mdir "$out/cdc_reset_tb" tests/unit/cdc_reset_tb.sv \
  $rtl/shp_ring.sv $rtl/shp_cfg_cdc.sv $rtl/shp_sync.sv $rtl/shp_rst_sync.sv > "$out/cdc_reset_tb.build.log" 2>&1 \
  || { tail -30 "$out/cdc_reset_tb.build.log"; exit 1; }
"$out/cdc_reset_tb/Vcdc_reset_tb" | tee "$out/cdc_reset_tb.log"
grep -q "UNIT PASS cdc_reset_tb" "$out/cdc_reset_tb.log"
