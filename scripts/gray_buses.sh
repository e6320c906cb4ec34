#!/bin/bash
source "$(dirname "$0")/signoff_inputs.sh"

prepare_level larch_lane
prepare_level larch_bf
report=$(option report build/$top_build/reports/gray_buses.rpt)
rm -f "$report"
mkdir -p "$(dirname "$report")"

# Targets of the specification: every bit within 5.0 ns, the bits of a bus
# within 1.0 ns of each other. Each corner writes its own part of the report.
sessions_to_run=()
corners=$(option corners "slow fast")
for corner in $corners; do
  rm -f "$report.$corner"
  sessions_to_run+=("sta scripts/gray_buses.tcl $corner gray_buses_$corner LARCH_SDC=$(constraints_of larch_bf func) \
    LARCH_LANE_SDC=$(constraints_of larch_lane func) LARCH_GRAY_REPORT=$report.$corner \
    LARCH_SPREAD_LIMIT=$(option spread-limit 1.0) LARCH_ARRIVAL_LIMIT=$(option arrival-limit 5.0)")
done
run_sessions "${sessions_to_run[@]}"
status=$?
for corner in $corners; do
  if [ -f "$report.$corner" ]; then
    cat "$report.$corner" >> "$report"
    rm "$report.$corner"
  else
    echo "no report at the $corner corner" >> "$report"
    status=1
  fi
done
echo
cat "$report"
exit $status
