#!/bin/bash
# Global-route overflow of a level over several placer draws, before detailed
# routing. Each draw starts from the level's power grid in a folder of its
# own under build/draws, with the flow's stamps copied so that only global
# placement and what follows run again; the partition's views are read where
# they stand. Prints one line a draw. LEVEL names the level's build, PARTITION
# the partition build whose views it reads, SOURCES the folder of its patched
# sources under build, PINS the DEF whose pins it keeps, if any. The draw
# "own" is the flow's own, with no seed.
set -u
level=${LEVEL:-larch_bf_b5}
partition=${PARTITION:-larch_lane_b5}
sources=${SOURCES:-b5}
pins=${PINS:-}
seeds=${SEEDS:-11 22 33 44}
cpus=${CPUS:-7-14}
threads=${THREADS:-8}
base=build/$level
for file in $base/4_pdn.odb build/$partition/views/larch_lane_slow.lib; do
  if [ ! -f $file ]; then
    echo "cannot run: no $file"
    exit 1
  fi
done
status=0
printf '%-6s %10s %10s %10s\n' draw overflow setup_ns hold_ns
for seed in $seeds; do
  folder=build/draws/${level}_seed$seed
  rm -rf $folder && mkdir -p $folder/$level
  cp -a build/$sources $folder/$sources
  for item in synth synth.stamp synth.v 2_floorplan.stamp 2_floorplan.odb 2_floorplan.def \
      3_scan.stamp 3_scan.odb 4_pdn.stamp 4_pdn.odb logs reports; do
    cp -a $base/$item $folder/$level/ 2>/dev/null
  done
  rm -f $folder/$level/5_global_place.stamp
  if ! make -s global_route LEVEL=$level BUILD=$folder CPUS=$cpus THREADS=$threads PLACE_SEED=${seed#own} \
      VIEWS_DIR_$level=build/$partition/views ${pins:+PINS_$level=$pins} \
      > $folder/make.log 2>&1; then
    echo "draw $seed failed: $folder/make.log"
    status=1
    continue
  fi
  report=$folder/$level/reports/global_route.rpt
  printf '%-6s %10s %10s %10s\n' $seed "$(awk '$1 == "overflow" {print $2}' $report)" \
    "$(awk '$1 == "setup_worst_slack_ns" {print $2}' $report)" "$(awk '$1 == "hold_worst_slack_ns" {print $2}' $report)"
done
exit $status
