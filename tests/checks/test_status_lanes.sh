#!/bin/bash
# Run from the repository root.
source tests/checks/expect.sh
# Own folder, since other checks share expect.sh's.
work=build/checks/status_lanes
build=$work
release=build/larch_bf_eco1/src
base=build/larch_bf_spare/src
revision_2=build/larch_bf_eco2/src
sram=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build

# PATCHED SOURCES
if ! make -s eco2-src > $build/make.log 2>&1; then
  echo "BAD  cannot run: the patched sources were not made"
  tail -20 $build/make.log
  exit 1
fi
if [ ! -f $base/rtl/top/larch_revision.sv ]; then
  echo "BAD  cannot run: the base's sources have no revision cells"
  exit 1
fi
if cmp -s $base/rtl/top/larch_register_file.sv $revision_2/rtl/top/larch_register_file.sv; then
  echo "BAD  cannot run: revision 0x02's register file is the base's"
  exit 1
fi

# STATUS FLAGS HELD AT 1
# Revision 0x02's RTL with STATUS[15:12] tied high, which reads right in
# lockstep and wrong only while the lanes are out of alignment.
rm -rf $build/held_flags
mkdir -p $build/held_flags
cp -r $revision_2/rtl $build/held_flags/
sed -i "s/reg_rdata = {16'd0, lane_aligned, beam_set,/reg_rdata = {16'd0, 4'b1111, beam_set,/" \
  $build/held_flags/rtl/top/larch_register_file.sv
if [ "$(diff $revision_2/rtl/top/larch_register_file.sv $build/held_flags/rtl/top/larch_register_file.sv | grep -c '^>')" -ne 1 ]; then
  echo "BAD  cannot run: the STATUS read was not found in revision 0x02's register file"
  exit 1
fi

# BENCHES
# Revision 0x02's bench against the RTL of each source stage.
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
    $revision_2/tests/bench/sg13g2_*.sv
    $revision_2/tests/bench/larch_tb_model.sv
    $revision_2/tests/bench/larch_bf_tb.sv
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

build_bench revision_2 $revision_2 || exit 1
build_bench release_1_1 $release || exit 1
build_bench base $base || exit 1
build_bench held_flags $build/held_flags || exit 1

# A run passes when its last line is BENCH PASS and nothing failed.
bench_run() {
  local binary=$build/$1/Vlarch_bf_tb
  shift
  (cd $revision_2 && timeout 600 $OLDPWD/$binary "$@" +period_ns=7.518)
  local last
  last=$(grep -v '^- ' $work/out.txt | tail -1)
  [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $work/out.txt
}

# Errors of the last run other than those of ID and STATUS[15:12].
expected_errors='ERROR register ID|ERROR STATUS (is )?[0-9a-f]{8}: lane aligned flags'
other_errors() {
  local name=$1
  if grep 'ERROR' $work/out.txt | grep -Evq "$expected_errors"; then
    echo "BAD  $name: errors other than ID and STATUS[15:12]"
    grep 'ERROR' $work/out.txt | grep -Ev "$expected_errors" | sed 's/^/     /'
    failures=$((failures + 1))
  fi
}

id_read="read 4c4201[0-9a-f]{2}, expected 4c4202[0-9a-f]{2}"
lockstep_flags="ERROR STATUS is [0-9a-f]{4}0[0-9a-f]{3}: lane aligned flags 0000 in lockstep, expected 1111"

for run in registers lane_reset; do
  expect "revision 0x02 RTL, $run" pass "^BENCH PASS$" bench_run revision_2 +test=$run
done

for stage in release_1_1 base; do
  case $stage in
    release_1_1) label="release 1.1 RTL" ;;
    base) label="base RTL" ;;
  esac
  expect "$label, registers" fail "ERROR register ID after write \(0000\): $id_read" \
    bench_run $stage +test=registers
  expect_also "$label, registers, STATUS in lockstep" "$lockstep_flags"
  expect_also "$label, registers, the run fails" "^BENCH FAIL$"
  other_errors "$label, registers"

  expect "$label, lane_reset" fail "$lockstep_flags" bench_run $stage +test=lane_reset
  expect_also "$label, lane_reset, ID at power-up" "ERROR register ID \(0000\): $id_read"
  expect_also "$label, lane_reset, the run fails" "^BENCH FAIL$"
  other_errors "$label, lane_reset"
done

expect "STATUS[15:12] held at 1111, lane_reset" fail \
  "ERROR STATUS [0-9a-f]{8}: lane aligned flags 1111 in the reset of lane 1, LANE_STATUS flags 0000, expected 0000" \
  bench_run held_flags +test=lane_reset
expect_also "STATUS[15:12] held at 1111, the run fails" "^BENCH FAIL$"
other_errors "STATUS[15:12] held at 1111, lane_reset"

finish
