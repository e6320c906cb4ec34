source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(LARCH_CORNER)
set step $::env(LARCH_STEP)
set check view_slews
set view_lib $::env(LARCH_VIEW_LIB)
need_file $view_lib

# VIEW ARCS
# The partition's cell name, and the related clock and timing type of every
# arc of each port, read from the view's text.
set channel [open $view_lib]
set view_text [read $channel]
close $channel
need [regexp {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $view_text -> partition] "no cell in $view_lib"

set arcs {}
set port ""
set related ""
foreach line [split $view_text \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> port]} {
    set related ""
  }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] && $related ne ""} {
    dict lappend arcs $port [list $related $type]
    set related ""
  }
}
set clock_ports {}
dict for {port entries} $arcs {
  foreach entry $entries {
    if {[lindex $entry 1] in {min_pulse_width minimum_period}} {
      lappend clock_ports $port
    }
  }
}
set clock_ports [lsort -unique $clock_ports]
need [expr {[llength $clock_ports] > 0}] "no clock pin in $view_lib"

# The clocks of a port's setup, hold, recovery and clock-to-output arcs. A
# port without such arcs is timed against every clock, and must show no path
# in either view.
proc port_clocks {port} {
  set clocks {}
  if {[dict exists $::arcs $port]} {
    foreach entry [dict get $::arcs $port] {
      lassign $entry related type
      if {[regexp {^(setup|hold|recovery|removal)_rising$|^rising_edge$} $type]} {
        lappend clocks $related
      }
    }
  }
  if {[llength $clocks] == 0} {
    return $::clock_ports
  }
  return [lsort -unique $clocks]
}

# True when the view times the port against a clock.
proc has_arcs {port} {
  if {![dict exists $::arcs $port]} {
    return 0
  }
  foreach entry [dict get $::arcs $port] {
    if {[regexp {^(setup|hold|recovery|removal)_rising$|^rising_edge$} [lindex $entry 1]]} {
      return 1
    }
  }
  return 0
}

# LIBRARIES
# The kit's cells at the session's corner, and the SRAMs that a netlist names.
proc read_kit {netlist_text} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $::corner]
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $::corner]
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach sram [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $netlist_text]] {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
}

proc read_text {path} {
  need_file $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# The total capacitance of a net, wires and pins, in pF.
proc net_load {net} {
  return [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
}

# The load that the top puts on an output pin of the partition: its net less
# the view's own pin capacitance, which stands for the partition's wire
# behind the pin and which the netlist has as that wire.
proc external_load {net port} {
  set own [get_property [lindex [get_lib_pins */$::partition/$port] 0] capacitance]
  return [expr {max(0.0, [net_load $net] - $own)}]
}

# TOP
# Slews that a routed top gives each instance of the partition at its input
# pins, with the cell that drives each, and the external loads on its output
# pins. The top's constraints keep their driving cells here, since these are
# the edges that the design sees.
if {$step eq "top"} {
  set top_text [read_text $::env(LARCH_TOP_NETLIST)]
  read_kit $top_text
  read_liberty $view_lib
  read_verilog $::env(LARCH_TOP_NETLIST)
  need [link_design -no_black_boxes $::env(LARCH_TOP_MODULE)] "the top netlist does not link"
  set instances [get_cells -quiet -filter "ref_name == $partition" *]
  need [llength $instances] "no instance of $partition in $::env(LARCH_TOP_NETLIST)"
  need_file $::env(LARCH_TOP_SPEF)
  read_spef $::env(LARCH_TOP_SPEF)
  need_file $::env(LARCH_TOP_SDC)
  set ::clock_tree_built 1
  read_sdc $::env(LARCH_TOP_SDC)
  set_propagated_clock [all_clocks]

  set channel [open $::env(LARCH_FIGURES) w]
  set driven {}
  foreach instance $instances {
    foreach pin [get_pins -of_objects $instance] {
      set port [get_property $pin lib_pin_name]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set driver -
      foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver [get_property [get_cells -of_objects $source] ref_name]
      }
      set direction [get_property $pin direction]
      if {$direction eq "input" && ($port in $clock_ports || [has_arcs $port])} {
        set kind [expr {$port in $clock_ports ? "clock" : "input"}]
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        puts $channel [format "%s %s %s %s %.5f %.5f" $kind [get_full_name $pin] $port $driver $rise $fall]
        if {$kind eq "input"} {
          set slew [expr {max($rise, $fall)}]
          if {[dict exists $driven $driver]} {
            lassign [dict get $driven $driver] low high count
            dict set driven $driver [list [expr {min($low, $slew)}] [expr {max($high, $slew)}] [incr count]]
          } else {
            dict set driven $driver [list $slew $slew 1]
          }
        }
      } elseif {$direction eq "output" && [has_arcs $port]} {
        puts $channel [format "output %s %s %s %.5f" [get_full_name $pin] $port $driver [external_load $net $port]]
      }
    }
  }
  close $channel

  # Range of the data inputs' slews behind each kind of driving cell.
  dict for {driver range} $driven {
    lassign $range low high count
    reported $check "$corner top_slew $driver min" $low ns "$count pins in $::env(LARCH_TOP_NAME)"
    reported $check "$corner top_slew $driver max" $high ns "$count pins in $::env(LARCH_TOP_NAME)"
  }
  finish
}

# WRAPPER
# The partition, or its view, as one instance in a module with the
# partition's ports. With a driving cell given, a cell of that kind drives
# each data input that the view times at its pin, as a top's port buffer
# does, so that the view's pin capacitance and slew table meet a real driver
# on the partition's own wires.
proc write_wrapper {path instance driver} {
  need [regexp "(?:^|\\n)module $::partition \\((\[^;]*)\\);\\n((?:\\s*(?:input|output|inout)\[^;]*;\\n)+)" $::netlist_text -> \
    port_list declarations] "no $::partition module header in $::env(LARCH_LANE_NETLIST)"
  set names [lmap name [split $port_list ,] {string trim $name}]
  set cells {}
  set wires {}
  set connections {}
  foreach declaration [split [string trim $declarations] \n] {
    need [regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;\s*$} $declaration -> direction high low name] \
      "unparsed declaration in $::env(LARCH_LANE_NETLIST): $declaration"
    set bits [expr {$high eq "" ? [list $name] : [lmap index [indices $high $low] {
      string cat $name "\[" $index "\]"}]}]
    set signals {}
    foreach bit $bits {
      if {$bit in $::clock_ports && [dict exists $::clock_drivers $bit]} {
        set cell [dict get $::clock_drivers $bit]
        set index [llength $cells]
        dict set ::clock_driver_of $bit clock_drive_$index
        lappend cells "$cell clock_drive_$index (.A($bit), .[output_pin $cell](driven_$index));"
        lappend wires "wire driven_$index;"
        lappend signals driven_$index
      } elseif {$driver ne "" && $direction eq "input" && $bit ni $::clock_ports && [has_arcs $bit]} {
        set index [llength $cells]
        dict set ::driver_of $bit drive_$index
        lappend cells "$driver drive_$index (.A($bit), .[output_pin $driver](driven_$index));"
        lappend wires "wire driven_$index;"
        lappend signals driven_$index
      } else {
        lappend signals $bit
      }
    }
    set signal [expr {$high eq "" ? [lindex $signals 0] : "{[join $signals {, }]}"}]
    lappend connections ".$name\($signal\)"
  }
  set channel [open $path w]
  puts $channel "// Written by scripts/view_slews.tcl\nmodule ${::partition}_wrapper ([join $names {, }]);\n$declarations"
  puts $channel [join $wires \n]
  puts $channel [join $cells \n]
  puts $channel " $::partition $instance (\n    [join $connections ",\n    "]);\nendmodule"
  close $channel
}

# Parasitics of the wrapper's own nets: each pin on a net joined to the
# first by 1 mohm, and no capacitance.
proc write_wrapper_parasitics {path} {
  set channel [open $path w]
  puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"${::partition}_wrapper\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"view_slews.tcl\""
  puts $channel "*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach net [get_nets *] {
    set nodes {}
    foreach port [get_ports -quiet -of_objects $net] {
      set direction [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
      lappend nodes [list *P [get_full_name $port] $direction]
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      set cell [file dirname $name]
      if {[string first / $cell] >= 0} {
        continue
      }
      set direction [expr {[get_property $pin direction] eq "input" ? "I" : "O"}]
      lappend nodes [list *I $cell:[file tail $name] $direction]
    }
    if {[llength $nodes] < 2} {
      continue
    }
    puts $channel "*D_NET [get_full_name $net] 0\n*CONN"
    foreach node $nodes {
      puts $channel [join $node " "]
    }
    puts $channel "*CAP\n1 [lindex $nodes 0 1] 0\n*RES"
    set index 0
    foreach node [lrange $nodes 1 end] {
      puts $channel "[incr index] [lindex $nodes 0 1] [lindex $node 1] 0.001"
    }
    puts $channel "*END\n"
  }
  close $channel
}

# The bits of a bus from its left index to its right one, as a
# concatenation lists them.
proc indices {left right} {
  set step [expr {$right >= $left ? 1 : -1}]
  set values {}
  for {set index $left} {$index != $right + $step} {incr index $step} {
    lappend values $index
  }
  return $values
}

# The output pin of a kit cell.
proc output_pin {cell} {
  set pins [get_lib_pins -quiet */$cell/* -filter "direction == output"]
  need [expr {[llength $pins] == 1}] "no single output on cell $cell"
  return [get_name [lindex $pins 0]]
}

# NEUTRAL CONSTRAINTS
# No clock uncertainty, and port delays of 0 against the clock at its pin, so
# that setup slack is the period less the setup requirement, hold slack is
# less the hold requirement, and an output's slack is the period less its
# clock-to-output delay.
proc neutral_constraints {} {
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0.0 $clock
    set_clock_uncertainty -hold 0.0 $clock
  }
  set ::data_inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    expr {$name ni $::clock_ports ? $name : [continue]}
  }]
  set ::data_outputs [lmap port [all_outputs] {get_full_name $port}]
  need [expr {[llength $::data_inputs] + [llength $::data_outputs] > 0}] "no data ports"
}

# The worst slack of a search, or "none" where no path to the clock is found.
proc worst_slack {clock args} {
  foreach path_end [find_timing_paths -group_path_count 100 -sort_by_slack {*}$args] {
    if {[get_name [get_property $path_end startpoint_clock]] eq $clock
        && [get_name [get_property $path_end endpoint_clock]] eq $clock} {
      return [format %.4f [get_property $path_end slack]]
    }
  }
  return none
}

# The slowest edge, rise and fall, at a data input's pin on the view, or at
# the cells inside the partition that the input reaches first.
proc first_slews {port} {
  if {$::step eq "view"} {
    set pin [get_pins $::instance/$port]
    return [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }
  set rise 0.0
  set fall 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $::instance/$port] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      set rise [expr {max($rise, [get_property $pin slew_max_rise])}]
      set fall [expr {max($fall, [get_property $pin slew_max_fall])}]
    }
  }
  return [list $rise $fall]
}

# The effective capacitance that the delay calculator gives a driving
# cell's output on the partition's wires, rise and fall.
proc effective_load {cell} {
  set output [output_pin [get_property [get_cells $cell] ref_name]]
  sta::with_output_to_variable text [list report_dcalc -from $cell/A -to $cell/$output -max -digits 5]
  set values [lmap {match value} [regexp -all -inline {Ceff=([\d.]+)} $text] {set value}]
  need [expr {[llength $values] == 2}] "no effective capacitance in report_dcalc of $cell"
  return $values
}

# FIGURES
# One figure a point (an input slew, a driving cell or an output load), port,
# clock, check and edge. The slew goes on every data input at once, as does
# the driving cell (each its own input at LARCH_DRIVER_SLEW). An output load
# in pF goes on every output; the points top_min and top_max give each output
# the smallest and the largest load that the tops put on it
# (LARCH_PORT_LOADS). Each clock is timed alone so that no path mixes two
# unrelated clocks.
set drivers [option_value LARCH_DRIVERS]

# A cell for each clock pin named in LARCH_CLOCK_DRIVERS (pin and cell
# pairs) drives that pin in the netlist, as the top's clock tap does, and
# the load that it meets there is written with the data pins' loads.
set clock_drivers {}
set clock_driver_of {}
foreach {port cell} [option_value LARCH_CLOCK_DRIVERS] {
  need [expr {$port in $clock_ports}] "$port of LARCH_CLOCK_DRIVERS is no clock pin of the view"
  dict set clock_drivers $port $cell
}
set driver_slew [option_value LARCH_DRIVER_SLEW]
set port_loads {}
if {$drivers ne ""} {
  set slews {}
  set loads {}
  need [string is double -strict $driver_slew] "no input slew for the driving cells"
} else {
  set slews $::env(LARCH_SLEWS)
  set loads [option_value LARCH_LOADS]
  foreach {port low high} [option_value LARCH_PORT_LOADS] {
    need [expr {[string is double -strict $low] && [string is double -strict $high]}] "unparsed load of $port"
    dict set port_loads $port [list $low $high]
  }
  if {$loads eq "" && [dict size $port_loads] > 0} {
    set loads {top_min top_max}
  }
  need [expr {[llength $slews] > 0}] "no input slew given"
  need [expr {[llength $loads] > 0}] "no output load given"
}

# Puts a load point on the outputs. An output that no top loads gets none.
# The timer keeps the parasitics of a net as reduced at its first timing, so
# that a new load on an output port would not reach the driver behind it:
# the netlist's parasitics are read again after each change.
proc apply_load {point ports} {
  foreach port $ports {
    set load 0.0
    if {[string is double -strict $point]} {
      set load $point
    } elseif {[dict exists $::port_loads $port]} {
      lassign [dict get $::port_loads $port] low high
      set load [expr {$point eq "top_min" ? $low : $high}]
    }
    set_load $load [get_ports $port]
  }
  if {$::step eq "netlist"} {
    read_spef $::env(LARCH_LANE_SPEF)
  }
}

proc port_figures {} {
  set figures {}
  foreach clock_port $::clock_ports {
    unset_input_delay [get_ports $::data_inputs]
    unset_output_delay [get_ports $::data_outputs]
    set inputs [lmap port $::data_inputs {expr {$clock_port in [port_clocks $port] ? $port : [continue]}}]
    set outputs [lmap port $::data_outputs {expr {$clock_port in [port_clocks $port] ? $port : [continue]}}]
    if {[llength $inputs] > 0} {
      set_input_delay 0.0 -clock $clock_port [get_ports $inputs]
      foreach point [concat $::slews $::drivers] {
        if {$point in $::drivers} {
          foreach cell [get_cells -quiet drive_*] {
            replace_cell $cell [lindex [get_lib_cells */$point] 0]
          }
          set_input_transition $::driver_slew [get_ports $inputs]
        } else {
          set_input_transition $point [get_ports $inputs]
        }
        foreach port $inputs {
          foreach edge {rise fall} {
            foreach {kind delay} {setup max hold min} {
              dict set figures [list input $point $port $clock_port $kind $edge] \
                [worst_slack $clock_port -path_delay $delay -${edge}_from [get_ports $port] -to [get_clocks $clock_port]]
            }
          }
          if {$point in $::drivers && [dict exists $::driver_of $port]} {
            dict set ::pin_slews [list $point $port] [first_slews $port]
            if {$::step eq "netlist"} {
              dict set ::pin_loads [list $point $port] [effective_load [dict get $::driver_of $port]]
            }
          }
        }
      }
    }
    if {[llength $outputs] > 0 && [llength $::loads] > 0} {
      set_output_delay 0.0 -clock $clock_port [get_ports $outputs]
      foreach load $::loads {
        apply_load $load $outputs
        foreach port $outputs {
          foreach edge {rise fall} {
            foreach {kind delay} {output_max max output_min min} {
              dict set figures [list output $load $port $clock_port $kind $edge] \
                [worst_slack $clock_port -path_delay $delay -from [get_clocks $clock_port] -${edge}_to [get_ports $port]]
            }
          }
        }
      }
    }
  }
  return $figures
}

# NETLIST
# The partition's netlist on the parasitics that its view was written on, and
# its constraints as the view's session read them, without driving cells.
set figures_path $::env(LARCH_FIGURES)
set sdc $::env(LARCH_LANE_SDC)
set netlist_text [read_text $::env(LARCH_LANE_NETLIST)]
set wrapper [file rootname $figures_path].v
set driver_of {}
set instance [expr {$step eq "netlist" ? "u_partition" : "u_view"}]
if {$step eq "netlist"} {
  read_kit $netlist_text
  read_verilog $::env(LARCH_LANE_NETLIST)
  need_file $::env(LARCH_LANE_SPEF)
  if {$drivers eq ""} {
    need [link_design -no_black_boxes $partition] "the partition netlist does not link"
    read_spef $::env(LARCH_LANE_SPEF)
  } else {
    # The wrapper's own nets get parasitics of nothing but a 1 mohm wire, so
    # that each joins the partition's net at its pin, as at the top.
    write_wrapper $wrapper $instance [lindex $drivers 0]
    read_verilog $wrapper
    need [link_design -no_black_boxes ${partition}_wrapper] "the partition netlist does not link"
    write_wrapper_parasitics [file rootname $figures_path].spef
    read_spef [file rootname $figures_path].spef
    read_spef -path $instance $::env(LARCH_LANE_SPEF)
  }
  check_annotation

  # Its port budgets are read before the clocks are propagated, so that they
  # take no reference pin, which could not be replaced afterwards.
  set ::env(LARCH_TIMING_VIEW) 1
  set ::clock_tree_built 0
  need_file $sdc

  # The view leaves out exceptions with -to or -through, so a copy of the
  # constraints without them is read, to compare like with like. The
  # exceptions left name the partition's ports only, which the wrapper has
  # too.
  set copy_folder [file rootname $figures_path]_sdc
  file mkdir $copy_folder
  foreach file [sdc_files $sdc] {
    set kept "# Written by scripts/view_slews.tcl from [file tail $file], without exceptions that the view leaves out\n"
    set command ""
    foreach line [split [read_text $file] \n] {
      append command $line \n
      if {![info complete $command]} {
        continue
      }
      if {[regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $command]
          && [regexp {\s-(rise_|fall_)?(to|through)\s} $command]} {
        puts "exception left out as in the view: [string trim $command]"
      } else {
        append kept $command
      }
      set command ""
    }
    set channel [open $copy_folder/[file tail $file] w]
    puts -nonewline $channel $kept
    close $channel
  }
  read_sdc $copy_folder/[file tail $sdc]
  set_propagated_clock [all_clocks]
  neutral_constraints

  # A view can't hold a bound from a pin, so it gives the reset ports'
  # recovery checks against their clocks. Such bounds are dropped here.
  unset_path_exceptions -setup -from [get_ports $data_inputs]
} else {
  if {$drivers ne ""} {
    read_kit ""
  }
  read_liberty $view_lib
  write_wrapper $wrapper $instance [lindex $drivers 0]
  read_verilog $wrapper
  need [link_design -no_black_boxes ${partition}_wrapper] "the view wrapper does not link"

  # Clocks as the netlist session found them.
  set netlist_figures [read_text $::env(LARCH_NETLIST_FIGURES)]
  foreach line [split $netlist_figures \n] {
    if {[lindex $line 0] eq "clock"} {
      lassign $line - name period
      create_clock -name $name -period $period [get_ports $name]
    }
  }
  set_propagated_clock [all_clocks]

  # The view's checks hold the derates already, and its clock-to-output arcs
  # are derated where it is used, so the view gets the constraints' derates.
  foreach file [sdc_files $sdc] {
    foreach line [split [read_text $file] \n] {
      if {[string match "set_timing_derate *" $line]} {
        eval $line
      }
    }
  }
  neutral_constraints
}

# Clock edges at the pins as the top gives them, or one edge for every
# clock (*).
foreach {port rise fall} $::env(LARCH_CLOCK_SLEWS) {
  foreach clock_port [expr {$port eq "*" ? $clock_ports : [list $port]}] {
    need [llength [get_ports -quiet $clock_port]] "no clock port $clock_port"
    set_input_transition -rise $rise [get_ports $clock_port]
    set_input_transition -fall $fall [get_ports $clock_port]
  }
}

set pin_slews {}
set pin_loads {}
set figures [port_figures]
dict for {port cell} $clock_driver_of {
  need [expr {$step eq "netlist"}] "clock drivers are for the netlist session alone"
  dict set pin_loads [list [dict get $clock_drivers $port] $port] [effective_load $cell]
}
set channel [open $figures_path w]
foreach clock_port $clock_ports {
  puts $channel "clock $clock_port [format %.4f [sta::time_sta_ui [[get_clocks $clock_port] period]]]"
}
dict for {key slack} $figures {
  puts $channel "arc $key $slack"
}
dict for {key edges} $pin_slews {
  puts $channel [format "slew %s %s %.4f %.4f" {*}$key {*}$edges]
}
dict for {key loads} $pin_loads {
  puts $channel [format "load %s %s %.5f %.5f" {*}$key {*}$loads]
}
close $channel
if {$step eq "netlist"} {
  finish
}

# COMPARISON
# Both give the same slack to every arc within the tolerance, and an arc that
# only one of them has fails. The difference is the view's slack less the
# netlist's: positive where the view is optimistic.
set netlist {}
set netlist_slews {}
set netlist_loads {}
foreach line [split $netlist_figures \n] {
  switch [lindex $line 0] {
    arc {
      dict set netlist [lrange $line 1 6] [lindex $line 7]
    }
    slew {
      dict set netlist_slews [lrange $line 1 2] [lrange $line 3 4]
    }
    load {
      dict set netlist_loads [lrange $line 1 2] [lrange $line 3 4]
    }
  }
}
set tolerance [expr {$::env(LARCH_TOLERANCE_PS) / 1000.0}]
set report [open $::env(LARCH_REPORT) w]
puts $report "View [file tail $view_lib] against the netlist [file tail $::env(LARCH_LANE_NETLIST)] with\
  [file tail $::env(LARCH_LANE_SPEF)], corner $corner (scripts/view_slews.sh)"
puts $report "Slack with port delays 0 against the clock at its pin, the constraints' derates and no uncertainty (ns)."
puts $report "Inputs at a slew (ns) or behind a driving cell whose own input has $driver_slew ns; outputs at a load (pF)."
puts $report "Clock slews at the pins (rise fall, ns): $::env(LARCH_CLOCK_SLEWS)\n"
if {[dict size $port_loads] > 0} {
  puts $report "Loads that the tops put on the outputs, less the view's own pin capacitance (pF)"
  puts $report [format "%-20s %9s %9s" port top_min top_max]
  foreach port [lsort -dictionary [dict keys $port_loads]] {
    puts $report [format "%-20s %9.4f %9.4f" $port {*}[dict get $port_loads $port]]
  }
  puts $report ""
}
set row "%-7s %-13s %-20s %-9s %-10s %-4s %9s %9s %9s  %s"
puts $report [format $row side point port clock check edge view netlist difference verdict]

set worst {}
set unmatched 0
foreach key [lsort -unique [concat [dict keys $figures] [dict keys $netlist]]] {
  lassign $key side point port clock_port kind edge
  set view_slack [expr {[dict exists $figures $key] ? [dict get $figures $key] : "none"}]
  set netlist_slack [expr {[dict exists $netlist $key] ? [dict get $netlist $key] : "none"}]
  if {$view_slack eq "none" && $netlist_slack eq "none"} {
    continue
  }
  if {$view_slack eq "none" || $netlist_slack eq "none"} {
    incr unmatched
    puts $report [format $row $side $point $port $clock_port $kind $edge $view_slack $netlist_slack - FAIL]
    result "$check  $corner $side $point $port $clock_port $kind $edge: view $view_slack, netlist $netlist_slack  FAIL  unmatched"
    incr ::failures
    continue
  }
  set difference [expr {$view_slack - $netlist_slack}]
  set verdict [expr {abs($difference) <= $tolerance + 1e-9 ? "PASS" : "FAIL"}]
  puts $report [format $row $side $point $port $clock_port $kind $edge [format %.4f $view_slack] \
    [format %.4f $netlist_slack] [format %.4f $difference] $verdict]
  set family [expr {$side eq "output" ? "load" : [string is double -strict $point] ? "slew" : "driver"}]
  foreach group [list [list $side $point $kind] [list $family $port $kind]] {
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
      dict set worst $group [list $difference "$port $clock_port $edge" $point]
    }
  }
}

# WORST BY SLEW, DRIVER AND LOAD
puts $report "\nWorst difference by input slew, driving cell and output load (ps, view less netlist)"
set row "%-7s %-13s %-10s %10s  %s"
puts $report [format $row side point check difference where]
foreach side {input output} {
  set points [expr {$side eq "input" ? [concat $slews $drivers] : $loads}]
  set kinds [expr {$side eq "input" ? {setup hold} : {output_max output_min}}]
  foreach point $points {
    foreach kind $kinds {
      set name "$corner $side $point $kind worst_difference"
      if {[dict exists $worst [list $side $point $kind]]} {
        lassign [dict get $worst [list $side $point $kind]] difference where
        puts $report [format $row $side $point $kind [format %.1f [expr {$difference * 1000.0}]] $where]
        figure $check $name [expr {abs($difference) * 1000.0}] <= $::env(LARCH_TOLERANCE_PS) ps $where
      } else {
        figure $check $name "" <= $::env(LARCH_TOLERANCE_PS) ps "no arc"
      }
    }
  }
}

# The edge that each driving cell gives the view's pin, and the netlist's
# first gates behind the same pin.
if {[llength $drivers] > 0} {
  puts $report "\nSlowest edge behind each driving cell (ns, rise and fall, worst port)"
  set row "%-13s %-20s %8s %8s %-20s %8s %8s"
  puts $report [format $row driver "view pin" rise fall "netlist gate" rise fall]
  foreach driver $drivers {
    set extremes {}
    foreach {source slews_of} [list view $pin_slews netlist $netlist_slews] {
      set slowest {- 0.0 0.0}
      dict for {key edges} $slews_of {
        lassign $key point port
        if {$point eq $driver && [lindex $edges 0] > [lindex $slowest 1]} {
          set slowest [list $port {*}$edges]
        }
      }
      lappend extremes {*}$slowest
    }
    lassign $extremes view_port view_rise view_fall netlist_port netlist_rise netlist_fall
    puts $report [format $row $driver $view_port [format %.4f $view_rise] [format %.4f $view_fall] $netlist_port \
      [format %.4f $netlist_rise] [format %.4f $netlist_fall]]
    reported $check "$corner pin_slew $driver" [lindex $extremes 1] ns "view pin [lindex $extremes 0]"
  }
}

# The view's pin capacitance against the load that each driving cell
# meets on the partition's own wires at that pin.
if {[llength $drivers] > 0} {
  puts $report "\nPin capacitance of the view and load behind each driving cell in the netlist (fF, rise)"
  puts $report [format "%-20s %8s  %s" port view [join [lmap driver $drivers {format %13s $driver}] " "]]
  foreach port [lsort -dictionary [lsort -unique [lmap key [dict keys $netlist_loads] {lindex $key 1}]]] {
    set view_load [get_property [lindex [get_lib_pins */$partition/$port] 0] capacitance]
    set row [format "%-20s %8.1f " $port [expr {$view_load * 1000.0}]]
    foreach driver $drivers {
      if {[dict exists $netlist_loads [list $driver $port]]} {
        append row [format " %13.1f" [expr {[lindex [dict get $netlist_loads [list $driver $port]] 0] * 1000.0}]]
      } else {
        append row [format " %13s" -]
      }
    }
    puts $report $row
  }
}

puts $report "\nWorst difference by port, over the slews, the driving cells and the loads (ps, view less netlist)"
set row "%-7s %-20s %-10s %10s %-13s %s"
puts $report [format $row over port check difference point where]
foreach family {slew driver load} {
  dict for {group entry} $worst {
    lassign $group side port kind
    if {$side ne $family} {
      continue
    }
    lassign $entry difference where point
    puts $report [format $row $family $port $kind [format %.1f [expr {$difference * 1000.0}]] $point $where]
  }
}
close $report

figure $check "$corner unmatched_arcs" $unmatched <= 0 arcs
finish
