source $::env(FLOW_DIR)/lib/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARTITION PINS
# This level's antenna repair sees a partition's gates only as its abstract
# states them, so each of its inputs gets a diode beside it, and so does each
# gate that one of its outputs drives, before any wire is laid. Nets whose
# pins lie within 50 um of each other collect too little charge to need one,
# such as the lane pins straight above their partition, where the nearest
# rows would put a diode far from the pin.
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [um [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
}

set guarded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $partitions [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [pin_span $net] < 50.0} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend guarded [list $iterm $net]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lappend guarded [list $load $net]
        }
      }
    }
  }
}
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
foreach pair $guarded {
  lassign $pair iterm net
  set inst [odb::dbInst_create [ord::get_db_block] $diode partition_diode_[incr index]]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
if {[llength $guarded]} {
  global_connect
  detailed_placement
}

# SPARES
source $::env(FLOW_DIR)/lib/spares.tcl
if {[spared]} {
  spares_park
}

# LAYERS
# Metal2 and Metal3 keep most of their tracks for pin access and the
# router's detours.
set adjustments {Metal1 0.0 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
dict for {layer share} $adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set first_overflow [route_globally -congestion_report_file $build/reports/global_route_congestion.rpt]

# REPAIR ON GLOBAL ROUTES
# Slew and capacitance keep a fifth in hand, since extraction reads long
# nets heavier than these estimates.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -setup_margin 0.05
repair_timing -hold -hold_margin 0.1

# AREA RECOVERY
# A level's setup may hand the setup slack beyond the margin back as smaller
# cells on that share of the paths with slack (area_recovery, percent).
if {[info exists area_recovery]} {
  repair_timing -recover_power $area_recovery -setup_margin 0.05
  repair_timing -hold -hold_margin 0.1
}
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes go in on the repaired routes. The nets are then routed afresh, which
# gives the guides for detailed routing and the overflow that stands.
set diodes [repair_antennas sg13g2_antennanp -ratio_margin 30]
check_placement -verbose
set overflow [route_globally]
set antennas [check_antennas -report_file $build/reports/global_route_antennas.rpt]

# STRIP CENTRE
# Where the level holds partitions, the east-west routes that cross the die's
# centre line below them, by layer, against the tracks there that no macro
# blocks.
if {[llength $partitions]} {
  set block [ord::get_db_block]
  set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set strip_low [[$block getCoreArea] yMin]
  set strip_high [[$block getCoreArea] yMax]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $partitions [[$inst getMaster] getName]] >= 0} {
      set strip_high [expr {min($strip_high, [[$inst getBBox] yMin])}]
    }
  }
  set channel [open $build/reports/global_route_centre.rpt w]
  puts $channel [format "East-west routes across x = %.2f um, y = %.2f to %.2f um" [um $centre] [um $strip_low] [um $strip_high]]
  puts $channel [format "%-8s %6s %8s %8s %7s" layer nets tracks usable usage]
  set total_nets 0
  set total_usable 0.0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL" || [$layer getRoutingLevel] > 5} {
      continue
    }
    set nets 0
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$guide getLayer] eq $layer && [$box xMin] < $centre && [$box xMax] > $centre
            && [$box yMax] > $strip_low && [$box yMin] < $strip_high} {
          incr nets
          break
        }
      }
    }
    set blocked {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![[$inst getMaster] isBlock] || [$box xMin] > $centre || [$box xMax] < $centre} {
        continue
      }
      foreach obstruction [[$inst getMaster] getObstructions] {
        if {[$obstruction getTechLayer] eq $layer} {
          lappend blocked [list [$box yMin] [$box yMax]]
          break
        }
      }
    }
    set tracks 0
    set grid [$block findTrackGrid $layer]
    foreach y [$grid getGridY] {
      if {$y < $strip_low || $y > $strip_high} {
        continue
      }
      set free 1
      foreach span $blocked {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
          set free 0
        }
      }
      incr tracks $free
    }
    set usable [expr {$tracks * (1.0 - [dict get $adjustments [$layer getName]])}]
    puts $channel [format "%-8s %6d %8d %8.0f %6.1f%%" [$layer getName] $nets $tracks $usable [expr {100.0 * $nets / max($usable, 1)}]]
    incr total_nets $nets
    set total_usable [expr {$total_usable + $usable}]
  }
  puts $channel [format "%-8s %6d %8s %8.0f %6.1f%%" total $total_nets "" $total_usable [expr {100.0 * $total_nets / $total_usable}]]
  close $channel
  puts [exec cat $build/reports/global_route_centre.rpt]
}

report_clock_trees global_route
report_stage global_route global_routing [dict create first_overflow $first_overflow overflow $overflow \
  partition_diodes [llength $guarded] antenna_diodes $diodes antenna_nets $antennas]
write_db $build/8_global_route.odb
write_def $build/8_global_route.def
