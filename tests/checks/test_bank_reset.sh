#!/bin/bash
# Run from the repository root. Arguments name the products (ar, b5; both
# by default), WORK another build folder.
set -u
sram=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=repair/bench/larch_lane_reset_tb.sv
module=larch_lane_reset_tb
products=("$@")
[ ${#products[@]} -gt 0 ] || products=(ar b5)
work=${WORK:-build/checks/bank_reset_$(IFS=_; echo "${products[*]}")}
runs=(
  "+seed=1"
  "+seed=2"
  "+seed=3"
)
failures=0

bad() {
  echo "BAD  $*"
  failures=$((failures + 1))
}

cannot_run() {
  echo "BAD  cannot run: $*"
  echo "FAIL"
  exit 1
}

# SOURCES
for tool in verilator patch python3 bc timeout; do
  command -v $tool > /dev/null || cannot_run "$tool is not installed"
done
[ -f $bench ] || cannot_run "no $bench"
for file in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v; do
  [ -f $sram/$file ] || cannot_run "no SRAM model $sram/$file"
done
grep -q '^module RM_IHPSG13_1P_256x32_c2_bm_bist' $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  || cannot_run "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v has no module of that name"

# Each product's partition files come from its design file, under its source
# root, and its repair patch is reversed on a copy of that root's rtl/.
declare -A root rtl_files period patch
for product in "${products[@]}"; do
  root[$product]=build/$product/src
  patch[$product]=repair/$product/bank_reset.patch
  design=designs/larch_lane_$product.json
  [ -f $design ] || cannot_run "no $design"
  [ -f ${root[$product]}/rtl/lane/larch_lane.sv ] || cannot_run "no ${root[$product]}/rtl/lane/larch_lane.sv"
  [ -f ${root[$product]}/rtl/common/larch_config_pkg.sv ] || cannot_run "no ${root[$product]}/rtl/common/larch_config_pkg.sv"
  [ -f ${root[$product]}/tests/bench/sg13g2_slgcp_1.sv ] || cannot_run "no ${root[$product]}/tests/bench/sg13g2_slgcp_1.sv"
  [ -f ${patch[$product]} ] || cannot_run "no ${patch[$product]}"
  rtl_files[$product]=$(python3 -c "
import json
prefix = '${root[$product]}/'
for name in json.load(open('$design'))['files']:
    if not name.startswith(prefix):
        raise SystemExit('file outside ' + prefix + ': ' + name)
    print(name[len(prefix):])
") || cannot_run "$design gives no file list"
  period[$product]=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])") \
    || cannot_run "no core clock period in $design"
done

# UNREPAIRED COPIES
rm -rf $work
mkdir -p $work
for product in "${products[@]}"; do
  copy=$work/${product}_unrepaired
  mkdir -p $copy
  cp -r ${root[$product]}/rtl $copy/ || cannot_run "cannot copy ${root[$product]}/rtl"
  if ! patch -R -s -p1 --fuzz=0 --no-backup-if-mismatch -d $copy < ${patch[$product]} > $work/${product}_unrepaired.patch.log 2>&1; then
    cat $work/${product}_unrepaired.patch.log
    cannot_run "${patch[$product]} does not reverse on ${root[$product]}/rtl"
  fi
  if diff -rq ${root[$product]}/rtl $copy/rtl > /dev/null; then
    cannot_run "reversing ${patch[$product]} changes nothing"
  fi
done

# BENCHES
build_bench() {
  local name=$1 product=$2 rtl_root=$3
  local files=() file
  # Globs of the design file expand under the source root.
  while read -r file; do
    files+=($rtl_root/$file)
  done <<< "${rtl_files[$product]}"
  files+=(
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
    ${root[$product]}/tests/bench/sg13g2_slgcp_1.sv
    $bench
  )
  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "BAD  cannot run: missing $file"
      return 1
    fi
  done
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module $module -Mdir $work/$name.obj "${files[@]}" > $work/$name.build.log 2>&1; then
    echo "BAD  cannot run: the bench does not build with $rtl_root/rtl"
    grep -E '%Error' $work/$name.build.log | head -20
    return 1
  fi
}

names=()
jobs=()
for product in "${products[@]}"; do
  names+=($product ${product}_unrepaired)
  build_bench $product $product ${root[$product]} &
  jobs+=($!)
  build_bench ${product}_unrepaired $product $work/${product}_unrepaired &
  jobs+=($!)
done
built=1
for job in "${jobs[@]}"; do
  wait $job || built=0
done
[ $built -eq 1 ] || cannot_run "a bench did not build"

# RUNS
# A run passes when its last line is BENCH PASS and nothing failed. It fails
# when it ends on BENCH FAIL and its first error is a check of the design.
# Anything else (a crash, a time-out, a first error of the bench's own aim or
# its watchdog, no verdict) means that it could not run.
verdict() {
  local log=$1 code=$2 last first
  last=$(grep -v '^- ' $log | grep -v '^%Error' | grep -v '^Aborting' | grep -v '^\[' | tail -1)
  first=$(grep -m1 ' ERROR ' $log)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $log && [ -z "$first" ]; then
    echo pass
  elif [ $code -ne 124 ] && grep -q '^BENCH FAIL$' $log && [ -n "$first" ] \
      && ! grep -q 'ERROR bench:' <<< "$first" && ! grep -q 'ERROR watchdog' <<< "$first"; then
    echo fail
  else
    echo broken
  fi
}

for name in "${names[@]}"; do
  product=${name%_unrepaired}
  failed=0
  total=0
  for run in "${runs[@]}"; do
    label=$name,$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$work/$label.log
    start=$(date +%s.%N)
    # A run that ends on $error aborts; the subshell keeps the shell's note of
    # that in the log.
    # shellcheck disable=SC2086
    (timeout 60 $work/$name.obj/V$module $run +period_ns=${period[$product]}) > $log 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    result=$(verdict $log $code)
    first=$(grep -m1 ' ERROR ' $log | sed 's/^ *//' | cut -c1-150)
    printf '%-32s %5.1f s  %-6s %s\n' "$label" "$seconds" "$result" "$first"
    if [ $name = $product ]; then
      [ $result = pass ] || bad "$label: expected BENCH PASS"
    else
      [ $result = broken ] && bad "$label: no verdict (crash, time-out or bench error)"
      [ $result = fail ] && failed=$((failed + 1))
    fi
  done
  if [ $name = $product ]; then
    printf '%s: %d runs in %.1f s\n' $name ${#runs[@]} $total
  elif [ $failed -eq 0 ]; then
    bad "$name: every run passes"
  else
    echo "ok   $name: $failed of ${#runs[@]} runs fail"
  fi
done

echo "$failures cases wrong"
if [ $failures -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
