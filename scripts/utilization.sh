#!/bin/bash
source "$(dirname "$0")/signoff_inputs.sh"

lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
lefs="$lefs $(ls $kit/sg13g2_sram/lef/RM_IHPSG13_*.lef | tr '\n' ' ')"
entries=()
for stage in $(option stages "placed final"); do
  for level in larch_lane larch_bf; do
    # An ECO'd top keeps its base's placement, so its placed stage is the
    # grade's own build, or the spared base's for release 1.4; the 5-beam
    # product's and the revisions' levels have their own.
    def=build/$(build_of $level)/$stage.def
    if [ $stage = placed ]; then
      case $(build_of $level) in
        larch_bf_spare|larch_bf_eco2) def=build/larch_bf_spare/placed.def ;;
        larch_lane_b5|larch_bf_b5|larch_lane_lp|larch_bf_lp|larch_lane_ar|larch_bf_ar) def=build/$(build_of $level)/placed.def ;;
        *) def=build/$(grade_of $level)/placed.def ;;
      esac
    fi
    if [ $level = larch_lane ]; then
      def=$(option lane-def "$def")
      level_lefs=$lefs
    else
      def=$(option top-def "$def")
      level_lefs="$lefs $lane_views/larch_lane.lef"
    fi
    entries+=("openroad scripts/utilization.tcl - utilization_${level}_$stage LARCH_LEVEL=$level LARCH_STAGE=$stage \
      LARCH_DEF=$def LARCH_LEFS='$level_lefs' LARCH_INPUTS=[$def]")
  done
done
run_sessions "${entries[@]}"
