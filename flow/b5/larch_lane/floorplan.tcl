set site_width 0.48
set row_height 3.78

# MACROS
set buffer [lindex [instances_of RM_IHPSG13_2P_*] 0]
set banks [instances_of RM_IHPSG13_1P_*]
set buffer_width [um [[$buffer getMaster] getWidth]]
set buffer_height [um [[$buffer getMaster] getHeight]]
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]

# CORE
# Frozen at the derivative's RTL freeze: 1,696 sites by 366 rows, as the
# first pass sized it from its synthesized netlist (every flop counted as its
# scan twin, 2% of the cell area for the spare groups, 52% starting
# utilization, height over width 1.70, so that four partitions in a row over
# the top's strip make a die about twice as wide as tall; run 20). A later
# netlist or view then shows as utilization, printed below, and not as a
# moved pin. A margin of one row and seven sites keeps the supply rails off
# the die edge.
set core_sites 1696
set core_rows 366
set spare_share 0.02
set margin_x [expr {7 * $site_width}]
set margin_y $row_height
set cells [cell_area_with_scan]
set area [expr {$cells * (1.0 + $spare_share) + [macro_area]}]
set width [expr {$core_sites * $site_width}]
set height [expr {$core_rows * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]"
source $flow/lib/tracks.tcl
puts [format "Floorplan: core %.2f x %.2f um (%d rows), cells %.0f um2 with scan, spares %.0f um2, macros %.0f um2, starting utilization %.1f%%" \
  $width $height $core_rows $cells [expr {$cells * $spare_share}] [macro_area] [expr {100.0 * $area / ($width * $height)}]]

# MACRO PLACES
# The elastic buffer sits flush in the north-west corner with its pins
# facing south into the writer and reader. The three banks are stacked in the
# south-west, mirrored so that their pins face north into their multipliers;
# the channel between two banks holds the lower bank's read registers.
set bank_channel 40.0
set top [expr {$margin_y + $height}]
place_macro -macro_name [$buffer getName] -location "$margin_x [expr {$top - $buffer_height}]" -orientation R0 -exact
set y $margin_y
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location "$margin_x $y" -orientation MX -exact
  set y [expr {$y + $bank_height + $bank_channel}]
}
foreach inst [concat $buffer $banks] {
  $inst setPlacementStatus LOCKED
}

set macro_halo 10.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# LANE PIN SLOT
# East of the elastic buffer a slot of 15 um, from the north edge down to
# the buffer's south halo, carries only the lane pins' wires down to the
# writer's input registers; the logic east of it keeps its rows.
set lane_slot 15.0
set block [ord::get_db_block]
set buffer_east [um [[$buffer getBBox] xMax]]
set slot_east [expr {$buffer_east + $lane_slot}]
set slot_south [expr {[um [[$buffer getBBox] yMin]] - $macro_halo}]
odb::dbBlockage_create $block [dbu $buffer_east] [dbu $slot_south] [dbu $slot_east] [dbu $top]

# LANE PINS
# They enter from the north in the slot, on both vertical layers.
set lane_pins [ports_with_prefix {lane_rst_n lane_clk lane_k lane_data}]
set first_track [expr {int(ceil(($buffer_east + 1.0) / $site_width))}]
set last_track [expr {int(floor(($slot_east - 1.0) / $site_width))}]
set per_layer [expr {([llength $lane_pins] + 1) / 2}]
set step [expr {max(1, ($last_track - $first_track) / $per_layer)}]
set index 0
foreach name $lane_pins {
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  set x [expr {($first_track + ($index / 2) * $step) * $site_width}]
  place_pin -pin_name $name -layer $layer -location "$x $die_height" -force_to_die_boundary
  incr index
}

# SOUTH PINS
# Every other port faces the top's strip, east of the banks.
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $lane_pins [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    lappend south_pins [$bterm getName]
  }
}
set south_start [expr {$margin_x + $bank_width + $macro_halo}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_start-[expr {$margin_x + $width - 1.0}]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}
