# CHECKS OF A METAL-ONLY ECO
# Design rules and antennas of the final layout, its netlist, and the setup
# and hold of the paths into the changed registers in the session's mode.
source $::env(FLOW_DIR)/lib/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set mode $::env(MODE_NAME)
set reports $::env(REPORT_DIR)
file mkdir $reports

if {$mode eq "func" && [info exists ::env(WRITE_FINAL)]} {
  detailed_route -check_only -output_drc $build/reports/eco2_drc.rpt
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $build/reports/eco2_antennas.rpt]
  # The netlist goes last, so that checks that take a level's DEF and
  # netlist together find them in order.
  write_def $build/final.def
  write_verilog $build/final.v
}

read_extracted_parasitics eco2_$mode
set channel [open $reports/eco2_paths_$mode.rpt w]
foreach bit {12 13 14 15} {
  set pin [get_pins "u_axil.s_axil_rdata\\\[$bit\\\]\$_DFF_PP0_/D"]
  foreach {kind corner} {max slow min slow max fast min fast} {
    set path [find_timing_paths -to $pin -path_delay $kind -corner $corner]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts $channel [format "%s s_axil_rdata\[%d\] %s %s %.3f %s" $mode $bit [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack $start]
  }
}
close $channel

if {$mode eq "func" && [info exists ::env(WRITE_FINAL)]} {
  report_clock_trees eco
  report_stage eco extracted [dict create router_violations $violations antenna_nets $antennas]
}
