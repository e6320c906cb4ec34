#!/bin/bash
source "$(dirname "$0")/signoff_inputs.sh"

prepare_level larch_lane
prepare_level larch_bf
mkdir -p "$scratch/reports"

sessions_to_run=()
for corner in $(option corners "slow typ fast"); do
  sessions_to_run+=("sta scripts/clock_tree.tcl $corner clock_tree_$corner LARCH_SDC=$(constraints_of larch_bf func) \
    LARCH_INSERTION_LIMIT=$(option insertion-limit '') LARCH_SKEW_LIMIT=$(option skew-limit '') \
    LARCH_REPORT=$scratch/reports/clock_tree_$corner.rpt")
done
run_sessions "${sessions_to_run[@]}"
