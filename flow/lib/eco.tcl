# ECO procedures of both levels. Each level's ECO stage (flow/LEVEL/eco.tcl)
# opens its database, sets its margins and calls these.

proc eco_connections {net} {
  set pins [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort $pins]
}

# Master, place and orientation of every instance, and the connections of
# every routed net, before a change.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set wired {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set wired [$net getName] [eco_connections $net]
    }
  }
  return [list $places $wired]
}

# Detailed placement of new and resized cells. Every standing cell is locked
# meanwhile, so that none moves.
proc eco_place {places} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Wires of nets whose pins changed or moved are removed, so that only those
# nets are routed again. Returns their names.
proc eco_unroute {snapshot} {
  lassign $snapshot places wired
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]
        || [dict get $places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set moved $name 1
    }
  }
  set unrouted {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $wired $name] || [dict get $wired $name] ne [eco_connections $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched} {
      odb::dbWire_destroy $wire
      lappend unrouted $name
    }
  }
  return $unrouted
}

# Routing of the nets without wires, antenna repair and fill. A spared
# level whose setup sets spare_eco_keepout routes them with its groups kept
# out, as the route stage does.
source $::env(FLOW_DIR)/lib/spares.tcl
proc eco_route {} {
  set kept [expr {[info exists ::spare_eco_keepout] && [spared]}]
  if {$kept} {
    spares_eco_park
  }
  global_route -end_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $::build/reports/eco_drc.rpt -verbose 1
  if {$kept} {
    spares_join
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
      -output_drc $::build/reports/eco_ties_drc.rpt -verbose 1
  }
  filler_placement [fill_masters]
  global_connect
  check_placement -verbose
}

# Setup and hold slack, and the pins over a slew, capacitance or fanout limit.
proc eco_misses {} {
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  return [list [sta::worst_slack -max] [sta::worst_slack -min] $limits]
}

# The database is written ahead of each extraction, which drops the router's
# patches.
proc eco_write {} {
  detailed_route -check_only -output_drc $::build/reports/eco_check_drc.rpt
  set ::violations [drt::detailed_route_num_drvs]
  set ::antennas [check_antennas -report_file $::build/reports/eco_antennas.rpt]
  write_db $::build/final.odb
  write_def $::build/final.def
  write_verilog $::build/final.v
}

# TIMING ECO
# Setup and hold on extracted parasitics at every corner, as sign-off reads
# them, with a guard for the difference between the two extractions, and the
# slew, capacitance and fanout limits. With nothing missed the database is
# written unchanged. A round's new wires can still miss, since its repair saw
# them only as estimates, so up to max_rounds rounds are run, each on the
# extraction of the last. Repairs move no standing cell. Returns the figures
# for the stage report.
proc eco_timing {guard max_rounds} {
  read_extracted_parasitics eco_before
  lassign [eco_misses] setup_before hold_before limits_before
  puts [format "ECO: before, setup %.3f ns, hold %.3f ns, %d pins over a limit" $setup_before $hold_before $limits_before]
  set rerouted 0
  set rounds 0
  lassign [list $setup_before $hold_before $limits_before] setup hold limits

  while {($setup < $guard || $hold < $guard || $limits) && $rounds < $max_rounds} {
    incr rounds
    set snapshot [eco_snapshot]
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -skip_pin_swap -skip_cell_moves -setup_margin [expr {$guard + 0.01}]
    repair_timing -hold -skip_cell_moves -hold_margin [expr {$guard + 0.01}]
    eco_place [lindex $snapshot 0]
    incr rerouted [llength [eco_unroute $snapshot]]
    eco_route

    eco_write
    read_extracted_parasitics eco_round$rounds
    lassign [eco_misses] setup hold limits
    puts [format "ECO: round %d, setup %.3f ns, hold %.3f ns, %d pins over a limit" $rounds $setup $hold $limits]
  }

  # A level whose tie nets were routed first keeps the group blockages
  # through every round, and the final database goes without them.
  if {[info exists ::spare_ties_first] && [spared]} {
    spares_unblock_ties
    eco_write
  } elseif {!$rounds} {
    eco_write
  }
  file copy -force $::build/parasitics/[expr {$rounds ? "eco_round$rounds" : "eco_before"}].spef $::build/final.spef
  return [dict create setup_before_ns $setup_before hold_before_ns $hold_before limits_before $limits_before \
    rounds $rounds rerouted_nets $rerouted router_violations $::violations antenna_nets $::antennas]
}
