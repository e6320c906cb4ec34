# Failing paths of one level, or of the flat design, at one corner and mode,
# grouped by class: the unit, memory or port where each path starts and the one
# where it ends. Each class gets its count of endpoints, its worst and total
# negative slack, and its worst path in full, for reading its cause.
# LARCH_SCOPE is lane (the partition alone), top (the top with the partitions'
# timing views) or flat (both levels' netlists and parasitics).
source [file join [file dirname [info script]] flat_design.tcl]

set scope $::env(LARCH_SCOPE)
set mode $::env(LARCH_MODE)
set corner $::env(LARCH_CORNER)
set report $::env(LARCH_REPORT)
set check path_classes
# Paths with less slack than this (ns) are listed; 0 lists the failing ones.
set slack_max [expr {[option_value LARCH_SLACK_MAX] eq "" ? 0.0 : [option_value LARCH_SLACK_MAX]}]

proc load_level {top netlist spef libs} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set corner $::env(LARCH_CORNER)
  set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  need_file $netlist
  need_file $spef
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach sram [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]] {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  foreach lib $libs {
    need_file $lib
    read_liberty $lib
  }
  read_verilog $netlist
  need [link_design -no_black_boxes $top] "$netlist does not link"
  read_spef $spef
}

switch $scope {
  lane {
    load_level larch_lane $::env(LARCH_LANE_NETLIST) $::env(LARCH_LANE_SPEF) {}
    read_constraints $::env(LARCH_SDC)
  }
  top {
    load_level larch_bf $::env(LARCH_TOP_NETLIST) $::env(LARCH_TOP_SPEF) [list $::env(LARCH_LANE_LIB)]
    read_constraints $::env(LARCH_SDC)
  }
  flat {
    load_flat_design
    read_constraints $::env(LARCH_SDC)
    partition_exceptions $::env(LARCH_LANE_SDC)
  }
  default {
    need 0 "unknown scope $scope"
  }
}

# CLASSES
# A pin's class: a port by its name without bit index; an SRAM or partition
# (in the top alone) by its master; otherwise the unit, the first part of the
# cell's name up to the first dot, with a partition's instance written as
# lane/ so that the four partitions share their classes. Top-level glue cells
# without a unit count as "glue".
proc pin_class {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return "port [regsub {\[\d+\]$} [get_full_name $pin] {}]"
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set lane ""
  if {[regexp {^(u_lane\d+)/(.*)$} $name -> instance rest]} {
    set lane "lane/"
    set name $rest
  }
  if {[string match RM_IHPSG13_* $master]} {
    return "${lane}SRAM $name"
  }
  if {$master eq "larch_lane"} {
    return "partition [lindex [split [get_full_name $pin] /] end]"
  }
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return "$lane$unit"
  }
  return "${lane}glue"
}

set channel [open $report w]
puts $channel "Path classes: $scope, $mode, $corner; constraints $::env(LARCH_SDC); inputs $::env(LARCH_INPUTS)"
foreach {delay name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $delay]
  need [expr {abs($worst) < 1e6}] "no $name path"
  set total [sta::total_negative_slack_cmd $delay]
  result [format "%-12s %-40s %9.3f ns, total %9.3f ns" $check "$scope $mode $corner ${name}_wns" \
    [expr {$worst * 1e9}] [expr {$total * 1e9}]]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max \
    -sort_by_slack]
  array unset count
  array unset worst_slack
  array unset tns
  array unset example
  foreach end $ends {
    set slack [get_property $end slack]
    set class "[pin_class [get_property $end startpoint]] -> [pin_class [get_property $end endpoint]]"
    if {![info exists count($class)]} {
      set count($class) 0
      set tns($class) 0.0
      set worst_slack($class) $slack
      set example($class) [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    incr count($class)
    set tns($class) [expr {$tns($class) + min($slack, 0.0)}]
  }
  puts $channel "\n[string totitle $name] ($delay): worst [format %.3f [expr {$worst * 1e9}]] ns,\
    total [format %.3f [expr {$total * 1e9}]] ns, [llength $ends] endpoints with slack under $slack_max ns"
  puts $channel [format "%7s %9s %10s  %s" endpoints "worst ns" "total ns" class]
  set classes [lsort -command {apply {{a b} {expr {$::worst_slack($a) < $::worst_slack($b) ? -1 : 1}}}} \
    [array names count]]
  foreach class $classes {
    puts $channel [format "%7d %9.3f %10.3f  %s" $count($class) $worst_slack($class) $tns($class) $class]
    result [format "%-12s %-40s %9.3f ns, %d endpoints, total %.3f ns: %s" $check "$scope $mode $corner $name class" \
      $worst_slack($class) $count($class) $tns($class) $class]
  }
  foreach class $classes {
    lassign $example($class) from to
    puts $channel "\nWorst path of class $class"
    close $channel
    set to_object [get_pins -quiet $to]
    if {$to_object eq ""} {
      set to_object [get_ports -quiet $to]
    }
    report_checks -path_delay $delay -to $to_object -format full_clock_expanded -digits 3 -fields {capacitance slew} \
      >> $report
    set channel [open $report a]
  }
}
close $channel
finish
