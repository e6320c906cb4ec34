source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(LARCH_CORNER)
set check gray_buses
set spread_limit $::env(LARCH_SPREAD_LIMIT)
set arrival_limit $::env(LARCH_ARRIVAL_LIMIT)

load_flat_design
read_constraints $::env(LARCH_SDC)
partition_exceptions $::env(LARCH_LANE_SDC)

# BUSES
# Each partition's write pointer (launched on its lane clock) and read pointer
# (launched on core_clk), 9 bits each, from the launch register to the first
# synchronizer stage.
set buses {
  write u_writer.write_pointer_gray u_buffer.u_write_pointer_sync.stage1
  read u_reader.read_pointer_gray u_buffer.u_read_pointer_sync.stage1
}
set width 9

# ARRIVALS
# A bit's arrival is the late arrival at the first stage's D pin, counted from
# the launch clock's edge at its source pin, so the launch register's clock
# latency is included. The worst path into the D pin gives the launch
# register, which must be the bus's own.
set rows {}
set summary {}
foreach instance $partitions {
  foreach {bus launch_name stage_name} $buses {
    set arrivals {}
    for {set bit 0} {$bit < $width} {incr bit} {
      set d_pin [get_pins -quiet "$instance/$stage_name\\\[$bit\\\]*/D"]
      need [expr {[llength $d_pin] == 1}] "$instance/$stage_name\[$bit\] D pin not found"
      set ends [find_timing_paths -path_delay max -sort_by_slack -to $d_pin]
      need [expr {[llength $ends] > 0}] "no path to [get_full_name $d_pin]"
      set start_pin [get_property [lindex $ends 0] startpoint]
      set start [get_full_name $start_pin]
      need [string match "$instance/$launch_name\\\[$bit\\\]*" $start] \
        "[get_full_name $d_pin] is launched from $start, not from $launch_name\[$bit\]"
      set launch_clock_pin [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "is_clock == 1"]
      need [expr {[llength $launch_clock_pin] == 1}] "no clock pin on the launch register $start"
      set clock [get_name [lindex [get_property $launch_clock_pin clocks] 0]]
      set latency [clock_latency $launch_clock_pin $clock]
      set arrival [clock_latency $d_pin $clock]
      need [expr {$latency ne "" && $arrival ne ""}] "no arrival of $clock at [get_full_name $d_pin]"
      lappend rows [format "%-8s %-6s %4d  %-10s %9.3f %9.3f  %s" $instance $bus $bit $clock $latency $arrival \
        [regsub {/[^/]*$} $start ""]]
      lappend arrivals $arrival
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
    lappend summary [list $instance $bus $clock $latest $spread]
  }
}

# REPORT
set path $::env(LARCH_GRAY_REPORT)
file mkdir [file dirname $path]
set channel [open $path w]
puts $channel "Gray pointer buses of the routed top, corner $corner, inputs $::env(LARCH_INPUTS)"
set inputs [list "top netlist" $::env(LARCH_TOP_NETLIST) "partition netlist" $::env(LARCH_LANE_NETLIST) \
  "top SPEF" $::env(LARCH_TOP_SPEF) "partition SPEF" $::env(LARCH_LANE_SPEF)]
foreach file [concat [sdc_files $::env(LARCH_SDC)] [sdc_files $::env(LARCH_LANE_SDC)]] {
  lappend inputs SDC $file
  set sdc_channel [open $file]
  foreach {match procedures} [regexp -all -line -inline {^source\s+(/\S+)} [read $sdc_channel]] {
    lappend inputs "SDC procedures" $procedures
  }
  close $sdc_channel
}
foreach {kind file} $inputs {
  puts $channel [format "  %-18s %s  %s" $kind [lindex [exec sha256sum $file] 0] $file]
}
puts $channel "Arrival at the first synchronizer stage's D pin from the launch clock's edge at its source pin (ns)."
puts $channel "Limits: every bit at most $arrival_limit ns, spread (largest less smallest arrival) at most $spread_limit ns.\n"
puts $channel [format "%-8s %-6s %4s  %-10s %9s %9s  %s" instance bus bit clock latency arrival "launch register"]
foreach row $rows {
  puts $channel $row
}
puts $channel ""
puts $channel [format "%-8s %-6s %-10s %9s %9s  %s" instance bus clock latest spread verdict]
foreach entry $summary {
  lassign $entry instance bus clock latest spread
  set verdict [expr {$latest <= $arrival_limit + 1e-9 && $spread <= $spread_limit + 1e-9 ? "PASS" : "FAIL"}]
  puts $channel [format "%-8s %-6s %-10s %9.3f %9.3f  %s" $instance $bus $clock $latest $spread $verdict]
}
puts $channel ""
close $channel

foreach entry $summary {
  lassign $entry instance bus clock latest spread
  figure $check "$instance $bus $corner latest_bit" $latest <= $arrival_limit ns $clock
  figure $check "$instance $bus $corner spread" $spread <= $spread_limit ns $clock
}
finish
