#!/bin/bash
source "$(dirname "$0")/signoff_inputs.sh"

# PARTITION AND VIEWS
# The partition's build folder is LARCH_LANE's (or --lane), and its views,
# netlist and parasitics are those that its view sessions left there, so that
# a difference is the view's own and not the extraction's.
lane_dir=build/$(option lane $lane_build)
views=$(option views $lane_dir/views)
lane_netlist=$(option lane-netlist $views/larch_lane.v)
lane_sdc=$(option sdc $(constraints_of larch_lane func))
corners=$(option corners "slow fast")
for file in $lane_netlist $lane_sdc; do
  [ -f "$file" ] || cannot_run "missing $file"
done
for corner in $corners; do
  for file in $views/larch_lane_$corner.lib $(option lane-spef-$corner $lane_dir/parasitics/views_${corner}_$corner.spef); do
    [ -f "$file" ] || cannot_run "missing $file"
  done
done
source[larch_lane]="$(basename "$lane_dir")@$(sha256sum < "$lane_netlist" | cut -c1-8)"
work=$scratch/view_slews
mkdir -p "$work"

# Tolerance on every arc, as the model comparison's.
tolerance=$(option tolerance-ps 50)

# PIN LOADS
# --pin-loads FILE times the netlist alone behind the one driving cell that
# --drivers names, at the one corner that --corners names, and writes the
# load that the cell meets at each data input pin to FILE, from which
# flow/lib/pin_loads.py writes a view. --clock-drivers gives clock pins and
# the cells that drive them, whose loads are written too. No top is read and
# no view compared.
pin_loads=$(option pin-loads '')
context=$(option context 0)
case $context in
  0 | 1 | only) ;;
  *) cannot_run "--context takes 0, 1 or only, not '$context'" ;;
esac
if [ -n "$pin_loads" ]; then
  [ "$context" = 0 ] || cannot_run "--pin-loads takes no --context"
  driver=$(option drivers '')
  [ "$(echo $corners | wc -w)" -eq 1 ] || cannot_run "--pin-loads needs one corner, not '$corners'"
  [ "$(echo $driver | wc -w)" -eq 1 ] && [ "$driver" != none ] || cannot_run "--pin-loads needs one driving cell, not '$driver'"
  run_sessions "sta scripts/view_slews.tcl $corners view_slews_pin_loads_$corners LARCH_STEP=netlist \
    LARCH_VIEW_LIB=$views/larch_lane_$corners.lib LARCH_LANE_NETLIST=$lane_netlist \
    LARCH_LANE_SPEF=$(option lane-spef-$corners $lane_dir/parasitics/views_${corners}_$corners.spef) LARCH_LANE_SDC=$lane_sdc \
    LARCH_CLOCK_SLEWS='' LARCH_TOLERANCE_PS=$tolerance LARCH_DRIVERS=$driver LARCH_DRIVER_SLEW=$(option driver-slew 0.05) \
    LARCH_CLOCK_DRIVERS='$(option clock-drivers '')' \
    LARCH_FIGURES=$work/pin_loads_$corners.txt" || exit 1
  grep '^load ' "$work/pin_loads_$corners.txt" > "$pin_loads.new" || cannot_run "no load in $work/pin_loads_$corners.txt"
  mv "$pin_loads.new" "$pin_loads"
  echo "view_slews $corners: loads behind $driver at $(wc -l < "$pin_loads") data input pins, in $pin_loads"
  exit 0
fi

# CONTEXT OF THE ROUTED TOP
# --context 1 also times LARCH_TOP's routed netlist and parasitics at each
# corner twice, once with the view in each partition instance and once flat
# with the partition's netlist and parasitics, under the top's functional
# constraints, and compares the slack at every partition pin and the clock
# arrival at each clock pin's driver; --context only does that alone. The
# view may be --optimism-ps optimistic (default 10) and --tolerance-ps
# pessimistic.
context_status=0
if [ "$context" != 0 ]; then
  top_dir=build/$top_build
  top_netlist=$(option top-netlist $top_dir/final.v)
  top_sdc=$(constraints_of larch_bf func)
  for file in $top_netlist $top_sdc; do
    [ -f "$file" ] || cannot_run "missing $file"
  done
  for corner in $corners; do
    [ -f "$top_dir/parasitics/views_${corner}_$corner.spef" ] || cannot_run "missing $top_dir/parasitics/views_${corner}_$corner.spef"
  done
  source[larch_bf]="$top_build@$(sha256sum < "$top_netlist" | cut -c1-8)"
  measure_sessions=()
  compare_sessions=()
  for step in flat view; do
    for corner in $corners; do
      measure_sessions+=("sta scripts/view_context.tcl $corner view_context_${step}_$corner LARCH_STEP=$step \
        LARCH_VIEW_LIB=$views/larch_lane_$corner.lib LARCH_TOP_NETLIST=$top_netlist \
        LARCH_TOP_SPEF=$top_dir/parasitics/views_${corner}_$corner.spef LARCH_LANE_NETLIST=$lane_netlist \
        LARCH_LANE_SPEF=$(option lane-spef-$corner $lane_dir/parasitics/views_${corner}_$corner.spef) \
        LARCH_TOP_SDC=$top_sdc LARCH_LANE_SDC=$lane_sdc LARCH_FIGURES=$work/context_${step}_$corner.txt")
    done
  done
  for corner in $corners; do
    compare_sessions+=("sta scripts/view_context.tcl $corner view_context_$corner LARCH_STEP=compare \
      LARCH_VIEW_LIB=$views/larch_lane_$corner.lib LARCH_VIEW_FIGURES=$work/context_view_$corner.txt \
      LARCH_FLAT_FIGURES=$work/context_flat_$corner.txt LARCH_OPTIMISM_PS=$(option optimism-ps 10) \
      LARCH_TOLERANCE_PS=$tolerance LARCH_LANE_SDC=$lane_sdc LARCH_REPORT=$work/context_$corner.rpt")
  done
  rm -f "$work"/context_*.txt "$work"/context_*.rpt
  run_sessions "${measure_sessions[@]}" || exit 1
  run_sessions "${compare_sessions[@]}" || context_status=1
  if [ "$context" = only ]; then
    exit $context_status
  fi
fi

# SLEWS AND LOADS FROM THE TOP
# Each routed top that places the partition (--tops, default LARCH_TOP's)
# gives the slews at the instances' input pins, the clock slews and the
# loads on the output pins. The input slews checked run from the smallest to
# the largest of them in --steps geometric steps, unless --slews (or
# --slews-CORNER) lists them. Each output gets the smallest and the largest
# load that the tops put on it, unless --loads gives loads for every
# output. The clock slews are the largest that a top gives, unless
# --clock-slew gives one for every clock. The cells that drive the data
# inputs in a top then drive them at the pin (--drivers, or none), their own
# inputs at the first slew (--driver-slew).
tops=$(option tops $top_build)
top_sessions=()
source[larch_bf]=none
for corner in $corners; do
  if [ -n "$(option slews-$corner "$(option slews '')")" ] && [ -n "$(option loads '')" ] && [ -n "$(option clock-slew '')" ] \
    && [ -n "$(option drivers '')" ]; then
    continue
  fi
  for top in $tops; do
    top_netlist=build/$top/final.v
    top_spef=build/$top/parasitics/views_${corner}_$corner.spef
    for file in $top_netlist $top_spef; do
      [ -f "$file" ] || cannot_run "missing $file"
    done
    top_sessions+=("sta scripts/view_slews.tcl $corner view_slews_top_${top}_$corner LARCH_STEP=top \
      LARCH_VIEW_LIB=$views/larch_lane_$corner.lib LARCH_TOP_NETLIST=$top_netlist LARCH_TOP_SPEF=$top_spef \
      LARCH_TOP_MODULE=larch_bf LARCH_TOP_NAME=$top LARCH_TOP_SDC=$(constraints_of larch_bf func) LARCH_FIGURES=$work/top_${top}_$corner.txt")
  done
done
if [ ${#top_sessions[@]} -gt 0 ]; then
  source[larch_bf]=$(for top in $tops; do echo "$top@$(sha256sum < build/$top/final.v | cut -c1-8)"; done | paste -sd,)
  run_sessions "${top_sessions[@]}" || exit 1
fi

# geometric_steps MIN MAX COUNT
geometric_steps() {
  awk -v low="$1" -v high="$2" -v count="$3" 'BEGIN {
    if (low <= 0 || high < low || count < 1) exit 1
    if (count == 1 || high == low) { printf "%.3f\n", high; exit }
    for (i = 0; i < count; i++) printf "%.3f ", low * exp(log(high / low) * i / (count - 1))
    print ""
  }'
}

# range_of CORNER KIND COLUMNS: the smallest and largest figure of a kind of
# pin over every top's file.
range_of() {
  local corner=$1 kind=$2 columns=$3 files=()
  for top in $tops; do
    files+=("$work/top_${top}_$corner.txt")
  done
  awk -v kind="$kind" -v columns="$columns" '$1 == kind {
      n = split(columns, column, " ")
      for (i = 1; i <= n; i++) {
        value = $column[i]
        if (value <= 0) continue
        if (!found || value < low) low = value
        if (!found || value > high) high = value
        found = 1
      }
    }
    END { if (found) print low, high; else exit 1 }' "${files[@]}"
}

# port_loads_of CORNER: each output port with the smallest and the largest
# load over the instances of every top.
port_loads_of() {
  local corner=$1 files=()
  for top in $tops; do
    files+=("$work/top_${top}_$corner.txt")
  done
  awk '$1 == "output" {
      if (!($3 in low) || $5 < low[$3]) low[$3] = $5
      if (!($3 in high) || $5 > high[$3]) high[$3] = $5
      found = 1
    }
    END {
      if (!found) exit 1
      for (port in low) printf "%s %.5f %.5f ", port, low[port], high[port]
    }' "${files[@]}"
}

# clock_slews_of CORNER: each clock port with the largest rise and fall slew.
clock_slews_of() {
  local corner=$1 files=()
  for top in $tops; do
    files+=("$work/top_${top}_$corner.txt")
  done
  awk '$1 == "clock" {
      if ($5 > rise[$3]) rise[$3] = $5
      if ($6 > fall[$3]) fall[$3] = $6
    }
    END { for (port in rise) printf "%s %.4f %.4f ", port, rise[port], fall[port] }' "${files[@]}"
}

# drivers_of CORNER: the buffers that drive the instances' data inputs, which
# share their pins, so that one can take the place of another.
drivers_of() {
  local corner=$1 files=()
  for top in $tops; do
    [ -f "$work/top_${top}_$corner.txt" ] && files+=("$work/top_${top}_$corner.txt")
  done
  [ ${#files[@]} -gt 0 ] || return 0
  awk '$1 == "input" && $4 ~ /_buf_[0-9]+$/ { print $4 }' "${files[@]}" | sort -u -t_ -k3,3n | tr '\n' ' '
}

view_sessions=()
netlist_sessions=()
for corner in $corners; do
  slews=$(option slews-$corner "$(option slews '')")
  if [ -z "$slews" ]; then
    range=$(range_of $corner input "5 6") || cannot_run "no input slew from $tops at $corner"
    slews=$(geometric_steps $range $(option steps 8)) || cannot_run "bad slew range $range at $corner"
  fi
  loads=$(option loads '')
  port_loads=""
  load_note="$loads pF"
  if [ -z "$loads" ]; then
    port_loads=$(port_loads_of $corner) || cannot_run "no output load from $tops at $corner"
    load_note="each port's smallest and largest from the tops, $(echo $port_loads | awk '{
        for (i = 2; i <= NF; i += 3) { if (i == 2 || $i < low) low = $i; if ($(i + 1) > high) high = $(i + 1) }
        printf "%d ports, %.4f to %.4f pF", NF / 3, low, high }')"
  fi
  clock_slews=$(option clock-slew '')
  if [ -n "$clock_slews" ]; then
    clock_slews="* $clock_slews $clock_slews"
  else
    clock_slews=$(clock_slews_of $corner)
    [ -n "$clock_slews" ] || cannot_run "no clock slew from $tops at $corner"
  fi
  drivers=$(option drivers '')
  if [ -z "$drivers" ]; then
    drivers=$(drivers_of $corner)
  fi
  [ "$drivers" = none ] && drivers=""
  driver_slew=$(option driver-slew ${slews%% *})
  echo "view_slews $corner: input slews $slews ns, driving cells $drivers (own input $driver_slew ns)," \
    "output loads $load_note, clock slews $clock_slews"

  settings="LARCH_VIEW_LIB=$views/larch_lane_$corner.lib LARCH_LANE_NETLIST=$lane_netlist \
    LARCH_LANE_SPEF=$(option lane-spef-$corner $lane_dir/parasitics/views_${corner}_$corner.spef) LARCH_LANE_SDC=$lane_sdc \
    LARCH_CLOCK_SLEWS='$clock_slews' LARCH_TOLERANCE_PS=$tolerance"
  netlist_sessions+=("sta scripts/view_slews.tcl $corner view_slews_netlist_$corner LARCH_STEP=netlist $settings \
    LARCH_SLEWS='$slews' LARCH_LOADS='$loads' LARCH_PORT_LOADS='$port_loads' LARCH_FIGURES=$work/netlist_$corner.txt")
  view_sessions+=("sta scripts/view_slews.tcl $corner view_slews_view_$corner LARCH_STEP=view $settings \
    LARCH_SLEWS='$slews' LARCH_LOADS='$loads' LARCH_PORT_LOADS='$port_loads' LARCH_FIGURES=$work/view_$corner.txt \
    LARCH_NETLIST_FIGURES=$work/netlist_$corner.txt LARCH_REPORT=$work/view_slews_$corner.rpt")
  if [ -n "$drivers" ]; then
    settings="$settings LARCH_DRIVERS='$drivers' LARCH_DRIVER_SLEW=$driver_slew"
    netlist_sessions+=("sta scripts/view_slews.tcl $corner view_slews_netlist_drivers_$corner LARCH_STEP=netlist $settings \
      LARCH_FIGURES=$work/netlist_drivers_$corner.txt")
    view_sessions+=("sta scripts/view_slews.tcl $corner view_slews_view_drivers_$corner LARCH_STEP=view $settings \
      LARCH_FIGURES=$work/view_drivers_$corner.txt LARCH_NETLIST_FIGURES=$work/netlist_drivers_$corner.txt \
      LARCH_REPORT=$work/view_drivers_$corner.rpt")
  fi
done
run_sessions "${netlist_sessions[@]}" || exit 1
run_sessions "${view_sessions[@]}" && [ $context_status -eq 0 ]
