#!/bin/sh
set -e
cd "$(dirname "$0")"
root=../../..
out=${UNIT_OUT:-$root/build/rtl_search}
mkdir -p $out
sources="$root/rtl/tenc_pkg.sv $root/rtl/tenc_cost_pkg.sv $root/rtl/tenc_search.sv $root/rtl/tenc_search_lane.sv \
  $root/rtl/tenc_search_slot_counter.sv $root/rtl/tenc_search_divide_stage.sv $root/rtl/tenc_search_report.sv \
  $root/rtl/tenc_header_port.sv $root/rtl/tenc_prob_store.sv $root/rtl/tenc_clock_gate.sv $root/rtl/tenc_sram_1p_256x48.sv \
  ../models/sg13g2_slgcp_1.sv ../models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"

for lanes in 2 1; do
  verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -GLANES=$lanes --top-module tb_search \
    -Mdir $out/search_lanes$lanes $sources tb_search.sv > $out/search_lanes$lanes.build.log 2>&1
  $out/search_lanes$lanes/Vtb_search | tee $out/search_lanes$lanes.log
  grep -q "^PASS" $out/search_lanes$lanes.log
done

verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module tb_prob_store \
  -Mdir $out/prob_store $sources tb_prob_store.sv > $out/prob_store.build.log 2>&1
$out/prob_store/Vtb_prob_store | tee $out/prob_store.log
grep -q "^PASS" $out/prob_store.log
