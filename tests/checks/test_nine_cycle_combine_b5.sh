#!/bin/bash
# Run from the repository root. The 5-beam workload's throughput measurement
# must fail when the combine takes 9 cycles an instant, as at four beams. The
# 5-beam top has other memories and kit cells for its revision byte, so its
# bench is built here with their models. An argument names another source
# root at BEAMS = 5 (rtl/ and tests/ under it).
source tests/checks/expect.sh
# Own folder, since other checks share expect.sh's.
work=build/checks/nine_cycle_combine_b5
build=$work
root=${1:-build/b5/src}
sram=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build

# SOURCES AT FIVE BEAMS
if [ $# -eq 0 ] && ! make -s b5-src > $build/make.log 2>&1; then
  echo "BAD  cannot run: the 5-beam sources were not made"
  tail -20 $build/make.log
  exit 1
fi
if ! grep -Eq '^ *localparam int BEAMS = 5;' $root/rtl/common/larch_config_pkg.sv 2>/dev/null; then
  echo "BAD  cannot run: $root/rtl/common/larch_config_pkg.sv does not set BEAMS = 5"
  exit 1
fi

# BENCH WITH THE PROBE
# Files by absolute path, since the bench reads the model cases beside its
# own source.
sources=$(cd $root && pwd)
files=(
  $sources/rtl/common/larch_config_pkg.sv
  $(ls $sources/rtl/common/*.sv | grep -v '_pkg\.sv$')
  $sources/rtl/lane/*.sv
  $sources/rtl/top/*.sv
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $sources/tests/bench/sg13g2_*.sv
  $sources/tests/bench/larch_tb_model.sv
  $sources/tests/bench/larch_bf_tb.sv
)
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "BAD  cannot run: missing $file"
    exit 1
  fi
done
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DNINE_CYCLE_PROBE \
    --top-module larch_bf_tb -Mdir $build/obj "${files[@]}" > $build/build.log 2>&1; then
  echo "BAD  cannot run: the bench with the probe does not build"
  grep -E '%Error|not found' $build/build.log | head -20
  exit 1
fi

# A run passes when its last line is BENCH PASS and nothing failed.
bench_run() {
  timeout 600 $build/obj/Vlarch_bf_tb "$@"
  local last
  last=$(grep -v '^- ' $work/out.txt | tail -1)
  [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $work/out.txt
}

# The bench period, from the design file.
period=$(python3 -c "import json; print(json.load(open('designs/larch_bf_b5.json'))['clocks'][0]['period_ns'])" 2>/dev/null)
if [ -z "$period" ]; then
  echo "BAD  cannot run: no core clock period in designs/larch_bf_b5.json"
  exit 1
fi

expect "probe built, 8 cycles at $period ns" pass "^FIGURE instant_cycles 8$" \
  bench_run +test=workload +period_ns=$period
expect_also "three pairs of 128 at $period ns" "blocks at [0-9]+ and [0-9]+, headers 128 cycles apart"
expect_also "cases beside the bench" "^model cross-check: [0-9]+ blocks .* from $sources/tests/cases/model_cases.hex$"
expect "combine of 9 cycles at $period ns" fail \
  "ERROR workload: 16 instants released in 144 cycles with every buffer holding data" \
  bench_run +test=workload +period_ns=$period +nine_cycles
expect_also "the run fails at $period ns" "^BENCH FAIL$"

finish
