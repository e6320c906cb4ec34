#!/bin/bash
# Run from the repository root.
source tests/checks/expect.sh
# Own folder, since other checks share expect.sh's.
work=build/checks/hunts_rule
build=$work
eco=build/larch_bf_eco1/src
sram=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build

# PATCHED SOURCES
if ! make -s eco1-src > $build/make.log 2>&1; then
  echo "BAD  cannot run: the patched sources were not made"
  tail -20 $build/make.log
  exit 1
fi

# BENCHES
# The release 1.1 bench against the RTL of either release.
build_bench() {
  local name=$1 root=$2
  local files=(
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
    $eco/tests/bench/sg13g2_slgcp_1.sv
    $eco/tests/bench/larch_tb_model.sv
    $eco/tests/bench/larch_bf_tb.sv
  )
  local file
  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "BAD  cannot run: missing $file"
      return 1
    fi
  done
  if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module larch_bf_tb -Mdir $build/$name "${files[@]}" > $build/$name.log 2>&1; then
    echo "BAD  cannot run: the bench does not build with $root/rtl"
    grep -E '%Error|not found' $build/$name.log | head -20
    return 1
  fi
}

build_bench release_1_0 . || exit 1
build_bench release_1_1 $eco || exit 1
if cmp -s rtl/top/larch_register_file.sv $eco/rtl/top/larch_register_file.sv; then
  echo "BAD  cannot run: the patched register file is the released one"
  exit 1
fi

# A run passes when its last line is BENCH PASS and nothing failed.
bench_run() {
  local binary=$build/$1/Vlarch_bf_tb
  shift
  timeout 600 $binary "$@" +period_ns=7.518
  local last
  last=$(grep -v '^- ' $work/out.txt | tail -1)
  [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $work/out.txt
}

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/larch_bf_eco1.json"))["bench"]["plusargs"]))')
if [ ${#runs[@]} -eq 0 ]; then
  echo "BAD  cannot run: no bench runs in designs/larch_bf_eco1.json"
  exit 1
fi

for run in "${runs[@]}"; do
  # shellcheck disable=SC2086
  expect "release 1.1 RTL, $run" pass "^BENCH PASS$" bench_run release_1_1 $run
done

expect "release 1.0 RTL, first alignment" fail \
  "ERROR HUNTS is 1 after the first alignment after a core reset, expected 0" bench_run release_1_0 +test=rehunt
expect_also "release 1.0 RTL, realignment after a core reset" \
  "ERROR HUNTS is 1 after the realignment after a core reset, expected 0"
expect_also "release 1.0 RTL, the run fails" "^BENCH FAIL$"
if grep 'ERROR' $work/out.txt | grep -vq 'ERROR HUNTS'; then
  echo "BAD  release 1.0 RTL: errors other than HUNTS"
  grep 'ERROR' $work/out.txt | grep -v 'ERROR HUNTS' | sed 's/^/     /'
  failures=$((failures + 1))
fi

finish
