#!/bin/bash
# Unit test of the calendar wheel: both revisions, several stimulus profiles each
set -e
cd "$(dirname "$0")/../.."
out=${WHEEL_OUT:-build/unit/wheel}
cycles=${WHEEL_CYCLES:-40000}
seeds=${WHEEL_SEEDS:-"1 2 3 4 5 6 7 8"}
slots=${WHEEL_NS:-256}
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sources="tests/unit/wheel_tb.sv rtl/shp_wheel.sv rtl/shp_wheel_ffs.sv rtl/shp_icg.sv
  rtl/shp_sram_tp1024x32.sv rtl/shp_sram_tp256x32.sv
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

# both revisions build at once
for revision in 0 1; do
  dir=$out/rev$revision
  verilator --binary --timing --assert -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    -GNS=$slots -GREINSERT_TAIL=$revision --top-module wheel_tb --Mdir "$dir" -o wheel_tb \
    $sources > "$dir.build.log" 2>&1 &
done
wait
for revision in 0 1; do
  dir=$out/rev$revision
  [ -x "$dir/wheel_tb" ] || { tail -30 "$dir.build.log"; exit 1; }
  for seed in $seeds; do
    log=$dir/seed$seed.log
    "$dir/wheel_tb" +seed=$seed +cycles=$cycles > "$log" 2>&1 || true
    grep -v '^- ' "$log" | sed "s/^/rev$revision /"
    grep -q '^WHEEL PASS' "$log" || { echo "wheel: revision $revision seed $seed failed"; exit 1; }
  done
done
echo "wheel: all runs passed"
