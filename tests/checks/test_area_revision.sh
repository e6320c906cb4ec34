#!/bin/bash
# Run from the repository root. An argument names another source root of the
# revision (rtl/ and tests/ under it), WORK another build folder and FAULTS
# another folder of fault patches.
set -u
root=${1:-build/ar/src}
work=${WORK:-build/checks/area_revision}
faults_dir=${FAULTS:-ar/faults}
sram=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=ar/bench/larch_lane_area_tb.sv
module=larch_lane_area_tb
runs=(
  "+test=agc_extremes +seed=1"
  "+test=mac_extremes +seed=1"
  "+test=agc_spacing +seed=1"
  "+test=agc_hunt +seed=1"
  "+test=agc_reset +seed=1"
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
[ -f $root/rtl/lane/larch_lane.sv ] || cannot_run "no $root/rtl/lane/larch_lane.sv"
[ -f $root/tests/bench/larch_tb_model.sv ] || cannot_run "no $root/tests/bench/larch_tb_model.sv"
[ -f $bench ] || cannot_run "no $bench"
# The partition's files are those of the revision's design file, taken from
# the source root.
rtl_files=$(python3 -c "
import json
for name in json.load(open('designs/larch_lane_ar.json'))['files']:
    if not name.startswith('build/ar/src/'):
        raise SystemExit('file outside build/ar/src: ' + name)
    print(name[len('build/ar/src/'):])
") || cannot_run "designs/larch_lane_ar.json gives no file list"
period=$(python3 -c "import json; print(json.load(open('designs/larch_lane_ar.json'))['clocks'][0]['period_ns'])") \
  || cannot_run "no core clock period in designs/larch_lane_ar.json"
faults=()
for patch in $(ls $faults_dir/*.patch 2>/dev/null | sort); do
  faults+=($(basename $patch .patch))
done
[ ${#faults[@]} -gt 0 ] || cannot_run "no fault patches in $faults_dir"

# FAULTY COPIES
# Each patch changes the copy's rtl/ and nothing else; the bench and model
# stay those of the source root.
rm -rf $work
mkdir -p $work
for fault in "${faults[@]}"; do
  mkdir -p $work/$fault
  cp -r $root/rtl $work/$fault/ || cannot_run "cannot copy $root/rtl"
  if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $work/$fault < $faults_dir/$fault.patch > $work/$fault.patch.log 2>&1; then
    cat $work/$fault.patch.log
    cannot_run "$faults_dir/$fault.patch does not apply to $root/rtl"
  fi
  if diff -rq $root/rtl $work/$fault/rtl > /dev/null; then
    cannot_run "$faults_dir/$fault.patch changes nothing"
  fi
done

# BENCHES
build_bench() {
  local name=$1 rtl_root=$2
  local files=() file
  # Globs of the design file expand under the source root.
  while read -r file; do
    files+=($rtl_root/$file)
  done <<< "$rtl_files"
  files+=(
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
    $root/tests/bench/sg13g2_slgcp_1.sv
    $root/tests/bench/larch_tb_model.sv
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

# Three builds at a time.
names=(revision "${faults[@]}")
built=1
for ((first = 0; first < ${#names[@]}; first += 3)); do
  jobs=()
  for name in "${names[@]:first:3}"; do
    if [ $name = revision ]; then
      build_bench revision $root &
    else
      build_bench $name $work/$name &
    fi
    jobs+=($!)
  done
  for job in "${jobs[@]}"; do
    wait $job || built=0
  done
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
  failed=0
  total=0
  for run in "${runs[@]}"; do
    label=$name,$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$work/$label.log
    start=$(date +%s.%N)
    # A run that ends on $error aborts; the subshell keeps the shell's note of
    # that in the log.
    # shellcheck disable=SC2086
    (timeout 60 $work/$name.obj/V$module $run +period_ns=$period) > $log 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    result=$(verdict $log $code)
    first=$(grep -m1 ' ERROR ' $log | sed 's/^ *//' | cut -c1-150)
    printf '%-44s %5.1f s  %-6s %s\n' "$label" "$seconds" "$result" "$first"
    if [ $name = revision ]; then
      [ $result = pass ] || bad "$label: expected BENCH PASS"
    else
      [ $result = broken ] && bad "$label: no verdict (crash, time-out or bench error)"
      [ $result = fail ] && failed=$((failed + 1))
    fi
  done
  if [ $name = revision ]; then
    printf 'revision: %d runs in %.1f s\n' ${#runs[@]} $total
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
