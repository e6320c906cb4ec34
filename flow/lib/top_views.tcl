source $::env(FLOW_DIR)/lib/open.tcl

# TIMING VIEW
# As for the partition: one corner a session, no driving cells, on the top's
# own extraction, with each partition linked through its timing view of the
# same corner.
set ::env(LARCH_TIMING_VIEW) 1
set corner $::env(CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_extracted_parasitics views_$corner

set views $::env(TOP_VIEWS_DIR)
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

if {$corner eq "slow"} {
  # ABSTRACT
  set block [ord::get_db_block]
  set lef $views/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef
  write_verilog $views/$level.v

  # Layers that the top's own wiring or any placed master uses.
  set tech [ord::get_db_tech]
  set used {}
  foreach layer [$tech getLayers] {
    set number [$layer getRoutingLevel]
    if {$number >= [$block getMinRoutingLayer] && $number <= [$block getMaxRoutingLayer]} {
      dict set used [$layer getName] wires
    }
  }
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    foreach box [$master getObstructions] {
      dict set used [[$box getTechLayer] getName] [$master getName]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            dict set used [[$box getTechLayer] getName] [$master getName]
          }
        }
      }
    }
  }

  # A layer whose every shape is a strap of the supply pins gets no
  # obstruction, so that the chip's grid can reach the straps' ends across
  # the margin.
  set supply_boxes {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend supply_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set strap_layers {}
  dict for {layer boxes} $supply_boxes {
    set straps {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    if {![dict exists $used $layer] && [lsort -unique $straps] eq [lsort -unique $boxes]} {
      lappend strap_layers $layer
    }
  }
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "$lef has no obstructions"
  }
  set obstructions [string range $text $start end]
  foreach layer $strap_layers {
    regsub -all "\n\\s*LAYER $layer ;(\n\\s*RECT\[^;\]*;)+" $obstructions "" obstructions
  }
  set text [string range $text 0 [expr {$start - 1}]]$obstructions
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel

  # CHECK OF THE ABSTRACT
  # Read back, it must have every port with the same shapes on the same
  # layers, each signal pin on the die's edge, and an obstruction over the
  # whole die on every layer in use.
  read_lef -library $lef
  set abstract [[ord::get_db] findMaster $level]
  if {$abstract eq "NULL"} {
    error "$lef holds no macro $level"
  }
  set faults {}
  if {[llength [$abstract getMTerms]] != [llength [$block getBTerms]]} {
    lappend faults "[llength [$abstract getMTerms]] pins in the abstract, [llength [$block getBTerms]] in the layout"
  }
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$abstract findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend faults "no pin $name"
      continue
    }
    set placed [lsort [concat {*}[lmap bpin [$bterm getBPins] {
      lmap box [$bpin getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
    }]]]
    set written [lsort [concat {*}[lmap mpin [$mterm getMPins] {
      lmap box [$mpin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
    }]]]
    if {$placed ne $written} {
      lappend faults "pin $name: shapes $written in the abstract, $placed in the layout"
    }
    if {[$bterm getSigType] ni {POWER GROUND}} {
      foreach shape $placed {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 > [$die xMin] && $y0 > [$die yMin] && $x1 < [$die xMax] && $y1 < [$die yMax]} {
          lappend faults "pin $name on $layer is not on the die's edge"
        }
      }
    }
  }
  set die_area [expr {double([$die dx]) * [$die dy]}]
  set obstructed {}
  foreach box [$abstract getObstructions] {
    set layer [[$box getTechLayer] getName]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    dict set obstructed $layer [expr {[dict exists $obstructed $layer] ? [dict get $obstructed $layer] + $area : $area}]
  }
  dict for {layer user} $used {
    if {![dict exists $obstructed $layer] || [dict get $obstructed $layer] < $die_area} {
      lappend faults "$layer, used by $user, is not obstructed over the die"
    }
  }
  foreach layer $strap_layers {
    if {[dict exists $obstructed $layer]} {
      lappend faults "$layer holds only supply straps but is obstructed"
    }
  }
  if {[llength $faults] > 0} {
    error "abstract $lef: [join $faults {; }]"
  }
  puts "abstract $lef: [llength [$abstract getMTerms]] pins as placed, obstructions on\
    [lsort [dict keys $obstructed]], supply straps open on [lsort $strap_layers]"
}
