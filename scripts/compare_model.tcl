source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(LARCH_CORNER)
set view $::env(LARCH_VIEW)
set check model
set model_lib $::env(LARCH_MODEL)
set figures_path $::env(LARCH_FIGURES)
need_file $model_lib

# MODEL ARCS
# Port, related clock and timing type of every arc in the model, read from
# its text, so that the flat session needs no model loaded.
proc model_arcs {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set arcs {}
  set port ""
  set related ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> port]} {
      set related ""
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] && $related ne ""} {
      dict lappend arcs $port [list $related $type]
      set related ""
    }
  }
  return $arcs
}

set arcs [model_arcs $model_lib]
set clock_ports {}
dict for {port entries} $arcs {
  foreach entry $entries {
    lassign $entry related type
    if {$type in {min_pulse_width minimum_period}} {
      lappend clock_ports $port
    }
  }
}
set clock_ports [lsort -unique $clock_ports]
need [expr {[llength $clock_ports] > 0}] "no clock pin in $model_lib"

# Each data port and the clocks of its setup, hold and clock-to-output arcs.
# A port without arcs is timed against every clock, and must show no path in
# either view.
proc port_clocks {port} {
  set clocks {}
  if {[dict exists $::arcs $port]} {
    foreach entry [dict get $::arcs $port] {
      lassign $entry related type
      if {$type in {setup_rising hold_rising rising_edge}} {
        lappend clocks $related
      }
    }
  }
  if {[llength $clocks] == 0} {
    return $::clock_ports
  }
  return [lsort -unique $clocks]
}

# DESIGN
if {$view eq "flat"} {
  load_flat_design
  # The model is written without driving cells, so the flat view drops them too.
  # Its port budgets are read before the clocks are propagated, so that they
  # take no reference pin, which could not be replaced afterwards.
  set ::env(LARCH_TIMING_VIEW) 1
  set ::clock_tree_built 0
  read_sdc $::env(LARCH_SDC)
  set_propagated_clock [all_clocks]
  partition_exceptions $::env(LARCH_LANE_SDC)
  # The model holds the reset ports' recovery checks against their clocks,
  # since a Liberty arc can't hold the SDC's bound from the pin. That bound is
  # dropped here to compare like with like.
  unset_path_exceptions -setup -from [get_ports -quiet {core_rst_n lane*_rst_n}]
} else {
  # One instance of the model in a wrapper with the top's ports.
  need_file $::env(LARCH_TOP_NETLIST)
  set channel [open $::env(LARCH_TOP_NETLIST)]
  set text [read $channel]
  close $channel
  need [regexp {(?:^|\n)module larch_bf \(([^;]*)\);\n((?:\s*(?:input|output|inout)[^;]*;\n)+)} $text -> port_list declarations] \
    "no larch_bf module header in $::env(LARCH_TOP_NETLIST)"
  set names [lmap name [split $port_list ,] {string trim $name}]
  set connections [join [lmap name $names {string cat "." $name "(" $name ")"}] ",\n    "]
  set wrapper [file rootname $figures_path].v
  set channel [open $wrapper w]
  puts $channel "module larch_bf_model ([join $names {, }]);\n$declarations larch_bf u_model (\n    $connections);\nendmodule"
  close $channel

  read_liberty $model_lib
  read_verilog $wrapper
  need [link_design -no_black_boxes larch_bf_model] "the model wrapper does not link"

  # Clocks and loads as the flat session found them.
  need_file $::env(LARCH_FLAT_FIGURES)
  set flat {}
  set channel [open $::env(LARCH_FLAT_FIGURES)]
  foreach line [split [read $channel] \n] {
    switch [lindex $line 0] {
      clock {
        lassign $line - name period
        create_clock -name $name -period $period [get_ports $name]
      }
      load {
        set_load [lindex $line 2] [get_ports [lindex $line 1]]
      }
      arc {
        dict set flat [lrange $line 1 4] [lindex $line 5]
      }
    }
  }
  close $channel
  set_propagated_clock [all_clocks]

  # The model's checks hold the derates already, and its clock-to-output
  # arcs are derated where it is used, so the model gets the SDC's derates.
  foreach file [sdc_files $::env(LARCH_SDC)] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[string match "set_timing_derate *" $line]} {
        eval $line
      }
    }
    close $channel
  }
}

# NEUTRAL CONSTRAINTS
# No clock uncertainty, and port delays of 0 against the clock at its pin, so
# that setup slack is the period less the setup arc, hold slack is less the
# hold arc, and an output's slack is the period less its clock-to-output arc.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0.0 $clock
  set_clock_uncertainty -hold 0.0 $clock
}
set data_inputs [lmap port [get_ports -quiet *] {
  set name [get_full_name $port]
  expr {[get_property $port direction] eq "input" && $name ni $clock_ports ? $name : [continue]}
}]
set data_outputs [lmap port [all_outputs] {get_full_name $port}]
need [expr {[llength $data_inputs] + [llength $data_outputs] > 0}] "no data ports"

# The clocks that stem from a port's clock: itself and the clocks generated
# behind it, found through the cell that each generated clock leaves.
proc clock_family {name} {
  set family [list $name]
  foreach clock [all_clocks] {
    if {![$clock is_generated]} {
      continue
    }
    foreach source [$clock sources] {
      foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
        if {$name in [lmap master [get_property $pin clocks] {get_name $master}]} {
          lappend family [get_name $clock]
        }
      }
    }
  }
  return [lsort -unique $family]
}

# The worst slack of a search, or "none" where no path of the clock's family
# is found.
proc worst_slack {family args} {
  foreach path_end [find_timing_paths -group_path_count 1000 -sort_by_slack {*}$args] {
    if {[get_name [get_property $path_end startpoint_clock]] in $family
        && [get_name [get_property $path_end endpoint_clock]] in $family} {
      return [format %.4f [get_property $path_end slack]]
    }
  }
  return none
}

# FIGURES
# One figure a port, clock, check and edge of the port's data, each clock
# timed alone so that no path mixes two unrelated clocks.
set figures {}
foreach clock_port $clock_ports {
  set family [clock_family $clock_port]
  unset_input_delay [get_ports $data_inputs]
  unset_output_delay [get_ports $data_outputs]
  set inputs [lmap port $data_inputs {expr {$clock_port in [port_clocks $port] ? $port : [continue]}}]
  set outputs [lmap port $data_outputs {expr {$clock_port in [port_clocks $port] ? $port : [continue]}}]
  if {[llength $inputs] > 0} {
    set_input_delay 0.0 -clock $clock_port [get_ports $inputs]
  }
  if {[llength $outputs] > 0} {
    set_output_delay 0.0 -clock $clock_port [get_ports $outputs]
  }
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {kind delay} {setup max hold min} {
        dict set figures [list $port $clock_port $kind $edge] \
          [worst_slack $family -path_delay $delay -${edge}_from [get_ports $port] -to [get_clocks $family]]
      }
    }
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach {kind delay} {output_max max output_min min} {
        dict set figures [list $port $clock_port $kind $edge] \
          [worst_slack $family -path_delay $delay -from [get_clocks $family] -${edge}_to [get_ports $port]]
      }
    }
  }
}

if {$view eq "flat"} {
  set channel [open $figures_path w]
  foreach clock_port $clock_ports {
    set clock [get_clocks $clock_port]
    puts $channel "clock $clock_port [format %.4f [sta::time_sta_ui [$clock period]]]"
  }
  foreach port $data_outputs {
    puts $channel "load $port [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]"
  }
  dict for {key slack} $figures {
    puts $channel "arc $key $slack"
  }
  close $channel
  finish
}

# COMPARISON
# Both views give the same slack to every arc within the tolerance, and an arc
# that only one of them has fails.
set tolerance [expr {$::env(LARCH_TOLERANCE_PS) / 1000.0}]
set report [open $::env(LARCH_REPORT) w]
puts $report "Model [file tail $model_lib] against flat timing, corner $corner, inputs $::env(LARCH_INPUTS)"
puts $report "Slack with port delays 0 against the clock at its pin, the SDC's derates and no uncertainty (ns).\n"
puts $report [format "%-22s %-10s %-10s %-4s %9s %9s %9s  %s" port clock check edge model flat difference verdict]
set worst {}
set unmatched 0
foreach key [lsort -unique [concat [dict keys $figures] [dict keys $flat]]] {
  lassign $key port clock_port kind edge
  set model_slack [expr {[dict exists $figures $key] ? [dict get $figures $key] : "none"}]
  set flat_slack [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}]
  if {$model_slack eq "none" && $flat_slack eq "none"} {
    continue
  }
  if {$model_slack eq "none" || $flat_slack eq "none"} {
    incr unmatched
    puts $report [format "%-22s %-10s %-10s %-4s %9s %9s %9s  %s" $port $clock_port $kind $edge $model_slack $flat_slack - FAIL]
    result "$check       $corner $port $clock_port $kind $edge: model $model_slack, flat $flat_slack  FAIL  unmatched"
    incr ::failures
    continue
  }
  set difference [expr {$model_slack - $flat_slack}]
  set verdict [expr {abs($difference) <= $tolerance + 1e-9 ? "PASS" : "FAIL"}]
  puts $report [format "%-22s %-10s %-10s %-4s %9.4f %9.4f %9.4f  %s" $port $clock_port $kind $edge $model_slack \
    $flat_slack $difference $verdict]
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference "$port $clock_port $edge"]
  }
  if {$verdict eq "FAIL"} {
    result "$check       $corner $port $clock_port $kind $edge: model $model_slack, flat $flat_slack  FAIL  off by [format %.4f $difference] ns"
    incr ::failures
  }
}
close $report

foreach kind {setup hold output_max output_min} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] difference where
    figure $check "$corner $kind worst_difference" [expr {abs($difference) * 1000.0}] <= $::env(LARCH_TOLERANCE_PS) ps $where
  } else {
    figure $check "$corner $kind worst_difference" "" <= $::env(LARCH_TOLERANCE_PS) ps "no arc"
  }
}
figure $check "$corner unmatched_arcs" $unmatched <= 0 arcs
finish
