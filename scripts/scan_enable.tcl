source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(LARCH_CORNER)
set check scan_enable
set report $::env(LARCH_REPORT)

load_flat_design
read_constraints $::env(LARCH_SDC)
partition_exceptions $::env(LARCH_LANE_SDC)

# SCAN ENABLE
# Both modes hold scan_en by case analysis, so its buffer tree is timed in
# neither. Here it is released and launched at a core_clk edge of the shift
# clocks, and every scan multiplexer and clock gate it reaches must see the
# change before the next edge.
# The tester drives every clock in phase, so the change is launched against
# each of them.
unset_case_analysis [get_ports scan_en]
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  set_input_delay 0.0 -clock $clock -add_delay [get_ports scan_en]
}
set ends [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
need [expr {[llength $ends] > 1000}] "only [llength $ends] endpoints behind scan_en"
set worst [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0]
set slack [lindex $worst 0]
set path [lindex $worst 1]
set endpoint [get_full_name [get_property $path endpoint]]
report_checks -from [get_ports scan_en] -to [get_property $path endpoint] -path_delay max -format full_clock_expanded \
  -digits 3 > $report
set channel [open $report]
set text [read $channel]
close $channel
need [regexp {(-?[\d.]+)\s+data arrival time} $text -> arrival] "no data arrival time in $report"
set period [get_property [get_clocks core_clk] period]

reported $check "$corner endpoints" [llength $ends] count
reported $check "$corner latest arrival" $arrival ns "at $endpoint"
figure $check "$corner slack in one shift cycle" $slack >= 0.0
reported $check "$corner shift cycles to settle" [expr {int(ceil(($period - $slack) / $period))}] cycles \
  "of [format %.1f $period] ns"
finish
