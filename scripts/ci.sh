#!/bin/bash
# Runs every CI step, keeps going past a failure, and ends with the count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A sign-off run passes here only with SIGNOFF PARTIAL or better and no failed item.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log"
}

mkdir -p build/ci

# SOURCES
# Every patched source tree first. The sign-off command's bench runs below
# only read them, so they run beside the other steps, longest first; their
# results join the count at the end.
step sources make eco1-src grade-src spare-src eco2-src b5-src lp-src ar-src

benches() {
  step bench_larch_bf_b5 signoff_step build/ci/bench_larch_bf_b5.log signoff/larch_bf_b5.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_larch_bf_b5
  step bench_larch_lane_lp signoff_step build/ci/bench_larch_lane_lp.log signoff/larch_lane_lp.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_larch_lane_lp
  step bench_larch_bf_lp signoff_step build/ci/bench_larch_bf_lp.log signoff/larch_bf_lp.toml \
    --only lock,design,bench --out build/signoff/ci_larch_bf_lp
  step bench_larch_lane_ar signoff_step build/ci/bench_larch_lane_ar.log signoff/larch_lane_ar.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_larch_lane_ar
  step bench_larch_bf_ar signoff_step build/ci/bench_larch_bf_ar.log signoff/larch_bf_ar.toml \
    --only lock,design,bench --out build/signoff/ci_larch_bf_ar
  step bench_larch_bf signoff_step build/ci/bench_larch_bf.log signoff/larch_bf.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_larch_bf
  step bench_larch_bf_eco1 signoff_step build/ci/bench_larch_bf_eco1.log signoff/larch_bf_eco1.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_larch_bf_eco1
  step bench_larch_lane_b5 signoff_step build/ci/bench_larch_lane_b5.log signoff/larch_lane_b5.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_larch_lane_b5
  step bench_larch_lane signoff_step build/ci/bench_larch_lane.log signoff/larch_lane.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_larch_lane
  step bench_larch_bf_eco2 signoff_step build/ci/bench_larch_bf_eco2.log signoff/larch_bf_eco2.toml \
    --only lock,design,bench --out build/signoff/ci_larch_bf_eco2
  step bench_larch_bf_spare signoff_step build/ci/bench_larch_bf_spare.log signoff/larch_bf_spare.toml \
    --only lock,design,bench --out build/signoff/ci_larch_bf_spare
  step bench_larch_lane_150 signoff_step build/ci/bench_larch_lane_150.log signoff/larch_lane_150.toml \
    --only lock,design,bench --out build/signoff/ci_larch_lane_150
  step bench_larch_bf_150 signoff_step build/ci/bench_larch_bf_150.log signoff/larch_bf_150.toml \
    --only lock,design,bench --out build/signoff/ci_larch_bf_150
  echo "benches: $passed $failed$failures"
}
(passed=0; failed=0; failures=""; benches) > build/ci/benches.log 2>&1 &
benches_pid=$!

# FUNCTION
step go_spacing_fails tests/checks/test_go_spacing.sh
step nine_cycle_combine_fails tests/checks/test_nine_cycle_combine.sh
step eco1_sources make eco1-src
step hunts_rule_fails tests/checks/test_hunts_rule.sh
step eco1_model python3 -m unittest discover -s build/larch_bf_eco1/src/model -p 'test_*.py'
step lint make lint
step lint_fails tests/checks/test_lint.sh
step reset_xcheck tools/xcheck.sh
step reset_xcheck_fails tests/checks/test_xcheck.sh

# FLOW THROUGH PLACEMENT
step flow_larch_lane make ci-flow
step early_larch_bf make early LEVEL=larch_bf
step equivalence_larch_bf make equivalence LEVEL=larch_bf

# ECO OF RELEASE 1.1
# The released top to its final database, the ECO on it, and the proof of the
# ECO'd netlist against the patched RTL, which fails on the released netlist.
step eco1_equivalence make eco1-equivalence
step eco1_equivalence_fails tests/checks/test_eco1_equivalence.sh

step floorplan_larch_lane python3 scripts/check_floorplan.py build/larch_lane/placed.def
step floorplan_larch_bf python3 scripts/check_floorplan.py build/larch_bf/placed.def
step floorplan_check_fails python3 tests/checks/test_check_floorplan.py build/larch_lane/placed.def build/larch_bf/placed.def

# 150 MHZ GRADE
# The grade's top is release 1.1's RTL with the grade's own patch, and it
# synthesizes against the views of the grade's routed partition.
step grade_sources make grade-src
step nine_cycle_combine_fails_150 tests/checks/test_nine_cycle_combine.sh build/larch_bf_150/src build/larch_bf_eco1/src
step flow_larch_lane_150 make build/larch_lane_150/checks.pass
step early_larch_lane_150 signoff_step build/ci/early_larch_lane_150.log signoff/larch_lane_150.toml \
  --early build/larch_lane_150/5_global_place.def
step views_larch_lane_150 make views_150

# The early run leaves the goals out, so the routed partition's die area is
# held to its goal here.
step outline_larch_lane_150 signoff_step build/ci/outline_larch_lane_150.log signoff/larch_lane_150.toml \
  --only placement,goals --out build/signoff/ci_larch_lane_150_outline
step floorplan_larch_lane_150 python3 scripts/check_floorplan.py build/larch_lane_150/placed.def

step synth_larch_bf_150 make synth LEVEL=larch_bf_150
step early_larch_bf_150 signoff_step build/ci/early_larch_bf_150.log signoff/larch_bf_150.toml \
  --early build/larch_bf_150/synth.v

# SPARED BASE AND ECO 2, RELEASE 1.4
# The base's sources, benches and layout, its early sign-off and spare
# groups; ECO 2's bench, the new register checks failing on release 1.1's
# and the base's RTL, the mapping's failing case, and the proof of the
# edited netlist, which fails on the base's.
step spare_sources make spare-src eco2-src
step status_lanes_fail tests/checks/test_status_lanes.sh
step eco2_model python3 -m unittest discover -s build/larch_bf_eco2/src/model -p 'test_*.py'
step flow_larch_bf_spare make gds LEVEL=larch_bf_spare
step early_larch_bf_spare signoff_step build/ci/early_larch_bf_spare.log signoff/larch_bf_spare.toml \
  --early build/larch_bf_spare/placed.def
step floorplan_larch_bf_spare python3 scripts/check_floorplan.py build/larch_bf_spare/placed.def
step spare_groups bash -c 'L=/opt/orfs/flow/platforms/ihp-sg13g2/lef; python3 scripts/spare_check.py --def build/larch_bf_spare/final.def \
  --lef $L/sg13g2_tech.lef $L/sg13g2_stdcell.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef build/larch_lane/views/larch_lane.lef \
  --report build/ci/spare_check.rpt > /dev/null'
step spare_groups_check_fails tests/checks/test_spare_check.sh
step view_check_fails tests/checks/test_view_slews.sh
step spare_map_fails tests/checks/test_spare_map.sh
step eco2_equivalence make eco2-patch
step early_larch_bf_eco2 signoff_step build/ci/early_larch_bf_eco2.log signoff/larch_bf_eco2.toml \
  --early build/larch_bf_eco2/synth.v
step eco2_equivalence_fails tests/checks/test_eco2_equivalence.sh

# 5-BEAM DERIVATIVE
# The derivative's sources and benches at five beams, the probes that break
# MAC 2 and the combine's cycle count, the early sign-off of the partition on
# its netlist and of the top on its netlist with the partition's views from
# its floorplan, both netlists proved against their RTL, and the spare check
# failing on the partition's first placement. The derivative's partition is
# placed only for that check and for the floorplan check with the frozen
# 5-beam outline, which fails on a moved outline too.
step b5_sources make b5-src
step b5_model python3 -m unittest discover -s build/b5/src/model -p 'test_*.py'
step nine_cycle_combine_fails_b5 tests/checks/test_nine_cycle_combine_b5.sh
step mac2_probe_fails tests/checks/test_mac2_probe.sh
step synth_larch_lane_b5 make synth LEVEL=larch_lane_b5
step early_larch_lane_b5 signoff_step build/ci/early_larch_lane_b5.log signoff/larch_lane_b5.toml \
  --early build/larch_lane_b5/synth.v
step synth_larch_bf_b5 make b5-early-synth
step early_views_b5 bash -c 'mkdir -p build/larch_lane_b5/views && cp build/larch_lane_b5/early_views/* build/larch_lane_b5/views/'
step early_larch_bf_b5 signoff_step build/ci/early_larch_bf_b5.log signoff/larch_bf_b5.toml \
  --early build/larch_bf_b5/synth.v
step equivalence_b5 make b5-equivalence VIEWS_DIR_larch_bf_b5=build/larch_lane_b5/early_views
step spare_groups_check_fails_b5 tests/checks/test_spare_check.sh larch_lane_b5
step place_larch_lane_b5 make place LEVEL=larch_lane_b5
step floorplan_larch_lane_b5 python3 scripts/check_floorplan.py --outline b5 build/larch_lane_b5/placed.def
step floorplan_check_fails_b5 python3 tests/checks/test_check_floorplan.py --b5 build/larch_lane_b5/placed.def

# LOW-POWER REVISION, RELEASE 1.6
# ECO 2's sources with the revision's patch, the revision's own bench on it
# and on two faulty designs, the early sign-off of the partition on its
# netlist and of the top on its netlist with the partition's views from its
# floorplan, both netlists proved against their RTL, and the partition's
# first placement held to release 1.1's outline.
step lp_sources make lp-src
step weight_hold_fails tests/checks/test_weight_hold.sh
step synth_larch_lane_lp make synth LEVEL=larch_lane_lp
step early_larch_lane_lp signoff_step build/ci/early_larch_lane_lp.log signoff/larch_lane_lp.toml \
  --early build/larch_lane_lp/synth.v
step synth_larch_bf_lp make lp-early-synth
step early_views_lp bash -c 'mkdir -p build/larch_lane_lp/views && cp build/larch_lane_lp/early_views/* build/larch_lane_lp/views/'
step early_larch_bf_lp signoff_step build/ci/early_larch_bf_lp.log signoff/larch_bf_lp.toml \
  --early build/larch_bf_lp/synth.v
step equivalence_lp make lp-equivalence VIEWS_DIR_larch_bf_lp=build/larch_lane_lp/early_views
step place_larch_lane_lp make place LEVEL=larch_lane_lp
step floorplan_larch_lane_lp python3 scripts/check_floorplan.py --outline lp build/larch_lane_lp/placed.def

# AREA-RECOVERED REVISION, RELEASE 1.7
# The low-power revision's sources with the revision's patches, its own bench
# on it and on its faulty designs, the early sign-off of both levels, both
# netlists proved against their RTL, and the partition's first placement
# held to release 1.1's outline with the fixed starting bound, which the
# low-power netlist must fail.
step area_revision_fails tests/checks/test_area_revision.sh
step synth_larch_lane_ar make synth LEVEL=larch_lane_ar
step early_larch_lane_ar signoff_step build/ci/early_larch_lane_ar.log signoff/larch_lane_ar.toml \
  --early build/larch_lane_ar/synth.v
step synth_larch_bf_ar make ar-early-synth
step early_views_ar bash -c 'mkdir -p build/larch_lane_ar/views && cp build/larch_lane_ar/early_views/* build/larch_lane_ar/views/'
step early_larch_bf_ar signoff_step build/ci/early_larch_bf_ar.log signoff/larch_bf_ar.toml \
  --early build/larch_bf_ar/synth.v
step equivalence_ar make ar-equivalence VIEWS_DIR_larch_bf_ar=build/larch_lane_ar/early_views
step place_larch_lane_ar make place LEVEL=larch_lane_ar
step floorplan_larch_lane_ar python3 scripts/check_floorplan.py --outline ar --start build/larch_lane_ar/2_floorplan.def \
  build/larch_lane_ar/placed.def
step floorplan_check_fails_ar python3 tests/checks/test_check_floorplan.py --ar build/larch_lane_ar/placed.def \
  build/larch_lane_ar/2_floorplan.def build/larch_lane_lp/2_floorplan.def

# REPAIRS, RELEASE 1.8
# The repair benches of the area-recovered revision and the 5-beam product,
# which pass on each product and fail with its repair reversed.
step bank_reset_fails tests/checks/test_bank_reset.sh
step block_start_fails tests/checks/test_block_start.sh

# BENCHES, JOINED
wait $benches_pid
cat build/ci/benches.log
read -r _ bench_passed bench_failed bench_failures <<< "$(grep '^benches: ' build/ci/benches.log | tail -1)"
if [ -z "${bench_passed:-}" ]; then
  failed=$((failed + 1))
  failures="$failures benches"
else
  passed=$((passed + bench_passed))
  failed=$((failed + bench_failed))
  if [ -n "${bench_failures:-}" ]; then
    failures="$failures $bench_failures"
  fi
fi

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
