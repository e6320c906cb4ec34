source [file dirname [info script]]/../../larch_bf/eco.tcl

# GROUP CROSSINGS
# The tie route at the end of detailed routing may move a neighbouring net
# through a spare group on Metal1 or Metal2 while it mends a short, which
# would cost a later metal change its access to the group. Each such net
# (found as the spare check finds them) loses its wires and is routed again
# with the groups kept out, then the ties are joined, for up to three rounds.
# A net still crossing is printed, and the spare check then fails on it.
proc group_crossings {} {
  set lefs [list $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef]
  foreach sram $::srams {
    lappend lefs $::kit/sg13g2_sram/lef/$sram.lef
  }
  foreach partition $::partitions {
    lappend lefs $::env(VIEWS_DIR)/$partition.lef
  }
  set report $::build/reports/group_crossings.rpt
  catch {exec python3 scripts/spare_check.py --def $::build/final.def --lef {*}$lefs --report $report}
  if {![file exists $report]} {
    error "ECO: the spare check wrote no report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp -line {^result (PASS|FAIL)$} $text]} {
    error "ECO: no result in $report"
  }
  set nets {}
  foreach {line group count names} [regexp -all -inline -line {^crossing (\S+) (\d+) ?(.*)$} $text] {
    lappend nets {*}$names
  }
  return [lsort -unique $nets]
}

set crossing_rounds 0
set crossed {}
while {[llength [set nets [group_crossings]]] && $crossing_rounds < 3} {
  incr crossing_rounds
  lappend crossed {*}$nets
  remove_fillers
  global_route -start_incremental
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  eco_route
  eco_write
  puts "ECO: group crossing round $crossing_rounds, [llength $nets] nets routed again: [join $nets]"
}
set left [group_crossings]
if {[llength $left]} {
  puts "ECO: [llength $left] nets still cross spare groups after $crossing_rounds rounds: [join $left]"
}
if {$crossing_rounds} {
  read_extracted_parasitics eco_crossings
  file copy -force $build/parasitics/eco_crossings.spef $build/final.spef
  lassign [eco_misses] setup hold limits
  report_clock_trees eco
  report_stage eco extracted [dict merge $changes $figures [dict create crossing_rounds $crossing_rounds \
    crossing_nets [llength [lsort -unique $crossed]] crossing_nets_left [llength $left] router_violations $::violations antenna_nets $::antennas]]
  report_summary
}
