#!/bin/bash
# Run from the repository root. The workload's throughput measurement must
# fail at both grades' bench periods when the combine takes 9 cycles an
# instant. Arguments name another RTL root and bench root, such as the ECO's
# patched copy (rtl/ under the first, tests/ under the second).
source tests/checks/expect.sh
# Own folder, since other checks share expect.sh's.
work=build/checks/nine_cycle_combine/$(echo "${1:-.}" | tr '/.' '__')
rtl_root=${1:-.}
bench_root=${2:-$rtl_root}
build=$work
sram=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build

# BENCH WITH THE PROBE
files=(
  $rtl_root/rtl/common/larch_config_pkg.sv
  $(ls $rtl_root/rtl/common/*.sv | grep -v '_pkg\.sv$')
  $rtl_root/rtl/lane/*.sv
  $rtl_root/rtl/top/*.sv
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $bench_root/tests/bench/sg13g2_slgcp_1.sv
  $bench_root/tests/bench/larch_tb_model.sv
  $bench_root/tests/bench/larch_bf_tb.sv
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
  (cd $bench_root && timeout 600 $OLDPWD/$build/obj/Vlarch_bf_tb "$@")
  local last
  last=$(grep -v '^- ' $work/out.txt | tail -1)
  [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $work/out.txt
}

# Both grades' bench periods, from the design files.
for design in larch_bf larch_bf_150; do
  period=$(python3 -c "import json; print(json.load(open('designs/$design.json'))['clocks'][0]['period_ns'])" 2>/dev/null)
  if [ -z "$period" ]; then
    echo "BAD  cannot run: no core clock period in designs/$design.json"
    exit 1
  fi
  expect "probe built, 8 cycles at $period ns" pass "^FIGURE instant_cycles 8$" \
    bench_run +test=workload +period_ns=$period
  expect_also "three pairs of 128 at $period ns" "blocks at [0-9]+ and [0-9]+, headers 128 cycles apart"
  expect "combine of 9 cycles at $period ns" fail \
    "ERROR workload: 16 instants released in 144 cycles with every buffer holding data" \
    bench_run +test=workload +period_ns=$period +nine_cycles
  expect_also "the run fails at $period ns" "^BENCH FAIL$"
done

finish
