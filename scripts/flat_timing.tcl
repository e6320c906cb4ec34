source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(LARCH_MODE)
set corner $::env(LARCH_CORNER)
set check flat_timing
set report $::env(LARCH_REPORT)
close [open $report w]

load_flat_design
read_constraints $::env(LARCH_SDC)
partition_exceptions $::env(LARCH_LANE_SDC)

proc note {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

# The worst path through the given points, written to the report file. Returns
# its slack in ns and its start and end, or empty values when there is no
# such path.
proc worst_path {title delay args} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack {*}$args]
  note "$title ($delay)"
  if {[llength $ends] == 0} {
    note "  no path\n"
    return [list "" ""]
  }
  # A later report frees these path ends, so their values are read first.
  set worst [lindex $ends 0]
  set result [list [get_property $worst slack] \
    "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"]
  report_checks -path_delay $delay -format full_clock_expanded -digits 3 -fields {capacitance slew} {*}$args \
    >> $::report
  return $result
}

# WHOLE DESIGN
foreach {delay name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $delay]
  need [expr {abs($worst) < 1e6}] "no $name path"
  figure $check "$mode $corner ${name}_wns" [expr {$worst * 1e9}] >= 0.0
  figure $check "$mode $corner ${name}_tns" [expr {[sta::total_negative_slack_cmd $delay] * 1e9}] >= 0.0
}
note "Worst endpoints of each group"
report_checks -path_delay min_max -group_path_count 5 -format end -digits 3 >> $report

# BUSES BETWEEN THE LEVELS
# In shift mode the scan enable selects every chain, so these functional
# paths are held off by case analysis and only the whole-design figures apply.
if {$mode eq "func"} {
  # Deskew release (design review R10): from the east partition's deskew
  # flags through the top's combine to the west partition's go and hunt
  # registers, in one core cycle.
  set east [lindex $partitions end]
  set west [lindex $partitions 0]
  set flags [get_pins "$east/dsk_ready $east/dsk_marker $east/dsk_fault"]
  set release [get_pins "$west/dsk_go $west/dsk_hunt"]
  need [expr {[llength $flags] == 3 && [llength $release] == 2}] "deskew pins of $east or $west not found"
  foreach {delay name} {max setup min hold} {
    lassign [worst_path "Deskew loop $east to $west" $delay -through $flags -through $release] slack path
    figure $check "$mode $corner deskew_${name}_slack" $slack >= 0.0 ns $path
  }

  # Partial sums and the weight port, both ways, of all four partitions.
  foreach bus {psum wgt} {
    set pins [get_pins -quiet [lmap instance $partitions {string cat $instance/${bus}_*}]]
    need [expr {[llength $pins] > 0}] "no ${bus}_* pins on the partitions"
    foreach {delay name} {max setup min hold} {
      lassign [worst_path "${bus} buses" $delay -through $pins] slack path
      figure $check "$mode $corner ${bus}_${name}_slack" $slack >= 0.0 ns $path
    }
  }

  # Gray pointers: launch register to first synchronizer stage against the
  # 5.0 ns bound; hold is cut on these crossings.
  set stages [get_pins -quiet [lmap instance $partitions \
    {string cat $instance/u_buffer.u_*_pointer_sync.stage1*/D}]]
  need [expr {[llength $stages] == 8 * 9}] "expected 72 Gray first-stage D pins, found [llength $stages]"
  lassign [worst_path "Gray pointer buses" max -to $stages] slack path
  figure $check "$mode $corner gray_setup_slack" $slack >= 0.0 ns $path

  # PORT BUDGETS
  # Each group of ports against the budget that the constraints give it,
  # setup and hold.
  foreach {group direction pattern} {
    lane_inputs  from {lane*_data* lane*_k*}
    m_axis_out   to   {m_axis_tdata* m_axis_tvalid m_axis_tlast}
    m_axis_ready from {m_axis_tready}
    slot_inputs  from {slot_*}
    s_axil_in    from {s_axil_*}
    s_axil_out   to   {s_axil_*}
    cfg_phase    to   {cfg_phase}
  } {
    set ports [get_ports $pattern]
    need [expr {[llength $ports] > 0}] "no ports $pattern"
    foreach {delay name} {max setup min hold} {
      lassign [worst_path "Ports $group" $delay -$direction $ports] slack path
      figure $check "$mode $corner ${group}_${name}_slack" $slack >= 0.0 ns $path
    }
  }
}

finish
