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
# The two-port SRAM sets the width, with a slot east of it for the lane pins.
# The height is release 1.0's: 327 rows, which gave 52% starting utilization
# there with every flop counted as its scan twin. It no longer follows the
# netlist, so that the top's outline and pins hold for every grade. A margin
# of one row and seven sites keeps the supply rails off the die edge, so that
# only the TopMetal1 straps become pins.
set lane_slot 15.0
set core_rows 327
set margin_x [expr {7 * $site_width}]
set margin_y $row_height
set width [snap_up [expr {$buffer_width + $lane_slot}] $site_width]
set height [expr {$core_rows * $row_height}]
set area [expr {[cell_area_with_scan] + [macro_area]}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]"
source $flow/lib/tracks.tcl
puts [format "Floorplan: core %.2f x %.2f um, cells and macros %.0f um2, starting utilization %.1f%%" \
  $width $height $area [expr {100.0 * $area / ($width * $height)}]]

# MACRO PLACES
# The elastic buffer sits flush in the north-west corner of the core with its
# pins facing south into the writer and reader. The banks are stacked in the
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

# Rows stop short of each macro, which keeps its pin edge free for routing.
set macro_halo 10.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The slot beside the elastic buffer carries only the lane pins' wires, so the
# row pieces left there go too.
set buffer_east [[$buffer getBBox] xMax]
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] xMin] >= $buffer_east} {
    odb::dbRow_destroy $row
  }
}

# PINS
# The 150 MHz grade keeps release 1.1's pins.
if {$grade == 150} {
  place_pins_as $::env(PINS_DEF)
  return
}

# LANE PINS
# They enter from the north in the slot east of the elastic buffer, on both
# vertical layers, and run down to the writer's input registers.
set lane_pins [ports_with_prefix {lane_rst_n lane_clk lane_k lane_data}]
set first_track [expr {int(ceil(($margin_x + $buffer_width + 1.0) / $site_width))}]
set last_track [expr {int(floor(($margin_x + $width - 1.0) / $site_width))}]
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
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[lsearch -exact $lane_pins [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    lappend south_pins [$bterm getName]
  }
}
set south_start [expr {$margin_x + $bank_width + $macro_halo}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_start-[expr {$margin_x + $width - 1.0}]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}
