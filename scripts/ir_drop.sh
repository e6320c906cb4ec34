#!/bin/bash
source "$(dirname "$0")/signoff_inputs.sh"

prepare_level larch_lane
prepare_level larch_bf

# The sign-off run's power of a level's workload, where that run read the
# level's current layout; for the top it includes each partition's own run.
workload_mw() {
  local level=$1
  [[ "${source[$level]}" == signoff@* ]] || return 0
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"].get("power_mw", ""))' \
    build/signoff/$(build_of $level)/report.json
}
lane_workload=$(option lane-workload-mw "$(workload_mw larch_lane)")
top_workload=$(option top-workload-mw "")
if [ -z "$top_workload" ] && [ -n "$lane_workload" ]; then
  top_total=$(workload_mw larch_bf)
  [ -n "$top_total" ] && top_workload=$(awk -v t="$top_total" -v l="$lane_workload" 'BEGIN {print t - 4 * l}')
fi

# Each level's share of the drop, from its locked limits, and the
# specification's 3.0% for both together.
drop_limit() {
  python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])' \
    signoff/$(grade_of $1).limits.toml 2> /dev/null
}
lane_limit=$(option lane-limit "$(drop_limit larch_lane)")
top_limit=$(option top-limit "$(drop_limit larch_bf)")
sum_limit=$(option sum-limit 3.0)
[ -n "$lane_limit" ] && [ -n "$top_limit" ] || cannot_run "no ir_drop_pct in signoff/$(grade_of larch_lane).limits.toml or $(grade_of larch_bf)'s"

platform_lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
sram_files() {
  local suffix=$1 def=$2
  for sram in $(grep -oh 'RM_IHPSG13_[A-Za-z0-9_]*' "$def" | sort -u); do
    echo "$kit/sg13g2_sram/$suffix" | sed "s/NAME/$sram/"
  done | tr '\n' ' '
}
values=$scratch/sessions
mkdir -p "$values"
rm -f "$values"/ir_drop_*.values

lane_def=$(option lane-def "${layout[larch_lane]}")
[ -f "$lane_def" ] || cannot_run "missing $lane_def"
run_sessions "openroad scripts/ir_drop.tcl typ ir_drop_larch_lane LARCH_LEVEL=larch_lane LARCH_DEF=$lane_def \
  LARCH_LEFS='$platform_lefs $(sram_files lef/NAME.lef "$lane_def")' \
  LARCH_LIBS='$(sram_files lib/NAME_typ_1p20V_25C.lib "$lane_def")' \
  LARCH_SDC=$(constraints_of larch_lane func) LARCH_SPEF=${parasitics[larch_lane.typ]} LARCH_SOURCES=pins \
  LARCH_LIMIT=$lane_limit LARCH_WORKLOAD_MW=$lane_workload LARCH_SCRATCH=$scratch \
  LARCH_VALUES=$values/ir_drop_larch_lane.values"
status=$?
[ -f "$values/ir_drop_larch_lane.values" ] || exit 2
lane_mw=$(awk '$1 == "power_mw" {print $2}' "$values/ir_drop_larch_lane.values")

top_def=$(option top-def "${layout[larch_bf]}")
[ -f "$top_def" ] || cannot_run "missing $top_def"
run_sessions "openroad scripts/ir_drop.tcl typ ir_drop_larch_bf LARCH_LEVEL=larch_bf LARCH_DEF=$top_def \
  LARCH_LEFS='$platform_lefs $(sram_files lef/NAME.lef "$top_def") $lane_views/larch_lane.lef' \
  LARCH_LIBS='$(sram_files lib/NAME_typ_1p20V_25C.lib "$top_def") $lane_views/larch_lane_typ.lib' \
  LARCH_SDC=$(constraints_of larch_bf func) LARCH_SPEF=${parasitics[larch_bf.typ]} LARCH_SOURCES=strap_ends \
  LARCH_LIMIT=$top_limit LARCH_WORKLOAD_MW=$top_workload LARCH_PARTITION_MW=$lane_mw \
  LARCH_SCRATCH=$scratch LARCH_VALUES=$values/ir_drop_larch_bf.values" || status=1
[ -f "$values/ir_drop_larch_bf.values" ] || exit 2

# LEVELS TOGETHER
# The drops add: the top's at a partition's pins, the partition's inside.
for net in VDD VSS; do
  lane=$(awk -v net=$net '$1 == net {print $2}' "$values/ir_drop_larch_lane.values")
  top=$(awk -v net=$net '$1 == net {print $2}' "$values/ir_drop_larch_bf.values")
  [ -n "$lane" ] && [ -n "$top" ] || cannot_run "no $net drop of a level"
  awk -v net=$net -v lane="$lane" -v top="$top" -v limit="$sum_limit" -v inputs="$(inputs_label)" 'BEGIN {
    sum = lane + top
    verdict = sum <= limit + 1e-9 ? "PASS" : "FAIL"
    printf "%-12s %-40s %9.3f <= %-7s %s  %-3s partition %.3f + top %.3f %s\n", "ir_drop", "both levels " net " drop", sum, limit, verdict, "%", lane, top, inputs
    exit verdict == "FAIL"
  }' || status=1
done
exit $status
