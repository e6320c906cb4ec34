#!/bin/bash
# Run from the repository root. Arguments name the products (ar, b5; both
# by default), WORK another build folder.
set -u
sram=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=repair/bench/larch_bf_hunt_tb.sv
module=larch_bf_hunt_tb
products=("$@")
[ ${#products[@]} -gt 0 ] || products=(ar b5)
work=${WORK:-build/checks/block_start_$(IFS=_; echo "${products[*]}")}
runs=(
  "+test=stall_hunt +seed=1"
  "+test=stall_hunt +seed=2"
  "+test=stall_hunt +seed=3"
  "+test=stall_across +seed=1"
  "+test=stall_across +seed=2"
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
declare -A rtl_files sram_files period
for product in "${products[@]}"; do
  root=build/$product/src
  [ -f $root/rtl/top/larch_block_writer.sv ] || cannot_run "no $root/rtl/top/larch_block_writer.sv (make $product-src)"
  [ -f $root/tests/bench/larch_tb_model.sv ] || cannot_run "no $root/tests/bench/larch_tb_model.sv"
  [ -f $root/tests/cases/model_cases.hex ] || cannot_run "no $root/tests/cases/model_cases.hex"
  [ -f repair/$product/block_start.patch ] || cannot_run "no repair/$product/block_start.patch"
  # The top's files and the partition's, from the product's design files,
  # taken from the source root.
  rtl_files[$product]=$(python3 -c "
import json
names = []
for design in ('designs/larch_bf_$product.json', 'designs/larch_lane_$product.json'):
    for name in json.load(open(design))['files']:
        if not name.startswith('$root/'):
            raise SystemExit('file outside $root: ' + name)
        if name not in names:
            names.append(name)
for name in names:
    print(name[len('$root/'):])
") || cannot_run "designs/larch_bf_$product.json or designs/larch_lane_$product.json gives no file list"
  sram_files[$product]=$(python3 -c "
import json
for name in json.load(open('designs/larch_bf_$product.json'))['macros']:
    if name.startswith('RM_'):
        print('$sram/' + name + '.v')
") || cannot_run "no memory list in designs/larch_bf_$product.json"
  period[$product]=$(python3 -c "import json; print(json.load(open('designs/larch_bf_$product.json'))['clocks'][0]['period_ns'])") \
    || cannot_run "no core clock period in designs/larch_bf_$product.json"
done

# UNREPAIRED COPIES
# Each product's rtl/ with its repair reversed; the bench and model stay
# those of the source root.
rm -rf $work
mkdir -p $work
for product in "${products[@]}"; do
  root=build/$product/src
  copy=$work/$product-unrepaired
  mkdir -p $copy
  cp -r $root/rtl $copy/ || cannot_run "cannot copy $root/rtl"
  if ! patch -R -s -p1 --fuzz=0 --no-backup-if-mismatch -d $copy < repair/$product/block_start.patch > $copy.patch.log 2>&1; then
    cat $copy.patch.log
    cannot_run "repair/$product/block_start.patch does not reverse on $root/rtl"
  fi
  if diff -rq $root/rtl $copy/rtl > /dev/null; then
    cannot_run "reversing repair/$product/block_start.patch changes nothing"
  fi
done

# BENCHES
build_bench() {
  local name=$1 product=$2 rtl_root=$3
  local root=build/$product/src
  local files=() file
  # Globs of the design files expand under the source root.
  while read -r file; do
    files+=($rtl_root/$file)
  done <<< "${rtl_files[$product]}"
  files+=(
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    ${sram_files[$product]}
    $root/tests/bench/sg13g2_*.sv
    $root/tests/bench/larch_tb_model.sv
    $bench
  )
  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "BAD  cannot run: missing $file"
      return 1
    fi
  done
  if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module $module -Mdir $work/$name.obj "${files[@]}" > $work/$name.build.log 2>&1; then
    echo "BAD  cannot run: the bench does not build with $rtl_root/rtl"
    grep -E '%Error' $work/$name.build.log | head -20
    return 1
  fi
}

# Two builds at a time.
built=1
for product in "${products[@]}"; do
  build_bench $product-repaired $product build/$product/src &
  repaired_job=$!
  build_bench $product-unrepaired $product $work/$product-unrepaired &
  unrepaired_job=$!
  wait $repaired_job || built=0
  wait $unrepaired_job || built=0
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

# The repaired sources must pass every run. Without the repair every
# stall-then-hunt run must fail on a check of the design, while the runs in
# which the stall spans block 0 drop it either way and must pass.
for product in "${products[@]}"; do
  root=build/$product/src
  for state in repaired unrepaired; do
    name=$product-$state
    failed=0
    total=0
    for run in "${runs[@]}"; do
      label=$name,$(echo "$run" | tr -d '+' | tr ' ' ',')
      log=$work/$label.log
      start=$(date +%s.%N)
      # A run that ends on $error aborts; the subshell keeps the shell's note
      # of that in the log.
      # shellcheck disable=SC2086
      (timeout 60 $work/$name.obj/V$module $run +period_ns=${period[$product]} \
        +cases=$root/tests/cases/model_cases.hex) > $log 2>&1
      code=$?
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      total=$(echo "$total + $seconds" | bc)
      result=$(verdict $log $code)
      first=$(grep -m1 ' ERROR ' $log | sed 's/^ *//' | cut -c1-150)
      printf '%-44s %5.1f s  %-6s %s\n' "$label" "$seconds" "$result" "$first"
      if [ $state = repaired ] || [[ $run == *stall_across* ]]; then
        [ $result = pass ] || bad "$label: expected BENCH PASS"
      else
        [ $result = broken ] && bad "$label: no verdict (crash, time-out or bench error)"
        [ $result = pass ] && bad "$label: passes without the repair"
        [ $result = fail ] && failed=$((failed + 1))
      fi
    done
    printf '%s: %d runs in %.1f s\n' $name ${#runs[@]} $total
    if [ $state = unrepaired ] && [ $failed -gt 0 ]; then
      echo "ok   $name: $failed stall-then-hunt runs fail"
    fi
  done
done

echo "$failures cases wrong"
if [ $failures -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
