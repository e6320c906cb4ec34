source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(LARCH_CORNER)
set step $::env(LARCH_STEP)
set check view_context
set started [clock milliseconds]

proc read_text {path} {
  need_file $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Seconds since the session started.
proc elapsed {} {
  return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# CLOCK PINS OF THE VIEW
# The partition's cell name and its clock pins, from the view's text. The
# flat session reads them too, so that both sort the pins alike.
set view_lib $::env(LARCH_VIEW_LIB)
set view_text [read_text $view_lib]
need [regexp {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $view_text -> partition] "no cell in $view_lib"
set clock_ports {}
set port ""
foreach line [split $view_text \n] {
  regexp {^\s*pin\("?([^")]+)"?\)} $line -> port
  if {$port ne "" && [regexp {^\s*clock\s*:\s*true\s*;} $line]} {
    lappend clock_ports $port
  }
}
set clock_ports [lsort -unique $clock_ports]
need [expr {[llength $clock_ports] > 0}] "no clock pin in $view_lib"

# COMPARISON
# The view's slack less the flat design's at every partition pin, so that a
# positive difference is an optimistic view. Data pins fail beyond the
# optimism limit one way and the tolerance the other. A clock pin fails when
# the arrival at the top cell that drives it differs by more than the
# optimism limit either way, because a late or early clock is optimistic for
# one side of every path through the partition.
if {$step eq "compare"} {
  set optimism [expr {$::env(LARCH_OPTIMISM_PS) / 1000.0}]
  set tolerance [expr {$::env(LARCH_TOLERANCE_PS) / 1000.0}]

  # Each figure file, record by record. A line of another form, or a file
  # that did not reach its end, stops the comparison.
  proc read_figures {path} {
    set records {pin {} clock {} reference {} phase {} design {}}
    set complete 0
    foreach line [split [read_text $path] \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      need [expr {!$complete}] "line after the end of $path: $line"
      need [info complete $line] "unparsed line in $path: $line"
      set fields [llength $line]
      switch -- [lindex $line 0] {
        pin {
          need [expr {$fields == 12}] "unparsed line in $path: $line"
          dict set records pin [lrange $line 1 2] [lrange $line 3 end]
        }
        clock {
          need [expr {$fields == 10}] "unparsed line in $path: $line"
          dict set records clock [lrange $line 1 3] [lrange $line 4 end]
        }
        reference {
          need [expr {$fields == 3}] "unparsed line in $path: $line"
          dict set records reference [lindex $line 1] [lindex $line 2]
        }
        phase {
          need [expr {$fields == 3}] "unparsed line in $path: $line"
          dict lappend records phase [lrange $line 1 2]
        }
        design {
          need [expr {$fields >= 2}] "unparsed line in $path: $line"
          dict set records design [lrange $line 1 end]
        }
        end {
          set complete 1
        }
        default {
          need 0 "unparsed line in $path: $line"
        }
      }
    }
    need $complete "$path has no end line"
    need [expr {[dict size [dict get $records pin]] > 0}] "no partition pin in $path"
    need [expr {[dict size [dict get $records clock]] > 0}] "no clock pin in $path"
    return $records
  }
  set view [read_figures $::env(LARCH_VIEW_FIGURES)]
  set flat [read_figures $::env(LARCH_FLAT_FIGURES)]

  # The reset ports: those that the partition's own bounds start from. The
  # top's bounds on them run to the partition's synchronizers, which only
  # the flat design reaches, so they are judged apart from the data inputs.
  set reset_ports {}
  foreach file [sdc_files $::env(LARCH_LANE_SDC)] {
    foreach {match names} [regexp -all -inline {set_max_delay[^\n]*-from \[get_ports \{?([^\]\}]+)\}?\]} [read_text $file]] {
      lappend reset_ports {*}$names
    }
  }
  set reset_ports [lsort -unique $reset_ports]

  proc is_value {value} {
    return [string is double -strict $value]
  }

  proc ps {value} {
    return [expr {[is_value $value] ? [format %.1f [expr {$value * 1000.0}]] : $value}]
  }

  proc lowest {values} {
    set numbers [lmap value $values {expr {[is_value $value] ? $value : [continue]}}]
    return [expr {[llength $numbers] > 0 ? [tcl::mathfunc::min {*}$numbers] : "none"}]
  }

  set report [open $::env(LARCH_REPORT) w]
  puts $report "View [file tail $view_lib] in the routed top against the netlist, corner $corner (scripts/view_slews.sh --context)"
  puts $report "View session: [dict get $view design]"
  puts $report "Flat session: [dict get $flat design]"
  foreach {name records} [list view $view flat $flat] {
    puts $report "Time into the $name session (s): [join [lmap entry [dict get $records phase] {join $entry " "}] ", "]"
  }
  puts $report "Slack of the worst path through each pin (ns), the timer's pin slack beside it (view_pin, flat_pin)."
  puts $report "Difference = view less flat (ps), positive where the view is optimistic. Data pins fail above\
    [ps $optimism] ps or below -[ps $tolerance] ps, clock arrivals beyond [ps $optimism] ps either way."
  puts $report "Reset ports, judged apart: $reset_ports"
  dict for {clock pin} [dict get $view reference] {
    set other [expr {[dict exists $flat reference $clock] ? [dict get $flat reference $clock] : "none"}]
    puts $report "Port budgets on $clock: reference pin $pin in the view session, $other flat"
  }
  puts $report ""

  # DATA PINS
  set row "%-9s %-22s %-6s %-5s %9s %9s %9s %9s %9s  %s"
  puts $report [format $row instance pin kind check view flat difference view_pin flat_pin verdict]
  set worst {}
  set kinds {}
  set unmatched 0
  set beyond 0
  set without_path 0
  set disagreements {view {0 0 -} flat {0 0 -} difference {0 0 -}}
  set inner_worse {0 0 -}
  set pins [lsort -dictionary [lsort -unique [concat [dict keys [dict get $view pin]] [dict keys [dict get $flat pin]]]]]
  foreach key $pins {
    lassign $key instance port
    if {![dict exists $view pin $key] || ![dict exists $flat pin $key]} {
      set side [expr {[dict exists $view pin $key] ? "flat" : "view"}]
      puts $report [format $row $instance $port - - - - - - - "FAIL (no $side result)"]
      result "$check  $corner $instance/$port: no $side result  FAIL"
      incr ::failures
      incr unmatched
      continue
    }
    set view_values [dict get $view pin $key]
    set flat_values [dict get $flat pin $key]
    set kind [lindex $view_values 0]
    if {$kind ne [lindex $flat_values 0]} {
      puts $report [format $row $instance $port $kind - - - - - - "FAIL (flat has [lindex $flat_values 0])"]
      result "$check  $corner $instance/$port: $kind in the view, [lindex $flat_values 0] flat  FAIL"
      incr ::failures
      incr unmatched
      continue
    }
    if {$kind eq "input" && $port in $reset_ports} {
      set kind reset
    }
    if {[regexp {^(scan_|test_mode)} $port]} {
      set kind scan
    }
    dict incr kinds $kind
    foreach name {setup hold} path_index {1 2} first {3 5} driver_index {7 8} {
      set view_slack [lindex $view_values $path_index]
      set flat_slack [lindex $flat_values $path_index]
      set view_pin [lowest [lrange $view_values $first [expr {$first + 1}]]]
      set flat_pin [lowest [lrange $flat_values $first [expr {$first + 1}]]]
      set difference -
      if {![is_value $view_slack] && ![is_value $flat_slack]} {
        set verdict "no path"
        incr without_path
      } elseif {$kind in {reset scan} && (![is_value $view_slack] || ![is_value $flat_slack])} {
        set verdict "not judged (path in one only)"
      } elseif {![is_value $view_slack] || ![is_value $flat_slack]} {
        set verdict "FAIL (path in one only)"
        result "$check  $corner $instance/$port $name: view $view_slack, flat $flat_slack  FAIL  path in one only"
        incr ::failures
        incr unmatched
        incr beyond
      } else {
        set difference [expr {$view_slack - $flat_slack}]
        set verdict PASS
        if {$kind in {reset scan}} {
          set verdict "not judged"
        } elseif {$difference > $optimism + 1e-9 || $difference < -$tolerance - 1e-9} {
          set verdict FAIL
          incr beyond
        }
        set group [list $kind $name]
        set where "$instance/$port"
        if {![dict exists $worst $group]} {
          dict set worst $group [list $difference $where $difference $where]
        }
        lassign [dict get $worst $group] high high_where low low_where
        if {$difference > $high} {
          set high $difference
          set high_where $where
        }
        if {$difference < $low} {
          set low $difference
          set low_where $where
        }
        dict set worst $group [list $high $high_where $low $low_where]

        # How far the pin slacks stray from the paths, and whether that
        # would move the difference.
        if {[is_value $view_pin] && [is_value $flat_pin]} {
          foreach {source gap} [list view [expr {$view_pin - $view_slack}] flat [expr {$flat_pin - $flat_slack}] \
              difference [expr {($view_pin - $flat_pin) - $difference}]] {
            lassign [dict get $disagreements $source] count largest largest_where
            if {abs($gap) > 0.0005} {
              incr count
            }
            if {abs($gap) > abs($largest)} {
              set largest $gap
              set largest_where "$instance/$port $name"
            }
            dict set disagreements $source [list $count $largest $largest_where]
          }
        }

        # Flat, the partition's own driver of an output also times the paths
        # that stay inside.
        set driver_slack [lindex $flat_values $driver_index]
        if {$kind eq "output" && [is_value $driver_slack] && $driver_slack < $flat_slack - 0.0005} {
          lassign $inner_worse count largest largest_where
          incr count
          if {$flat_slack - $driver_slack > $largest} {
            set largest [expr {$flat_slack - $driver_slack}]
            set largest_where "$instance/$port $name"
          }
          set inner_worse [list $count $largest $largest_where]
        }
      }
      puts $report [format $row $instance $port $kind $name $view_slack $flat_slack [ps $difference] $view_pin $flat_pin \
        $verdict]
    }
  }

  # CLOCK PINS
  set row "%-9s %-10s %-10s %-26s %9s %9s %9s %9s %8s %8s %9s %9s  %s"
  puts $report "\nClock arrival at the top cell or port that drives each clock pin, rising clock edge (ns), and at the view's pin"
  puts $report [format $row instance pin clock driver view_late view_early flat_late flat_early diff_late diff_early \
    pin_late pin_early verdict]
  set clock_worst {}
  set clock_keys [lsort -dictionary [lsort -unique [concat [dict keys [dict get $view clock]] [dict keys [dict get $flat clock]]]]]
  foreach key $clock_keys {
    lassign $key instance port clock
    if {![dict exists $view clock $key] || ![dict exists $flat clock $key]} {
      set side [expr {[dict exists $view clock $key] ? "flat" : "view"}]
      puts $report [format $row $instance $port $clock - - - - - - - - - "FAIL (no $side result)"]
      result "$check  $corner $instance/$port $clock: no $side clock result  FAIL"
      incr ::failures
      incr unmatched
      continue
    }
    lassign [dict get $view clock $key] driver view_late view_early pin_late pin_early transition
    lassign [dict get $flat clock $key] flat_driver flat_late flat_early
    if {$driver ne $flat_driver} {
      puts $report [format $row $instance $port $clock $driver - - - - - - - - "FAIL (flat driver $flat_driver)"]
      result "$check  $corner $instance/$port: driven by $driver in the view, $flat_driver flat  FAIL"
      incr ::failures
      incr unmatched
      continue
    }
    set verdict PASS
    set differences {}
    foreach name {late early} view_time [list $view_late $view_early] flat_time [list $flat_late $flat_early] {
      set difference [expr {$view_time - $flat_time}]
      lappend differences [ps $difference]
      if {abs($difference) > $optimism + 1e-9} {
        set verdict FAIL
      }
      if {![dict exists $clock_worst $name] || abs($difference) > abs([lindex [dict get $clock_worst $name] 0])} {
        dict set clock_worst $name [list $difference "$instance/$port at $driver ($transition)"]
      }
    }
    if {$verdict eq "FAIL"} {
      incr beyond
    }
    puts $report [format $row $instance $port $clock $driver $view_late $view_early $flat_late $flat_early \
      {*}$differences $pin_late $pin_early $verdict]
  }

  # PIN SLACKS AGAINST PATHS
  puts $report "\nPin slacks against the worst path through each pin (checks off by more than 0.5 ps, largest in ps)"
  dict for {source entry} $disagreements {
    lassign $entry count largest where
    puts $report [format "  %-10s %4d  %8s  %s" $source $count [ps $largest] $where]
  }
  lassign $inner_worse count largest where
  puts $report "Outputs whose own driver inside has a worse slack than the paths through the pin (flat): $count,\
    largest [ps $largest] ps at $where"

  # WORST BY KIND
  puts $report "\nWorst optimism and pessimism by kind (ps, view less flat)"
  set row "%-7s %-6s %10s %-26s %10s %s"
  puts $report [format $row kind check optimism where pessimism where]
  foreach kind {input output reset scan} {
    if {![dict exists $kinds $kind]} {
      need [expr {$kind in {reset scan}}] "no $kind pin compared"
      continue
    }
    foreach name {setup hold} {
      set label "$corner $kind $name"
      if {![dict exists $worst [list $kind $name]]} {
        puts $report [format $row $kind $name - "no path at [dict get $kinds $kind] pins" - -]
        reported $check "$label pins_without_path" [dict get $kinds $kind] pins "no path through any in either"
        continue
      }
      lassign [dict get $worst [list $kind $name]] high high_where low low_where
      puts $report [format $row $kind $name [ps $high] $high_where [ps [expr {-$low}]] $low_where]

      # The reset pins are held by the bounds of both levels, which only the
      # flat design joins, and the scan pins count in shift mode, where func's
      # case analysis does not reach into the view: both are shown, not judged.
      if {$kind in {reset scan}} {
        reported $check "$label optimism, not judged" [expr {$high * 1000.0}] ps $high_where
        continue
      }
      figure $check "$label optimism" [expr {$high * 1000.0}] <= [ps $optimism] ps $high_where
      figure $check "$label pessimism" [expr {-$low * 1000.0}] <= [ps $tolerance] ps $low_where
    }
  }
  set row "%-7s %-6s %10s %s"
  puts $report [format $row kind arrival difference where]
  foreach name {late early} {
    if {![dict exists $clock_worst $name]} {
      puts $report [format $row clock $name - -]
      figure $check "$corner clock $name difference" "" <= [ps $optimism] ps "no clock pin compared"
      continue
    }
    lassign [dict get $clock_worst $name] difference where
    puts $report [format $row clock $name [ps $difference] $where]
    figure $check "$corner clock $name difference" [expr {abs($difference) * 1000.0}] <= [ps $optimism] ps \
      "[ps $difference] ps at $where"
  }
  puts $report "\n[llength $pins] data pins, [llength $clock_keys] clock pins, $beyond rows beyond the limits,\
    $without_path checks without a path in either"
  close $report

  figure $check "$corner unmatched pins" $unmatched <= 0 pins
  reported $check "$corner rows beyond limits" $beyond rows $::env(LARCH_REPORT)
  finish
}

# LIBRARIES AND NETLISTS
# The routed top, its parasitics and its constraints in both sessions. The
# view session links each partition instance to the view; the flat session
# links it to the partition's netlist with the partition's parasitics under
# the instance path, and adds the partition's own exceptions.
set figures [open $::env(LARCH_FIGURES) w]
set top_sdc $::env(LARCH_TOP_SDC)
if {$step eq "view"} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set top_netlist $::env(LARCH_TOP_NETLIST)
  set top_text [read_text $top_netlist]
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach sram [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $top_text]] {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  read_liberty $view_lib
  read_verilog $top_netlist
  need [link_design -no_black_boxes larch_bf] "the top netlist does not link with [file tail $view_lib]"
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
  need [expr {[llength $partitions] == 4}] "expected four $partition instances, found [llength $partitions]"
  need_file $::env(LARCH_TOP_SPEF)
  read_spef $::env(LARCH_TOP_SPEF)
  check_annotation
  puts $figures [list design $top_netlist $::env(LARCH_TOP_SPEF) $view_lib]
} else {
  need [expr {$step eq "flat"}] "unknown step $step"
  load_flat_design
  puts $figures [list design $::env(LARCH_TOP_NETLIST) $::env(LARCH_TOP_SPEF) $::env(LARCH_LANE_NETLIST) \
    $::env(LARCH_LANE_SPEF)]
}
puts $figures [list phase load [elapsed]]
read_constraints $top_sdc
if {$step eq "flat"} {
  partition_exceptions $::env(LARCH_LANE_SDC)
}
puts $figures [list phase constraints [elapsed]]
if {[array exists ::clock_arrival::chosen]} {
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts $figures [list reference $clock $pin]
  }
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min
puts $figures [list phase timing [elapsed]]

# PIN SLACKS
# A property's value in ns, or none where no constrained path reaches it.
proc slack_of {object property} {
  set value [get_property $object $property]
  if {$value in {INF -INF}} {
    return none
  }
  need [string is double -strict $value] "unparsed $property of [get_full_name $object]: $value"
  return $value
}

# The worst of each slack over a set of pins or ports: setup rise and
# fall, then hold rise and fall.
proc worst_slacks {objects} {
  set worst {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set low none
    foreach object $objects {
      set value [slack_of $object $property]
      if {$value ne "none" && ($low eq "none" || $value < $low)} {
        set low $value
      }
    }
    lappend worst $low
  }
  return $worst
}

# The leaf input pins on the net of a partition port inside the instance.
# The partition netlist is flat, so every pin there is a leaf.
proc inner_loads {instance port} {
  set net [get_nets -quiet $instance/$port]
  need [llength $net] "no net $instance/$port inside the partition"
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    need [expr {![get_property $pin is_hierarchical]}] "hierarchy below $instance at [get_full_name $pin]"
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

# The loads of an output outside its instance: the top's leaf inputs and
# output ports on the net, and the leaf inputs behind another instance's pin.
# Every path through one of them comes out of the partition's pin, and every
# path through the pin reaches one of them. The partition's own driver
# would also count paths that stay inside.
proc outer_loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set name [get_full_name $pin]
  set loads {}
  foreach other [get_pins -quiet -of_objects $net] {
    set other_name [get_full_name $other]
    if {$other_name eq $name} {
      continue
    }
    set direction [get_property $other direction]
    if {[get_property $other is_hierarchical]} {
      need [expr {$direction eq "input"}] "$other_name also drives the net of $name"
      lappend loads {*}[inner_loads [file dirname $other_name] [file tail $other_name]]
    } elseif {$direction eq "input"} {
      lappend loads $other
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads [sta::get_port_pin $port]
    }
  }
  return $loads
}

# The one leaf output or input port on the top's side of a pin's net. The
# lane clocks come straight from their ports, whose driving cell meets the
# net as the cell would.
proc top_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  need [llength $net] "no net on [get_full_name $pin]"
  set drivers {}
  foreach other [get_pins -quiet -of_objects $net] {
    if {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"} {
      lappend drivers $other
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers [sta::get_port_pin $port]
    }
  }
  need [expr {[llength $drivers] == 1}] "[llength $drivers] drivers on the net of [get_full_name $pin]"
  return [lindex $drivers 0]
}

# CLOCK ARRIVALS
# The late and early arrival at a pin of the transition that the rising
# edge of a clock gives there, less the edge's time at the source, and that
# transition; none where the timer gives none.
proc clock_arrival {pin clock} {
  sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set pattern "\\($clock \\^\\) r (\[-\\d.]+|---):(\[-\\d.]+|---) f (\[-\\d.]+|---):(\[-\\d.]+|---)"
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    need [expr {[string first "($clock ^)" $text] < 0}] "unparsed arrival at [get_full_name $pin]: $text"
    return {none none none}
  }
  foreach {transition early late} [list rise $rise_early $rise_late fall $fall_early $fall_late] {
    if {$late ne "---" && $early ne "---"} {
      return [list [format %.4f [expr {$late - $edge}]] [format %.4f [expr {$early - $edge}]] $transition]
    }
  }
  return {none none none}
}

# WORST PATH THROUGH A PIN
# Its slack in ns, or none. The pin slacks above miss the worst path through
# a pin by up to 0.16 ns where clock reconvergence pessimism differs between
# the paths that meet there (the deskew ports, for one), so the comparison
# rests on the paths and the pin slacks are shown beside them.
proc path_slack {pin delay} {
  set ends [find_timing_paths -through $pin -path_delay $delay -sort_by_slack]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.6f [get_property [lindex $ends 0] slack]]
}

# EVERY PARTITION PIN
set data {}
foreach instance $partitions {
  set cell [get_cells $instance]
  set pins [get_pins -of_objects $cell]
  need [expr {[llength $pins] > 0}] "no pin on $instance"
  foreach pin $pins {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set direction [get_property $pin direction]
    if {$port in $clock_ports} {
      need [expr {$direction eq "input"}] "clock pin $instance/$port is $direction"
      set driver [top_driver $pin]
      set clocks [lmap clock [get_property $driver clocks] {get_name $clock}]
      need [expr {[llength $clocks] > 0}] "no clock at [get_full_name $driver], the driver of $instance/$port"
      foreach clock [lsort $clocks] {
        lassign [clock_arrival $driver $clock] late early transition
        need [expr {$late ne "none"}] "no arrival of $clock at [get_full_name $driver]"
        if {$step eq "view"} {
          lassign [clock_arrival $pin $clock] pin_late pin_early
        } else {
          set pin_late -
          set pin_early -
        }
        puts $figures [list clock $instance $port $clock [get_full_name $driver] $late $early $pin_late $pin_early \
          $transition]
      }
      continue
    }

    # A data pin's slacks at the view's pin or, flat, over the leaf pins
    # that its paths pass, and the slacks of the partition's own driver of
    # an output.
    set driver_slacks {- -}
    if {$direction eq "input"} {
      set kind input
      set objects [expr {$step eq "view" ? [list $pin] : [inner_loads $instance $port]}]
    } else {
      need [expr {$direction eq "output"}] "pin $instance/$port is $direction"
      set kind output
      if {$step eq "view"} {
        set objects [list $pin]
      } else {
        set objects [outer_loads $pin]
        set inner [get_pins -quiet -of_objects [get_nets -quiet $instance/$port] -filter "direction == output"]
        need [expr {[llength $inner] == 1}] "no single driver of $instance/$port inside"
        set driver_slacks [list [slack_of [lindex $inner 0] slack_max] [slack_of [lindex $inner 0] slack_min]]
      }
    }
    set pin_slacks [worst_slacks $objects]
    dict set data [list $instance $port] [list $kind $pin_slacks $driver_slacks]
  }
}
puts $figures [list phase pins [elapsed]]

foreach key [dict keys $data] {
  lassign $key instance port
  lassign [dict get $data $key] kind pin_slacks driver_slacks
  set pin [get_pins $instance/$port]
  set paths {}
  foreach delay {max min} first {0 2} {
    if {[lrange $pin_slacks $first [expr {$first + 1}]] eq {none none}} {
      lappend paths none
    } else {
      lappend paths [path_slack $pin $delay]
    }
  }
  puts $figures [list pin $instance $port $kind {*}$paths {*}$pin_slacks {*}$driver_slacks]
}
puts $figures [list phase paths [elapsed]]
puts $figures end
close $figures

reported $check "$corner $step wall_time" [elapsed] s "[llength $partitions] instances"
finish
