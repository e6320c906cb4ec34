#!/bin/bash
# Global-route overflow of the spared base over several placer draws, before
# detailed routing. Each draw starts from the base's power grid in a folder of
# its own under build/draws, with the flow's stamps copied so that only global
# placement and what follows run again. Prints one line a draw.
set -u
seeds=${SEEDS:-11 22 33 44 55}
cpus=${CPUS:-0-5}
threads=${THREADS:-4}
base=build/larch_bf_spare
for file in $base/4_pdn.odb build/larch_lane/views/larch_lane_slow.lib build/larch_bf/2_floorplan.def; do
  if [ ! -f $file ]; then
    echo "cannot run: no $file"
    exit 1
  fi
done
status=0
printf '%-6s %10s %10s %10s\n' draw overflow setup_ns hold_ns
for seed in $seeds; do
  folder=build/draws/seed$seed
  rm -rf $folder && mkdir -p $folder/larch_bf
  cp -al build/larch_lane $folder/larch_lane
  cp build/larch_bf/2_floorplan.def $folder/larch_bf/
  mkdir -p $folder/larch_bf_spare
  for item in src src.stamp synth synth.stamp synth.v 2_floorplan.stamp 2_floorplan.odb 2_floorplan.def \
      3_scan.stamp 3_scan.odb 4_pdn.stamp 4_pdn.odb logs reports; do
    cp -a $base/$item $folder/larch_bf_spare/ 2>/dev/null
  done
  rm -f $folder/larch_bf_spare/5_global_place.stamp
  if ! make -s global_route LEVEL=larch_bf_spare BUILD=$folder CPUS=$cpus THREADS=$threads PLACE_SEED=$seed \
      > $folder/make.log 2>&1; then
    echo "draw $seed failed: $folder/make.log"
    status=1
    continue
  fi
  report=$folder/larch_bf_spare/reports/global_route.rpt
  printf '%-6s %10s %10s %10s\n' $seed "$(awk '$1 == "overflow" {print $2}' $report)" \
    "$(awk '$1 == "setup_worst_slack_ns" {print $2}' $report)" "$(awk '$1 == "hold_worst_slack_ns" {print $2}' $report)"
done
exit $status
