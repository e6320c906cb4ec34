#!/bin/bash
# Run from the repository root. The 5-beam benches must fail when MAC 2, the
# one that serves beam 4 alone, forms a conjugate product, and when a read of
# bank 2 through the weight port returns a wrong bit. Both faults are made by
# sed in copies of the 5-beam RTL, so the benches are the sign-off's own. The
# top's bench must also fail against model cases written at four beams. An
# argument names another source root at BEAMS = 5 (rtl/ and tests/ under it).
source tests/checks/expect.sh
# Own folder, since other checks share expect.sh's.
work=build/checks/mac2_probe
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

# BROKEN COPIES
# MAC 2 is the only one without an odd beam, so HAS_ODD picks it out.
break_copy() {
  local name=$1 file=$2 from=$3 to=$4
  rm -rf $build/$name
  mkdir -p $build/$name
  cp -r $root/rtl $build/$name/
  sed -i "s/$from/$to/" $build/$name/rtl/$file
  if [ "$(diff $root/rtl/$file $build/$name/rtl/$file | grep -c '^>')" -ne 1 ]; then
    echo "BAD  cannot run: the line to break was not found once in $root/rtl/$file"
    return 1
  fi
}

break_copy conjugate lane/lane_mac.sv \
  'sum_re <= product_rr - product_ii;' \
  'sum_re <= HAS_ODD ? product_rr - product_ii : product_rr + product_ii;' || exit 1
break_copy bank_read lane/lane_weight_port.sv \
  'read_word = bank_data\[k\];' \
  "read_word = (k == 2) ? bank_data[k] ^ 32'h0000_0100 : bank_data[k];" || exit 1

# Model cases of the 4-beam products beside a copy of the 5-beam benches.
rm -rf $build/stale_cases
mkdir -p $build/stale_cases/tests/cases
cp -r $root/tests/bench $build/stale_cases/tests/
cp tests/cases/model_cases.hex $build/stale_cases/tests/cases/ || exit 1

# BENCHES
# Files by absolute path, since the top's bench reads the model cases beside
# its own source.
sources=$(cd $root && pwd)
build_bench() {
  local name=$1 rtl_root=$(cd $2 && pwd) level=$3
  local bench_root=$(cd ${4:-$sources} && pwd)
  local files
  if [ $level = lane ]; then
    files=(
      $rtl_root/rtl/common/larch_config_pkg.sv
      $rtl_root/rtl/common/larch_clock_gate.sv
      $rtl_root/rtl/common/larch_reset_sync.sv
      $rtl_root/rtl/common/larch_sync.sv
      $rtl_root/rtl/common/larch_sram_2p_256x32.sv
      $rtl_root/rtl/common/larch_sram_bank.sv
      $rtl_root/rtl/lane/*.sv
      $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
      $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
      $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
      $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
      $bench_root/tests/bench/sg13g2_slgcp_1.sv
      $bench_root/tests/bench/larch_tb_model.sv
      $bench_root/tests/bench/larch_lane_tb.sv
    )
  else
    files=(
      $rtl_root/rtl/common/larch_config_pkg.sv
      $(ls $rtl_root/rtl/common/*.sv | grep -v '_pkg\.sv$')
      $rtl_root/rtl/lane/*.sv
      $rtl_root/rtl/top/*.sv
      $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
      $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
      $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
      $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
      $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
      $bench_root/tests/bench/sg13g2_*.sv
      $bench_root/tests/bench/larch_tb_model.sv
      $bench_root/tests/bench/larch_bf_tb.sv
    )
  fi
  local file
  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "BAD  cannot run: missing $file"
      return 1
    fi
  done
  if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module larch_${level}_tb -Mdir $build/$name.$level "${files[@]}" > $build/$name.$level.log 2>&1; then
    echo "BAD  cannot run: the $level bench does not build with $rtl_root/rtl"
    grep -E '%Error|not found' $build/$name.$level.log | head -20
    return 1
  fi
}

# The seven builds run side by side.
builds=()
for level in lane bf; do
  build_bench unbroken $root $level &
  builds+=($!)
  build_bench conjugate $build/conjugate $level &
  builds+=($!)
  build_bench bank_read $build/bank_read $level &
  builds+=($!)
done
build_bench stale_cases $root bf $build/stale_cases &
builds+=($!)
built=1
for job in "${builds[@]}"; do
  wait $job || built=0
done
[ $built -eq 1 ] || exit 1

# The core clock period of each level's bench, from its design file.
declare -A period
for level in lane bf; do
  period[$level]=$(python3 -c "import json; print(json.load(open('designs/larch_${level}_b5.json'))['clocks'][0]['period_ns'])" 2>/dev/null)
  if [ -z "${period[$level]}" ]; then
    echo "BAD  cannot run: no core clock period in designs/larch_${level}_b5.json"
    exit 1
  fi
done

# A run passes when its last line is BENCH PASS and nothing failed.
bench_run() {
  local name=$1 level=$2
  shift 2
  timeout 600 $build/$name.$level/Vlarch_${level}_tb "$@" +period_ns=${period[$level]}
  local last
  last=$(grep -v '^- ' $work/out.txt | tail -1)
  [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $work/out.txt
}

# Errors of the last run other than those that the fault explains.
other_errors() {
  local name=$1 explained=$2
  if grep 'ERROR' $work/out.txt | grep -Evq "$explained"; then
    echo "BAD  $name: errors that the fault does not explain"
    grep 'ERROR' $work/out.txt | grep -Ev "$explained" | sed 's/^/     /'
    failures=$((failures + 1))
  fi
}

# PARTITION
expect "partition, unbroken" pass "^BENCH PASS$" bench_run unbroken lane +test=reset_edges
expect "partition, MAC 2 conjugate" fail "ERROR partial sum of instant [0-9]+ beam 4:" \
  bench_run conjugate lane +test=reset_edges
expect_also "partition, MAC 2 conjugate, the run fails" "^BENCH FAIL$"
other_errors "partition, MAC 2 conjugate" "ERROR partial sum of instant [0-9]+ beam 4:"
expect "partition, bank 2 read" fail "ERROR weight bank 2 word [0-9]+ reads [0-9a-f]{8}, expected" \
  bench_run bank_read lane +test=reset_edges
expect_also "partition, bank 2 read, the run fails" "^BENCH FAIL$"
other_errors "partition, bank 2 read" "ERROR weight bank 2 word"

# TOP
expect "top, unbroken" pass "^BENCH PASS$" bench_run unbroken bf +test=registers
expect_also "top, unbroken, cases beside the bench" \
  "^model cross-check: [0-9]+ blocks of the reference model recomputed from $sources/tests/cases/model_cases.hex$"
expect "top, MAC 2 conjugate" fail "ERROR stream: .*(matches no marker|differs from the model)" \
  bench_run conjugate bf +test=registers
expect_also "top, MAC 2 conjugate, beam 4" "block at instant [0-9]+ beam 4 word"
expect_also "top, MAC 2 conjugate, the run fails" "^BENCH FAIL$"
if grep -E "block at instant [0-9]+ beam [0-3] word" $work/out.txt > /dev/null; then
  echo "BAD  top, MAC 2 conjugate: a beam other than 4 differs"
  failures=$((failures + 1))
fi
expect "top, bank 2 read" fail "ERROR weight read lane [0-3] bank 2 word" \
  bench_run bank_read bf +test=registers
expect_also "top, bank 2 read, the run fails" "^BENCH FAIL$"
other_errors "top, bank 2 read" "ERROR weight read lane [0-3] bank 2 word"
expect "top, cases at four beams" fail "ERROR model case [0-9]+: beam 4 word 0 is [0-9a-f]{8}, reference 00000000" \
  bench_run stale_cases bf +test=registers
expect_also "top, cases at four beams, the run fails" "^BENCH FAIL$"
other_errors "top, cases at four beams" "ERROR model case [0-9]+: beam 4 word|ERROR model cross-check"

if finish; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
