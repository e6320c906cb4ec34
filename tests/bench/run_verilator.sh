#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/bench/verilator"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"
cd "$root"

runs=(
  "+test=workload"
  "+test=deskew +seed=1"
  "+test=deskew +seed=2"
  "+test=marker_off"
  "+test=rehunt"
  "+test=lane_reset"
  "+test=reset_sweep"
  "+test=weights"
  "+test=backpressure"
  "+test=extremes"
  "+test=agc_step"
  "+test=registers"
)
if [ $# -gt 0 ]; then
  runs=("$*")
fi

files=(
  $(ls rtl/common/*_pkg.sv 2>/dev/null)
  $(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv | grep -v '_pkg\.sv$')
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  tests/bench/sg13g2_slgcp_1.sv
  tests/bench/larch_tb_model.sv
  tests/bench/larch_bf_tb.sv
)

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module larch_bf_tb -Mdir "$build/obj" "${files[@]}" > "$build/build.log" 2>&1 \
  || { grep -E '%Error' "$build/build.log" | head -20; exit 1; }

status=0

# Partition bench, unless a single run of the top bench is asked for
lane_files=(
  rtl/common/larch_config_pkg.sv
  rtl/common/larch_clock_gate.sv
  rtl/common/larch_reset_sync.sv
  rtl/common/larch_sync.sv
  rtl/common/larch_sram_2p_256x32.sv
  rtl/common/larch_sram_bank.sv
  rtl/lane/*.sv
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  tests/bench/sg13g2_slgcp_1.sv
  tests/bench/larch_tb_model.sv
  tests/bench/larch_lane_tb.sv
)
if [ $# -eq 0 ]; then
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module larch_lane_tb -Mdir "$build/lane_obj" "${lane_files[@]}" > "$build/lane_build.log" 2>&1 \
    || { grep -E '%Error' "$build/lane_build.log" | head -20; exit 1; }
  for run in "+test=protocol +seed=1" "+test=protocol +seed=2" "+test=reset_edges"; do
    name=lane,$(echo "$run" | tr -d '+' | tr ' ' ',')
    # shellcheck disable=SC2086
    "$build/lane_obj/Vlarch_lane_tb" $run +period_ns=7.518 > "$build/$name.log" 2>&1 || true
    last=$(grep -v '^- ' "$build/$name.log" | tail -1)
    printf '%-28s %s\n' "$name" "$last"
    grep -q '^BENCH PASS$' <<< "$last" || status=1
  done
fi

for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vlarch_bf_tb" $run +period_ns=7.518 > "$build/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$build/$name.log" | tail -1)
  printf '%-28s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$last"
  grep -q '^BENCH PASS$' <<< "$last" || status=1
done
exit $status
