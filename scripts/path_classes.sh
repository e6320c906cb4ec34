#!/bin/bash
# Failing paths grouped by class (scripts/path_classes.tcl) for the partition
# alone, the top alone and the flat design, in both modes at the slow corner,
# under the constraints of a grade (--grade 133 or 150) on the layouts that
# LARCH_TOP and LARCH_LANE name. Reports go to the scratch folder's reports,
# or to --out.
source "$(dirname "$0")/signoff_inputs.sh"

grade=$(option grade 133)
case $grade in
  133) suffix="" ;;
  150) suffix="_150" ;;
  *) cannot_run "unknown grade $grade" ;;
esac
out=$(option out "$scratch/reports")
prepare_level larch_lane
prepare_level larch_bf
mkdir -p "$out"
lane_lib=build/$(build_of larch_lane)/views/larch_lane_slow.lib
[ -f "$lane_lib" ] || cannot_run "missing $lane_lib"

sessions_to_run=()
for mode in $(option modes "func shift"); do
  for scope in lane top flat; do
    case $scope in
      lane) sdc=constraints/larch_lane$suffix.$mode.sdc ;;
      *) sdc=constraints/larch_bf$suffix.$mode.sdc ;;
    esac
    sessions_to_run+=("sta scripts/path_classes.tcl slow path_classes_${grade}_${scope}_$mode LARCH_SCOPE=$scope \
      LARCH_MODE=$mode LARCH_SLACK_MAX=$(option slack-max 0.0) LARCH_SDC=$sdc LARCH_LANE_SDC=constraints/larch_lane$suffix.$mode.sdc LARCH_LANE_LIB=$lane_lib \
      LARCH_REPORT=$out/path_classes_${grade}_${scope}_$mode.rpt")
  done
done
run_sessions "${sessions_to_run[@]}"
