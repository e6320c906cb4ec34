#!/bin/bash
# Run from the repository root. An argument names another source root of the
# revision (rtl/ and tests/ under it), and WORK another build folder.
set -u
root=${1:-build/lp/src}
work=${WORK:-build/checks/weight_hold}
sram=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=lp/bench/larch_lane_hold_tb.sv
faults=(ignore_writes no_tag)
runs=(
  "+test=traffic +seed=1"
  "+test=traffic +seed=2"
  "+test=swap +seed=1"
  "+test=beam_set +seed=1"
  "+test=fill +seed=1"
  "+test=core_reset +seed=1"
)
# The top's own bench of the revision, on the revision, on the held copy that
# ignores writes and on one whose held words lose bit 2 of every write.
top_bench=lp/bench/larch_bf_hold_tb.sv
top_faults=(ignore_writes held_bit2)
top_runs=(
  "+test=held_words +seed=1"
  "+test=held_words +seed=2"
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
[ -f $root/rtl/lane/lane_mac.sv ] || cannot_run "no $root/rtl/lane/lane_mac.sv"
[ -f $bench ] || cannot_run "no $bench"
[ -f $top_bench ] || cannot_run "no $top_bench"
# The partition's files are those of the revision's design file, taken from
# the source root.
rtl_files=$(python3 -c "
import json
for name in json.load(open('designs/larch_lane_lp.json'))['files']:
    if not name.startswith('build/lp/src/'):
        raise SystemExit('file outside build/lp/src: ' + name)
    print(name[len('build/lp/src/'):])
") || cannot_run "designs/larch_lane_lp.json gives no file list"
period=$(python3 -c "import json; print(json.load(open('designs/larch_lane_lp.json'))['clocks'][0]['period_ns'])") \
  || cannot_run "no core clock period in designs/larch_lane_lp.json"
top_rtl_files=$(python3 -c "
import json
for name in json.load(open('designs/larch_bf_lp.json'))['files']:
    if not name.startswith('build/lp/src/'):
        raise SystemExit('file outside build/lp/src: ' + name)
    print(name[len('build/lp/src/'):])
") || cannot_run "designs/larch_bf_lp.json gives no file list"
top_period=$(python3 -c "import json; print(json.load(open('designs/larch_bf_lp.json'))['clocks'][0]['period_ns'])") \
  || cannot_run "no core clock period in designs/larch_bf_lp.json"

# BROKEN COPIES
# A held copy that ignores writes, and one that takes a write by the active
# half and beam set instead of its tag. Each must fail some run.
rm -rf $work
mkdir -p $work
for fault in "${faults[@]}"; do
  mkdir -p $work/$fault
  cp -r $root/rtl $work/$fault/ || cannot_run "cannot copy $root/rtl"
  if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $work/$fault < lp/faults/$fault.patch > $work/$fault.patch.log 2>&1; then
    cat $work/$fault.patch.log
    cannot_run "lp/faults/$fault.patch does not apply to $root/rtl"
  fi
  if diff -rq $root/rtl $work/$fault/rtl > /dev/null; then
    cannot_run "lp/faults/$fault.patch changes nothing"
  fi
done

# The survivor of the top's mutants, by hand: a write copied into a held word
# loses data bit 2, while the bank takes it whole.
mkdir -p $work/held_bit2
cp -r $root/rtl $work/held_bit2/ || cannot_run "cannot copy $root/rtl"
python3 - $work/held_bit2/rtl/lane/lane_mac.sv <<'EOF_PY' || cannot_run "no single held-word update in $root/rtl/lane/lane_mac.sv"
import sys
path = sys.argv[1]
text = open(path).read()
update = "(access_data[HeldBits-1:0] & write_mask)"
if text.count(update) != 1:
    raise SystemExit(1)
open(path, "w").write(text.replace(update, "({access_data[HeldBits-1:3], 1'b0, access_data[1:0]} & write_mask)"))
EOF_PY
[ "$(diff $root/rtl/lane/lane_mac.sv $work/held_bit2/rtl/lane/lane_mac.sv | grep -c '^>')" = 1 ] \
  || cannot_run "held_bit2 does not change exactly one line of lane_mac.sv"

# BENCHES
# A name that begins with top_ is the top's bench.
build_bench() {
  local name=$1 rtl_root=$2
  local files=() file list=$rtl_files module=larch_lane_hold_tb
  [[ $name == top_* ]] && list=$top_rtl_files module=larch_bf_hold_tb
  # Globs of the design file expand under the source root.
  while read -r file; do
    files+=($rtl_root/$file)
  done <<< "$list"
  files+=(
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  )
  if [[ $name == top_* ]]; then
    files+=(
      $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v
      $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
      $root/tests/bench/sg13g2_*.sv
      $root/tests/bench/larch_tb_model.sv
      $top_bench
    )
  else
    files+=(
      $root/tests/bench/sg13g2_slgcp_1.sv
      $root/tests/bench/larch_tb_model.sv
      $bench
    )
  fi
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

jobs=()
build_bench revision $root &
jobs+=($!)
for fault in "${faults[@]}"; do
  build_bench $fault $work/$fault &
  jobs+=($!)
done
build_bench top_revision $root &
jobs+=($!)
for fault in "${top_faults[@]}"; do
  build_bench top_$fault $work/$fault &
  jobs+=($!)
done
built=1
for job in "${jobs[@]}"; do
  wait $job || built=0
done
[ $built -eq 1 ] || cannot_run "a bench did not build"

# RUNS
# A run passes when its last line is BENCH PASS and nothing failed; it fails
# when a check printed an error and BENCH FAIL. Anything else (a crash, a
# time-out, no verdict) means that it could not run.
verdict() {
  local log=$1 code=$2 last
  last=$(grep -v '^- ' $log | grep -v '^%Error' | grep -v '^Aborting' | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $log; then
    echo pass
  elif [ $code -ne 124 ] && grep -q '^BENCH FAIL$' $log && grep -q ' ERROR ' $log \
      && ! grep -q ' ERROR bench:' $log && ! grep -q 'ERROR watchdog' $log; then
    echo fail
  else
    echo broken
  fi
}

total=0
for name in revision "${faults[@]}" top_revision "${top_faults[@]/#/top_}"; do
  failed=0
  set_runs=("${runs[@]}")
  [[ $name == top_* ]] && set_runs=("${top_runs[@]}")
  for run in "${set_runs[@]}"; do
    label=$name,$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$work/$label.log
    start=$(date +%s.%N)
    if [[ $name == top_* ]]; then
      # shellcheck disable=SC2086
      timeout 120 $work/$name.obj/Vlarch_bf_hold_tb $run +period_ns=$top_period > $log 2>&1
    else
      # shellcheck disable=SC2086
      timeout 120 $work/$name.obj/Vlarch_lane_hold_tb $run +period_ns=$period > $log 2>&1
    fi
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    result=$(verdict $log $code)
    first=$(grep -m1 ' ERROR ' $log | sed 's/^ *//' | cut -c1-150)
    printf '%-44s %5.1f s  %-6s %s\n' "$label" "$seconds" "$result" "$first"
    if [[ $name == *revision ]]; then
      total=$(echo "$total + $seconds" | bc)
      [ $result = pass ] || bad "$label: expected BENCH PASS"
    else
      [ $result = broken ] && bad "$label: no verdict (crash, time-out or bench error)"
      [ $result = fail ] && failed=$((failed + 1))
    fi
  done
  if [[ $name == *revision ]]; then
    printf '%s: %d runs in %.1f s\n' $name ${#set_runs[@]} $total
    total=0
  elif [ $failed -eq 0 ]; then
    bad "$name: every run passes"
  else
    echo "ok   $name: $failed of ${#set_runs[@]} runs fail"
  fi
done

echo "$failures cases wrong"
if [ $failures -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
