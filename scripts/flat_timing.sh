#!/bin/bash
source "$(dirname "$0")/signoff_inputs.sh"

prepare_level larch_lane
prepare_level larch_bf
mkdir -p "$scratch/reports"

sessions_to_run=()
for mode in $(option modes "func shift"); do
  for corner in $(option corners "slow fast"); do
    sessions_to_run+=("sta scripts/flat_timing.tcl $corner flat_timing_${mode}_$corner LARCH_MODE=$mode \
      LARCH_SDC=$(option sdc-$mode $(constraints_of larch_bf $mode)) LARCH_LANE_SDC=$(constraints_of larch_lane $mode) \
      LARCH_REPORT=$scratch/reports/flat_timing_${mode}_$corner.rpt")
  done
done
run_sessions "${sessions_to_run[@]}"
