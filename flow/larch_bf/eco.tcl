# ECO STAGE
# On the routed top, without ECO_PATCH: the timing ECO, as at the partition.
# With ECO_PATCH, the stage starts from the released final database and
# first makes a functional change without a new layout. The patch (from
# flow/lib/eco_cones.py) holds the changed registers' fan-in cones from the
# changed RTL's synthesis. They are copied in, the gates that drove the old
# inputs are swept, and the new cells are placed with every standing cell
# locked. Only the nets whose pins changed are routed again.
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set changes [dict create]

# A patch reference as a net of the database: "new NAME" is a net of the
# patch, "pin INSTANCE PIN" the net on a standing cell's output, "port NAME"
# an input port's net, behind its input buffer where it has one.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the database"
  }
  return $inst
}

proc patch_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$::block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return $net
    }
  }
  error "ECO: cannot connect to $reference"
}

# The net at the root of a net's buffer tree.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Instances sorted by distance from a point.
proc by_distance {insts x y} {
  set entries {}
  foreach inst $insts {
    lassign [center $inst] ix iy
    lappend entries [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {[info exists ::env(ECO_PATCH)]} {
  source $::env(ECO_PATCH)
  set ::eco_prefix [string range [lindex [lindex $eco_cells 0] 0] 0 [string first _ [lindex [lindex $eco_cells 0] 0]]]
  set snapshot [eco_snapshot]
  set released [dict keys [lindex $snapshot 0]]
  remove_fillers
  global_route -start_incremental

  # NEW LOGIC
  set added {}
  foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $pins {
      [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend added $inst
  }

  # CHANGED INPUTS
  set old_nets {}
  foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin reference
    if {$kind ne "pin"} {
      error "ECO: only register and macro inputs can change, not $kind $name"
    }
    set iterm [[find_inst $name] findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [patch_net $reference]
  }

  # NEW REGISTERS
  # Each takes its scan twin. Its clock and reset come from the nearest
  # leaves of the trees that its standing siblings hang on, and it joins the
  # scan chain just ahead of the nearest flop of that clock tree, each net
  # with room under the fanout limit of 8. Liberty's fanout limit binds the
  # clock tree too.
  set anchor_x 0
  set anchor_y 0
  foreach endpoint $eco_endpoints {
    lassign [center [find_inst [lindex $endpoint 1]]] x y
    incr anchor_x $x
    incr anchor_y $y
  }
  set anchor_x [expr {$anchor_x / [llength $eco_endpoints]}]
  set anchor_y [expr {$anchor_y / [llength $eco_endpoints]}]
  set stitched {}
  foreach register $eco_registers {
    lassign $register name master pins siblings
    set sibling [find_inst [lindex $siblings 0]]
    set clock_root [tree_root [[$sibling findITerm CLK] getNet]]
    set reset_root [tree_root [[$sibling findITerm RESET_B] getNet]]
    set clock_net ""
    set reset_net ""
    set neighbour ""
    foreach inst [by_distance [instances_of sg13g2_sdf*] $anchor_x $anchor_y] {
      set leaf [[$inst findITerm CLK] getNet]
      if {[tree_root $leaf] ne $clock_root} {
        continue
      }
      if {$clock_net eq "" && [llength [$leaf getITerms]] <= 8} {
        set clock_net $leaf
      }
      if {$neighbour eq "" && [llength [[[$inst findITerm SCE] getNet] getITerms]] <= 8} {
        set neighbour $inst
      }
      set net [[$inst findITerm RESET_B] getNet]
      if {$reset_net eq "" && [llength [$net getITerms]] <= 8 && [tree_root $net] eq $reset_root} {
        set reset_net $net
      }
    }
    # A tree whose leaves are all full gets one more leaf buffer, a copy of
    # the nearest leaf's, beside it on the same parent net.
    if {$clock_net eq ""} {
      foreach inst [by_distance [instances_of sg13g2_sdf*] $anchor_x $anchor_y] {
        set leaf [[$inst findITerm CLK] getNet]
        if {[tree_root $leaf] ne $clock_root} {
          continue
        }
        set leaf_buffer [[$leaf getFirstOutput] getInst]
        set parent [[$leaf_buffer findITerm A] getNet]
        if {[llength [$parent getITerms]] <= 8} {
          set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${::eco_prefix}clock_leaf]
          set clock_net [odb::dbNet_create $block ${::eco_prefix}clock_leaf_clk]
          $clock_net setSigType CLOCK
          [$buffer findITerm A] connect $parent
          [$buffer findITerm X] connect $clock_net
          lappend added $buffer
          break
        }
      }
    }
    if {$clock_net eq "" || $neighbour eq "" || $reset_net eq ""} {
      error "ECO: no clock leaf ($clock_net), scan neighbour ($neighbour) or reset net ($reset_net) with room for $name"
    }

    set flop [odb::dbInst_create $block [$db findMaster [scan_master_name $master]] $name]
    foreach {pin reference} $pins {
      [$flop findITerm $pin] connect [patch_net $reference]
    }
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect $reset_net
    [$flop findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
    [$flop findITerm SCD] connect [[$neighbour findITerm SCD] getNet]
    set next_in [$neighbour findITerm SCD]
    $next_in disconnect
    $next_in connect [[$flop findITerm Q] getNet]
    lappend stitched [$flop getName] [string map {\\[ [ \\] ]} [$neighbour getName]]
    lappend added $flop
    puts "ECO: $name on clock leaf [$clock_net getName] and reset net [$reset_net getName], ahead of [$neighbour getName] in its chain"
  }

  # DEAD LOGIC
  # Gates left driving nothing are removed, back through their inputs.
  set removed {}
  set nets $old_nets
  while {[llength $nets]} {
    set net [$block findNet [lindex $nets 0]]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [$driver isBlock]
        || [regexp {^sg13g2_(s?df|slgcp|lgcp|dl|antenna|tie)} [[$driver getMaster] getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }

  # PLACEMENT
  # Each new cell starts at the centre of the standing cells that it
  # connects to, or else of the changed registers, and detailed placement
  # finds it the nearest free sites.
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM} && ![$neighbour isBlock]} {
          lassign [center $neighbour] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    } else {
      $inst setLocation $anchor_x $anchor_y
    }
    $inst setPlacementStatus PLACED
  }
  global_connect

  eco_place [lindex $snapshot 0]

  # ROUTING
  set unrouted [eco_unroute $snapshot]
  set new_nets 0
  foreach net [$block getNets] {
    if {![dict exists [lindex $snapshot 1] [$net getName]] && [$net getWire] eq "NULL" && ![$net isSpecial]
        && [llength [$net getITerms]] > 1} {
      incr new_nets
    }
  }
  eco_route

  # SCAN CHAIN REPORT
  # The released chains, with each new register ahead of its neighbour.
  set channel [open [file dirname $::env(INPUT_DB)]/reports/scan_chains.rpt]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  file mkdir $build/reports
  set channel [open $build/reports/scan_chains.rpt w]
  foreach line $lines {
    if {[string match "#*" $line]} {
      puts $channel $line
      continue
    }
    set fields [split $line " "]
    set flops [lrange $fields 5 end]
    foreach {flop neighbour} $stitched {
      set position [lsearch -exact $flops $neighbour]
      if {$position >= 0} {
        set flops [linsert $flops $position $flop]
      }
    }
    puts $channel [join [concat [lrange $fields 0 3] [llength $flops] $flops] " "]
  }
  close $channel

  set channel [open $build/reports/eco_cells.txt w]
  puts $channel "# added"
  puts $channel [join [lmap inst $added {$inst getName}] \n]
  puts $channel "# removed"
  puts $channel [join $removed \n]
  close $channel
  set changes [dict create cells_added [llength $added] cells_removed [llength $removed] \
    nets_unrouted [llength $unrouted] nets_new $new_nets]
  puts "ECO: [llength $added] cells added, [llength $removed] removed, [llength $unrouted] routed nets unrouted, $new_nets new nets"
}

set figures [eco_timing 0.02 3]

report_clock_trees eco
report_stage eco extracted [dict merge $changes $figures]
report_summary
