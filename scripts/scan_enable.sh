#!/bin/bash
source "$(dirname "$0")/signoff_inputs.sh"

prepare_level larch_lane
prepare_level larch_bf
mkdir -p "$scratch/reports"

sessions_to_run=()
for corner in $(option corners "slow fast"); do
  sessions_to_run+=("sta scripts/scan_enable.tcl $corner scan_enable_$corner LARCH_SDC=$(option sdc $(constraints_of larch_bf shift)) \
    LARCH_LANE_SDC=$(constraints_of larch_lane shift) LARCH_REPORT=$scratch/reports/scan_enable_$corner.rpt")
done
run_sessions "${sessions_to_run[@]}"
