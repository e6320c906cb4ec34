# Spare groups and revision cells of a spared base. The global placement
# stage inserts them, global routing keeps other nets off the groups, and the
# detailed route stage joins the groups' tie nets afterwards.

# GROUP CONTENTS
# Masters of one group, west to east, on the group's first row, and on the
# row above it: the group's tie cells, which hold every spare input and give
# a later change its constants, and a reset scan flop.
set spare_kinds {
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  aoi22 sg13g2_a22oi_1
  oai21 sg13g2_o21ai_1
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  buf sg13g2_buf_1
  diode sg13g2_antennanp
}
set spare_upper_kinds {
  tie_high sg13g2_tiehi
  tie_low sg13g2_tielo
  flop sg13g2_sdfrbpq_1
}

# Pitch of the groups around the register file, the AXI4-Lite slave and the
# stream unit (from spare_near west of the westernmost centre to as far east
# of the easternmost) and elsewhere. Groups alternate between two bands of
# rows, at these fractions of the strip's height, so that the pitch is the
# distance between successive groups.
# A level's setup may set its own.
foreach {name value} {spare_near_pitch 100.0 spare_far_pitch 200.0 spare_near 200.0 spare_bands {0.45 0.80}} {
  if {![info exists $name]} {
    set $name $value
  }
}

# A partition's groups stand on a square grid over its whole core instead
# (flow/b5/larch_lane/setup.tcl). Those within spare_near of the writer's
# centre get a second flop on the lane clock.
if {![info exists spare_grid]} {
  set spare_grid ""
}

proc spared {} {
  return [expr {[info exists ::env(SPARES)] && $::env(SPARES) ne ""}]
}

proc spare_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(g\d+)_tie_low$} [$inst getName] -> group]} {
      lappend groups $group
    }
  }
  return [lsort $groups]
}

# Every tie connection of a group: instance, pin and the tie net it takes.
proc spare_ties {group} {
  set block [ord::get_db_block]
  set ties {}
  foreach {kind master} $::spare_kinds {
    set inst [$block findInst spare_${group}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend ties [list $inst [[$iterm getMTerm] getName] spare_${group}_low]
      }
    }
  }
  foreach kind {flop lane_flop} {
    set flop [$block findInst spare_${group}_$kind]
    if {$flop ne "NULL"} {
      lappend ties [list $flop D spare_${group}_low] [list $flop RESET_B spare_${group}_high]
    }
  }
  return $ties
}

# The cells of a group that other nets keep off, as boxes in DBU: the first
# row's spares and the tie cells above them.
proc spare_boxes {group} {
  set block [ord::get_db_block]
  set boxes {}
  foreach names [list [dict keys $::spare_kinds] {tie_high tie_low}] {
    set xs {}
    set ys {}
    foreach kind $names {
      set box [[$block findInst spare_${group}_$kind] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  return $boxes
}

proc spare_width {kinds} {
  set width 0
  foreach {kind master} $kinds {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Mean x of the cells whose names begin with a prefix, in DBU.
proc centre_x {prefix} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Rows of the logic strip below the partitions, by their lower edge.
proc strip_rows {} {
  set block [ord::get_db_block]
  set ceiling ""
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::partitions [[$inst getMaster] getName]] >= 0} {
      set bottom [[$inst getBBox] yMin]
      if {$ceiling eq "" || $bottom < $ceiling} {
        set ceiling $bottom
      }
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$ceiling eq "" || [$box yMax] <= $ceiling} {
      dict lappend rows [$box yMin] $row
    }
  }
  return $rows
}

# A free place for a box of the given width on two rows: both rows must hold
# it whole, away from macros and placement blockages. Returns the row pair
# and the x, snapped to the sites, or an empty list.
proc spare_site {rows lower x width blocked} {
  set ys [lsort -integer [dict keys $rows]]
  set index [lsearch -exact $ys $lower]
  if {$index < 0 || $index + 1 >= [llength $ys]} {
    return {}
  }
  set found {}
  foreach y [lrange $ys $index $index+1] {
    set hit ""
    foreach row [dict get $rows $y] {
      set box [$row getBBox]
      set site [$row getSpacing]
      set snapped [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      if {$snapped >= [$box xMin] && $snapped + $width <= [$box xMax]} {
        set hit [list $row $snapped [list $snapped [$box yMin] [expr {$snapped + $width}] [$box yMax]]]
      }
    }
    if {$hit eq ""} {
      return {}
    }
    foreach area $blocked {
      if {[overlaps [lindex $hit 2] $area]} {
        return {}
      }
    }
    lappend found $hit
  }
  if {[lindex $found 0 1] != [lindex $found 1 1]} {
    return {}
  }
  return $found
}

proc place_fixed {inst x row} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Macros with their halo and placement blockages, as boxes in DBU.
proc spare_blocked {} {
  set block [ord::get_db_block]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [dbu 10.0]
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $blocked
}

# One group at a free site pair: its cells placed and fixed, inputs tied,
# and each flop (kind and clock net) on scan_en and its own clock.
proc spare_group {group lower upper upper_kinds clocks scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign $lower row left
  set low [new_net spare_${group}_low]
  set high [new_net spare_${group}_high]
  foreach {kinds place_row} [list $::spare_kinds $row $upper_kinds [lindex $upper 0]] {
    set at $left
    foreach {kind master} $kinds {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$kind]
      place_fixed $inst $at $place_row
      incr at [[$inst getMaster] getWidth]
    }
  }
  [[$block findInst spare_${group}_tie_low] findITerm L_LO] connect $low
  [[$block findInst spare_${group}_tie_high] findITerm L_HI] connect $high
  foreach tie [spare_ties $group] {
    lassign $tie inst pin name
    [$inst findITerm $pin] connect [$block findNet $name]
  }
  foreach {kind clock} $clocks {
    set flop [$block findInst spare_${group}_$kind]
    set output [new_net spare_${group}_${kind}_q]
    [$flop findITerm Q] connect $output
    [$flop findITerm SCD] connect $output
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm CLK] connect $clock
  }
  foreach {kind master} [concat $::spare_kinds [lrange $::spare_upper_kinds 0 3]] {
    [$block findInst spare_${group}_$kind] setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}

# SPARE GROUPS
# Inserted after global placement: placed and fixed at their sites, inputs
# tied, dont_touch. The flops stay free of dont_touch, which the tree builder
# refuses, and join the chains and the ungated core_clk tree like any flop.
proc spares_insert {} {
  if {$::spare_grid ne ""} {
    spares_insert_grid
    return
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set rows [strip_rows]
  set ys [lsort -integer [dict keys $rows]]
  set bottom [lindex $ys 0]
  set height [expr {[lindex $ys end] - $bottom}]
  set bands {}
  foreach share $::spare_bands {
    set target [expr {$bottom + $share * $height}]
    set nearest [lindex [lsort -command [list apply {{target a b} {expr {abs($a - $target) < abs($b - $target) ? -1 : 1}}} $target] $ys] 0]
    lappend bands $nearest
  }
  set separation [expr {abs([lindex $bands 1] - [lindex $bands 0])}]
  set width [expr {max([spare_width $::spare_kinds], [spare_width $::spare_upper_kinds])}]

  set blocked [spare_blocked]

  set centres [lmap prefix {u_registers. u_axil. u_stream.} {centre_x $prefix}]
  set near_west [expr {[tcl::mathfunc::min {*}$centres] - [dbu $::spare_near]}]
  set near_east [expr {[tcl::mathfunc::max {*}$centres] + [dbu $::spare_near]}]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + [dbu 40.0]}]
  set count 0
  set band 0
  set clock [[$block findBTerm core_clk] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set report [open $::build/reports/spares.rpt w]
  puts $report "# group, x and y of its lower left corner (um)"
  while {$x + $width < [$core xMax] - [dbu 40.0]} {
    set near [expr {$x >= $near_west && $x <= $near_east}]
    set pitch [dbu [expr {$near ? $::spare_near_pitch : $::spare_far_pitch}]]
    set across [expr {round(sqrt(double($pitch) * $pitch - double($separation) * $separation))}]
    set site {}
    if {$count == 0} {
      set site [spare_site $rows [lindex $bands $band] $x $width $blocked]
      set step 0
    } else {
      foreach {choice step} [list [expr {1 - $band}] $across $band $pitch] {
        set site [spare_site $rows [lindex $bands $choice] [expr {$x + $step}] $width $blocked]
        if {[llength $site]} {
          set band $choice
          break
        }
      }
    }
    if {![llength $site]} {
      set x [expr {$x + [dbu 10.0]}]
      continue
    }
    set x [expr {$x + $step}]
    set group [format g%02d $count]
    incr count
    lassign $site lower upper
    lassign $lower row left
    spare_group $group $lower $upper $::spare_upper_kinds [list flop $clock] $scan_enable
    lappend blocked [list $left [[[lindex $lower 0] getBBox] yMin] [expr {$left + $width}] [[[lindex $upper 0] getBBox] yMax]]
    puts $report [format "%s %.2f %.2f" $group [um $left] [um [[$row getBBox] yMin]]]
  }
  close $report
  puts "Spares: $count groups"
  spares_place_revision $rows $blocked
  global_connect
}

# A partition's groups: one at each point of a square grid over the core,
# at the nearest free site pair within a few rows and 60 um.
proc spares_insert_grid {} {
  set block [ord::get_db_block]
  set rows [strip_rows]
  set ys [lsort -integer [dict keys $rows]]
  set blocked [spare_blocked]
  set pitch [dbu $::spare_grid]
  set lane_kinds [concat $::spare_upper_kinds {lane_flop sg13g2_sdfrbpq_1}]
  set writer [spare_centre u_writer.]
  set clock [[$block findBTerm core_clk] getNet]
  set lane_clock [[$block findBTerm lane_clk] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set core [$block getCoreArea]
  set count 0
  set lane_count 0
  set report [open $::build/reports/spares.rpt w]
  puts $report "# group, x and y of its lower left corner (um), flops"
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set near [expr {hypot($x - [lindex $writer 0], $y - [lindex $writer 1]) <= [dbu $::spare_near]}]
      set upper_kinds [expr {$near ? $lane_kinds : $::spare_upper_kinds}]
      set width [expr {max([spare_width $::spare_kinds], [spare_width $upper_kinds])}]
      set nearest [lindex [lsort -command [list apply {{target a b} {expr {abs($a - $target) < abs($b - $target) ? -1 : 1}}} $y] $ys] 0]
      set index [lsearch -exact $ys $nearest]
      set site {}
      foreach rows_off {0 -1 1 -2 2 -3 3} {
        set lower_y [lindex $ys [expr {$index + $rows_off}]]
        if {$lower_y eq ""} {
          continue
        }
        foreach shift {0 -10 10 -20 20 -30 30 -40 40 -50 50 -60 60} {
          set site [spare_site $rows $lower_y [expr {$x - $width / 2 + [dbu $shift]}] $width $blocked]
          if {[llength $site]} {
            break
          }
        }
        if {[llength $site]} {
          break
        }
      }
      if {![llength $site]} {
        continue
      }
      set group [format g%02d $count]
      incr count
      lassign $site lower upper
      lassign $lower row left
      set clocks [list flop $clock]
      if {$near} {
        lappend clocks lane_flop $lane_clock
        incr lane_count
      }
      spare_group $group $lower $upper $upper_kinds $clocks $scan_enable
      lappend blocked [list $left [[[lindex $lower 0] getBBox] yMin] [expr {$left + $width}] [[[lindex $upper 0] getBBox] yMax]]
      puts $report [format "%s %.2f %.2f %s" $group [um $left] [um [[$row getBBox] yMin]] [dict keys $clocks]]
    }
  }
  close $report
  puts "Spares: $count groups, $lane_count of them with a lane clock flop"
  global_connect
}

# Mean place of the cells whose names begin with a prefix, in DBU.
proc spare_centre {prefix} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      lappend xs [lindex [$inst getLocation] 0]
      lappend ys [lindex [$inst getLocation] 1]
    }
  }
  if {![llength $xs]} {
    error "no cells named $prefix*"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

# REVISION CELLS
# The revision module's buffers, each between its own tie-high and tie-low
# cell, go together on one row at the register file's centre, fixed and
# dont_touch with their tie nets, so that each jumper stays a short piece
# between neighbours.
# Synthesis drops the tie cell that a bit leaves unused, so the placement
# stage puts it back under its name (create 1), as a spare for the jumper.
proc revision_cells {{create 0}} {
  set block [ord::get_db_block]
  set order {}
  foreach index {0 1 2 3 4 5 6 7} {
    foreach {part master} {u_tie_high sg13g2_tiehi u_tie_low sg13g2_tielo u_cell sg13g2_buf_1} {
      set name "u_registers.u_revision.g_bit\\\[$index\\\].$part"
      set inst [$block findInst $name]
      if {$inst eq "NULL" && $create && $part ne "u_cell"} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set output [string map {u_tie_high tie_high u_tie_low tie_low} $name]
        [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect [new_net $output]
      }
      if {$inst eq "NULL"} {
        error "no revision cell $name"
      }
      lappend order $inst
    }
  }
  return $order
}

proc spares_place_revision {rows blocked} {
  set block [ord::get_db_block]
  set others {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_registers.* $name] && ![string match u_registers.u_revision.* $name]} {
      lappend others $inst
    }
  }
  set order [revision_cells 1]
  set width 0
  foreach inst $order {
    incr width [[$inst getMaster] getWidth]
  }
  set xs [lmap inst $others {lindex [$inst getLocation] 0}]
  set ys [lmap inst $others {lindex [$inst getLocation] 1}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - $width / 2)}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set ordered [lsort -command [list apply {{y a b} {expr {abs($a - $y) < abs($b - $y) ? -1 : 1}}} $y] [dict keys $rows]]
  foreach lower $ordered {
    foreach shift {0 20 -20 40 -40 60 -60} {
      set site [spare_site $rows $lower [expr {$x + [dbu $shift]}] $width $blocked]
      if {[llength $site]} {
        lassign [lindex $site 0] row left
        foreach inst $order {
          place_fixed $inst $left $row
          $inst setDoNotTouch 1
          incr left [[$inst getMaster] getWidth]
        }
        puts [format "Spares: revision cells at %.2f %.2f" [um [lindex [[lindex $order 0] getLocation] 0]] [um [lindex [[lindex $order 0] getLocation] 1]]]
        return
      }
    }
  }
  error "no row for the revision cells near the register file"
}

# The revision cells' jumpers: each buffer's input and the tie net it
# takes, and the boxes kept free of other nets, the tie cells whole and the
# west half of each buffer, where its input lies.
proc revision_ties {} {
  set ties {}
  set index 0
  foreach {high low cell} [revision_cells] {
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [dict get $::revision_parked $index]]
    }
    lappend ties [list $cell A [$net getName]]
    incr index
  }
  return $ties
}

proc revision_boxes {} {
  set boxes {}
  foreach {high low cell} [revision_cells] {
    set box [$high getBBox]
    set buffer [$cell getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [expr {[$buffer xMin] + [dbu 0.96]}] [$box yMax]]
  }
  return $boxes
}

# KEEP-OUT
# Global and detailed routing run with each group's tie loads taken off and
# its boxes blocked on Metal1 and Metal2, so that no other net crosses a
# group there; the ties are joined after detailed routing. The revision
# cells' jumpers are treated so too.
proc spares_park {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ::revision_parked {}
  set index 0
  set revision_ties [expr {[has_revision] ? [revision_ties] : {}}]
  set revision_boxes [expr {[has_revision] ? [revision_boxes] : {}}]
  foreach tie $revision_ties {
    dict set ::revision_parked $index [lindex $tie 2]
    incr index
  }
  set all_ties [concat $revision_ties {*}[lmap group [spare_groups] {spare_ties $group}]]
  set all_boxes [concat $revision_boxes {*}[lmap group [spare_groups] {spare_boxes $group}]]
  set revision_record [open $::build/reports/revision_ties.txt w]
  foreach tie $revision_ties {
    puts $revision_record [lindex $tie 2]
  }
  close $revision_record
  foreach tie $all_ties {
    lassign $tie inst pin name
    set net [$block findNet $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    [$inst findITerm $pin] disconnect
    $net setDoNotTouch 1
    $inst setDoNotTouch $held
  }
  foreach box $all_boxes {
    foreach layer {Metal1 Metal2} {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
    }
  }
  puts "Spares: [llength [spare_groups]] groups and the revision cells kept out of routing"
}

# In an ECO round of a level whose setup asks for it, the groups are kept
# out of the new wires too: their tie nets lose their wires and loads until
# spares_join routes them again.
proc spares_eco_park {} {
  set block [ord::get_db_block]
  set names {}
  foreach tie [concat [expr {[has_revision] ? [revision_ties] : {}}] {*}[lmap group [spare_groups] {spare_ties $group}]] {
    dict set names [lindex $tie 2] 1
  }
  spares_park
  foreach name [dict keys $names] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc spares_join {} {
  set block [ord::get_db_block]
  set channel [open [file dirname $::env(INPUT_DB)]/reports/revision_ties.txt]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set ::revision_parked {}
  foreach index {0 1 2 3 4 5 6 7} name $names {
    dict set ::revision_parked $index $name
  }
  set boxes [expr {[has_revision] ? [revision_boxes] : {}}]
  foreach group [spare_groups] {
    lappend boxes {*}[spare_boxes $group]
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[lsearch -exact $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != 2 * [llength $boxes]} {
    error "$removed group obstructions found, not [expr {2 * [llength $boxes]}]"
  }
  global_route -start_incremental
  foreach tie [expr {[has_revision] ? [revision_ties] : {}}] {
    lassign $tie inst pin name
    set net [$block findNet $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch 1
    $inst setDoNotTouch $held
  }
  foreach group [spare_groups] {
    foreach tie [spare_ties $group] {
      lassign $tie inst pin name
      set net [$block findNet $name]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      [$inst findITerm $pin] connect $net
      $net setDoNotTouch 1
      $inst setDoNotTouch $held
    }
  }
  global_route -end_incremental
}

# TIES FIRST
# A level whose setup sets spare_ties_first routes the groups' tie nets in
# the detailed route stage before any other net, holds their wires fixed,
# and blocks Metal1 and Metal2 over the groups again for the other nets and
# for every ECO round. Only the blockages leave the final database.

proc spare_tie_nets {} {
  set names {}
  foreach tie [concat [expr {[has_revision] ? [revision_ties] : {}}] {*}[lmap group [spare_groups] {spare_ties $group}]] {
    dict set names [lindex $tie 2] 1
  }
  return [dict keys $names]
}

# Every other net is marked special meanwhile, which the router leaves
# unrouted, as the metal-only ECO's scratch design does.
proc spares_route_ties {} {
  set block [ord::get_db_block]
  set ties {}
  foreach name [spare_tie_nets] {
    dict set ties $name 1
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $ties [$net getName]]} {
      $net setSpecial
      lappend held $net
    }
  }
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $::build/reports/route_ties_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  foreach net $held {
    $net clearSpecial
  }
  foreach name [dict keys $ties] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      error "tie net $name has no wire"
    }
    $net setWireType FIXED
  }
  puts "Spares: [dict size $ties] tie nets routed and fixed, $violations violations"
  return $violations
}

# Rectangles of a net's wire on one layer, vias' pads included, in DBU.
proc wire_rects {net layer} {
  set rects {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      if {[$shape getTechLayer] eq $layer} {
        lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $rects
}

# Metal1 and Metal2 blockages over every group box, less the tie wiring in
# it with the layer's spacing around, so that no other wire fits between.
proc spares_block_ties {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set boxes [expr {[has_revision] ? [revision_boxes] : {}}]
  foreach group [spare_groups] {
    lappend boxes {*}[spare_boxes $group]
  }
  set count 0
  foreach name {Metal1 Metal2} {
    set layer [$tech findLayer $name]
    set wiring {}
    foreach tie [spare_tie_nets] {
      foreach rect [wire_rects [$block findNet $tie] $layer] {
        lassign $rect x0 y0 x1 y1
        set wiring [expr {$wiring eq "" ? [odb::newSetFromRect $x0 $y0 $x1 $y1] : [odb::orSet $wiring [odb::newSetFromRect $x0 $y0 $x1 $y1]]}]
      }
    }
    if {$wiring ne ""} {
      set wiring [odb::bloatSet $wiring [$layer getSpacing]]
    }
    foreach box $boxes {
      set region [odb::newSetFromRect {*}$box]
      if {$wiring ne ""} {
        set region [odb::subtractSet $region $wiring]
      }
      foreach rect [odb::getRectangles $region] {
        odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        incr count
      }
    }
  }
  puts "Spares: [llength $boxes] group boxes blocked on Metal1 and Metal2 around their ties, $count blockages"
}

# The group blockages leave the database, and the tie wires are routed
# wires again, so that a later metal-only change reaches the spare pins.
proc spares_unblock_ties {} {
  set block [ord::get_db_block]
  set boxes [expr {[has_revision] ? [revision_boxes] : {}}]
  foreach group [spare_groups] {
    lappend boxes {*}[spare_boxes $group]
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {[$layer getName] ni {Metal1 Metal2}} {
      continue
    }
    set rect [list [[$obstruction getBBox] xMin] [[$obstruction getBBox] yMin] [[$obstruction getBBox] xMax] [[$obstruction getBBox] yMax]]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lassign $rect a0 b0 a1 b1
      if {$a0 >= $x0 && $b0 >= $y0 && $a1 <= $x1 && $b1 <= $y1} {
        odb::dbObstruction_destroy $obstruction
        incr removed
        break
      }
    }
  }
  if {!$removed} {
    error "no group blockages found"
  }
  foreach name [spare_tie_nets] {
    [$block findNet $name] setWireType ROUTED
  }
  puts "Spares: $removed group blockages removed"
}

proc has_revision {} {
  return [expr {[[ord::get_db_block] findInst "u_registers.u_revision.g_bit\\\[0\\\].u_cell"] ne "NULL"}]
}

proc spares_hold_revision {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_registers.u_revision.* [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      incr held
    }
  }
  puts "Spares: $held revision cells held"
}
