# Counts of the standard cells by kind, fill and macros aside.
proc cell_counts {} {
  set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      continue
    }
    dict incr counts cells
    switch -glob $name {
      sg13g2_*df* {dict incr counts flops}
      sg13g2_*gcp_* {dict incr counts clock_gates}
      sg13g2_buf_* - sg13g2_dlygate* {dict incr counts buffers}
      sg13g2_inv_* {dict incr counts inverters}
      sg13g2_tie* {dict incr counts ties}
    }
  }
  return $counts
}

# Standard cells and SRAMs over the core, less the row of partitions and the
# channels between them where the level has partitions. The core is taken as
# the extent of the rows and macros, as the floorplan check takes it, since
# the top's core reaches past its last row for the grid.
proc core_utilization {} {
  set block [ord::get_db_block]
  set boxes [lmap row [$block getRows] {$row getBBox}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set available [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  set cell_area 0.0
  set sram_area 0.0
  set row {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[lsearch -exact $::partitions [$master getName]] >= 0} {
      set box [$inst getBBox]
      if {$row eq ""} {
        set row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign $row x0 y0 x1 y1
      set row [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } elseif {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$row ne ""} {
    lassign $row x0 y0 x1 y1
    set available [expr {$available - [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  }
  return [dict create available_um2 $available cell_um2 $cell_area sram_um2 $sram_area \
    utilization [expr {($cell_area + $sram_area) / $available}]]
}

# Setup paths, one an endpoint, worst first: slack, start, end, and the cells
# on the path, all and without buffers and inverters.
proc setup_paths {count} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set cells 0
    set logic 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      incr cells
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr logic
      }
    }
    lappend rows [list [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] $cells $logic]
  }
  return [lsort -real -index 0 $rows]
}

proc path_line {row} {
  lassign $row slack start end cells logic
  return [format "%8.3f  %-50s -> %-50s cells %3d logic %3d" $slack $start $end $cells $logic]
}

# A stage's wall time counts from here, where its script begins.
set ::stage_started [clock milliseconds]

# Figures of a stage, to the log and to reports/STAGE.rpt: cells, area and
# utilization, the figures that the stage adds, and, where parasitics are
# named, setup and hold at each corner. placement and global_routing are
# estimated here; extracted means that they have been read already.
proc report_stage {stage {parasitics ""} {added {}}} {
  set report $::build/reports/$stage.rpt
  file mkdir [file dirname $report]
  set channel [open $report w]
  set figures [dict merge [cell_counts] [core_utilization] $added]
  dict set figures wall_s [expr {([clock milliseconds] - $::stage_started) / 1000.0}]
  if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
  }
  if {$parasitics ne ""} {
    foreach corner $::corners {
      set scene [sta::find_scene $corner]
      foreach {side check} {max setup min hold} {
        dict set figures ${check}_wns_${corner}_ns [expr {min(0.0, [sta::worst_slack_scene $scene $side] * 1e9)}]
        dict set figures ${check}_tns_${corner}_ns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
      }
    }
    dict set figures setup_worst_slack_ns [sta::worst_slack -max]
    dict set figures hold_worst_slack_ns [sta::worst_slack -min]
    dict set figures slew_violations [sta::max_slew_violation_count]
    dict set figures capacitance_violations [sta::max_capacitance_violation_count]
    dict set figures fanout_violations [sta::max_fanout_violation_count]
  }
  dict for {name value} $figures {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.3f $value]
    }
    puts $channel [format "%-22s %s" $name $value]
    puts [format "%s: %-22s %s" $stage $name $value]
  }
  if {$parasitics ne ""} {
    set paths [setup_paths 500]
    puts $channel "\nWorst setup paths (slack ns, start, end, cells on the path, of them logic)"
    foreach row [lrange $paths 0 9] {
      puts $channel [path_line $row]
    }
    puts $channel "\nDeepest of the 500 worst setup paths"
    foreach row [lrange [lsort -integer -decreasing -index 4 $paths] 0 9] {
      puts $channel [path_line $row]
    }
    close $channel
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $::build/reports/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $::build/reports/${stage}_hold.rpt
    return
  }
  close $channel
}

# The clock tree path of a partition's clock pin in its timing view, early
# and late, as tables of delay against the pin's slew.
proc view_clock_path {master pin corner} {
  set channel [open $::env(VIEWS_DIR)/${master}_$corner.lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} [string range $text $at end] -> template values
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> index
    lappend tables [list [split $index ,] [split $values ,]]
  }
  return $tables
}

# Midway between the early and late clock tree path at a slew.
proc view_latency {tables slew} {
  set sum 0.0
  foreach table $tables {
    lassign $table index values
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    set sum [expr {$sum + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return [expr {$sum / [llength $tables]}]
}

# Midway between the early and late arrival of a clock's rising edge at a
# pin, at one corner.
proc pin_arrival {pin clock corner} {
  sta::with_output_to_variable text {report_arrival -scene $corner $pin}
  if {![regexp "\\($clock \\^\\) r (\[\\d.\]+):(\[\\d.\]+)" $text -> early late]} {
    error "no $clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# Insertion and skew of each clock at each corner, from the latencies at
# register clock pins that the port budgets use (clock gates, dividers and
# macros left out), to the log and to reports/STAGE_clocks.rpt. For each
# partition the arrival at its clock pins follows, and that at its registers,
# which adds the clock tree path of its timing view.
proc report_clock_trees {stage} {
  set channel [open $::build/reports/${stage}_clocks.rpt w]
  puts $channel [format "%-10s %-6s %6s %9s %9s %9s %9s" clock corner sinks mean_ns min_ns max_ns skew_ns]
  foreach clock [all_clocks] {
    dict for {corner pins} [::clock_arrival::sinks [get_name $clock]] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%-10s %-6s %6d %9.3f %9.3f %9.3f %9.3f" [get_name $clock] $corner [llength $times] $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
      puts $channel $line
      puts "$stage clocks: $line"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::partitions $master] < 0} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set clocks [get_property $pin clocks]
      if {![get_property $pin is_clock] || [llength $clocks] == 0} {
        continue
      }
      set clock [get_name [lindex $clocks 0]]
      foreach corner $::corners {
        set arrival [pin_arrival $pin $clock $corner]
        set inside [view_latency [view_clock_path $master [get_property $pin lib_pin_name] $corner] [get_property $pin slew_max]]
        set line [format "%-10s %-6s %-18s pin %6.3f registers %6.3f" $clock $corner [get_full_name $pin] $arrival [expr {$arrival + $inside}]]
        puts $channel $line
        puts "$stage clocks: $line"
      }
    }
  }
  close $channel
}

# One line a stage from the stage reports written so far, to
# reports/summary.rpt: area, utilization, setup and hold at each corner,
# overflow, router violations, antenna nets and wall time.
proc report_summary {} {
  set columns {cell_um2 utilization setup_wns_slow_ns setup_tns_slow_ns hold_wns_slow_ns hold_tns_slow_ns
    setup_wns_fast_ns setup_tns_fast_ns hold_wns_fast_ns hold_tns_fast_ns overflow router_violations antenna_nets
    slew_violations capacitance_violations wall_s}
  set channel [open $::build/reports/summary.rpt w]
  puts $channel [format "%-13s %s" stage [join [lmap column $columns {format %10s [regsub {_(ns|um2|s)$} [string map {setup_ setup: hold_ hold: _slow_ :slow_ _fast_ :fast_ _violations {} _nets {}} $column] {}]}]]]
  foreach stage {floorplan scan pdn global_place stitch place cts global_route route finish eco} {
    set path $::build/reports/$stage.rpt
    if {![file exists $path]} {
      continue
    }
    set source [open $path]
    set figures {}
    foreach line [split [read $source] \n] {
      if {[regexp {^(\w+)\s+(\S+)$} $line -> name value]} {
        dict set figures $name $value
      }
    }
    close $source
    set cells [lmap column $columns {format %10s [expr {[dict exists $figures $column] ? [dict get $figures $column] : "-"}]}]
    puts $channel [format "%-13s %s" $stage [join $cells]]
  }
  close $channel
  puts [exec cat $::build/reports/summary.rpt]
}
