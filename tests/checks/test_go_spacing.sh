#!/bin/bash
# Run from the repository root. An argument names another source root that
# holds rtl/ and tests/, such as the ECO's patched copy.
source tests/checks/expect.sh
# Own folder, since other checks share expect.sh's.
work=build/checks/go_spacing
root=${1:-.}
build=$work
sram=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build

# BENCH WITH THE PROBE
files=(
  $root/rtl/common/larch_config_pkg.sv
  $(ls $root/rtl/common/*.sv | grep -v '_pkg\.sv$')
  $root/rtl/lane/*.sv
  $root/rtl/top/*.sv
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $root/tests/bench/sg13g2_slgcp_1.sv
  $root/tests/bench/larch_tb_model.sv
  $root/tests/bench/larch_bf_tb.sv
)
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "BAD  cannot run: missing $file"
    exit 1
  fi
done
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DGO_SPACING_PROBE \
    --top-module larch_bf_tb -Mdir $build/obj "${files[@]}" > $build/build.log 2>&1; then
  echo "BAD  cannot run: the bench with the probe does not build"
  grep -E '%Error|not found' $build/build.log | head -20
  exit 1
fi

# The runs of the sign-off bench.
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/larch_bf.json"))["bench"]["plusargs"]))')
if [ ${#runs[@]} -eq 0 ]; then
  echo "BAD  cannot run: no bench runs in designs/larch_bf.json"
  exit 1
fi

# A run passes when its last line is BENCH PASS and nothing failed.
bench_run() {
  timeout 600 $build/obj/Vlarch_bf_tb "$@" +period_ns=7.518
  local last
  last=$(grep -v '^- ' $work/out.txt | tail -1)
  [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $work/out.txt
}

for run in "${runs[@]}"; do
  # shellcheck disable=SC2086
  expect "probe in $run" pass "^BENCH PASS$" bench_run $run
done

expect "go three cycles after a go" fail "ERROR go spacing: dsk_go at u_lane0 3 core cycles after" \
  bench_run +test=rehunt +close_go
expect_also "every partition sees it" "ERROR go spacing: dsk_go at u_lane3 3 core cycles after"
expect_also "the run fails" "^BENCH FAIL$"

finish
