#!/bin/bash
# Unit tests of the flow-state pipeline under Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FSP_BUILD:-build/unit/fsp}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

units="rtl/shp_icg.sv rtl/shp_prng.sv rtl/shp_drr.sv rtl/shp_bucket.sv rtl/shp_aqm.sv rtl/shp_pi.sv"
memories="rtl/shp_sram_sp1024x64.sv rtl/shp_sram_sp1024x32.sv rtl/shp_sram_tp1024x32.sv"
models="$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

run() {
  local top=$1
  shift
  cd "$root"
  verilator --binary -j 8 --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --assert \
    --top-module "$top" -Mdir "$build/$top" "$@" > "$build/$top.build.log" 2>&1 \
    || { tail -30 "$build/$top.build.log"; exit 1; }
  "$build/$top/V$top" > "$build/$top.log" 2>&1 || true
  grep -v "^- " "$build/$top.log" | tail -40
  if grep -q "%Error" "$build/$top.log"; then
    echo "FAIL $top: simulation error"
    return 1
  fi
  grep -q "^PASS $top" "$build/$top.log"
}

only=${1:-all}
if [ "$only" = all ] || [ "$only" = arith ]; then
  run fsp_arith_tb tests/unit/fsp_cells.sv $units tests/unit/fsp_arith_tb.sv
fi
if [ "$only" = all ] || [ "$only" = smoke ]; then
  run fsp_smoke_tb tests/unit/fsp_cells.sv $units $memories rtl/shp_fsp.sv $models tests/unit/fsp_smoke_tb.sv
fi
