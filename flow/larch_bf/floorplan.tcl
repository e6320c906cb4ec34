set site_width 0.48
set row_height 3.78
set block [ord::get_db_block]

# MACROS
# The two SRAMs of one master are the block buffers, the single one the
# exponent history, whatever BEAMS picked.
set lanes [instances_of larch_lane]
set lane_width [um [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [um [[[lindex $lanes 0] getMaster] getHeight]]
set srams [instances_of RM_IHPSG13_*]
foreach sram $srams {
  lappend by_master([[$sram getMaster] getName]) $sram
}
foreach {master insts} [array get by_master] {
  if {[llength $insts] == 2} {
    set block_buffers $insts
  } else {
    set history [lindex $insts 0]
  }
}
set buffer_width [um [[[lindex $block_buffers 0] getMaster] getWidth]]
set history_width [um [[$history getMaster] getWidth]]

# CORE
# The partitions stand in a row along the north with plain channels between
# them, which sets the width. The strip below them holds the top's own cells
# and SRAMs, and its height gives the starting utilization over the core less
# the partitions and channels. The strip is release 1.0's: 54 rows, which
# gave 52% starting utilization there. It no longer follows the netlist, so
# that the outline and pins hold for every grade. A margin of whole sites and
# rows keeps the rails off the die edge.
# The channel is a whole number of sites (83) within 40 um, so that every
# partition's pins stay on the top's vertical tracks.
set channel 39.84
set strip_rows 54
set margin_x [expr {42 * $site_width}]
set margin_y [expr {5 * $row_height}]
set lane_count [llength $lanes]
set width [expr {$lane_count * $lane_width + ($lane_count - 1) * $channel}]
set area [expr {[cell_area_with_scan] + [macro_area] - $lane_count * $lane_width * $lane_height}]
# A level whose setup names a share of the cell area for its spare groups
# counts it in the strip's area. One that names a starting utilization sizes
# its strip from the netlist instead, and one that gives its strip's rows
# (frozen_strip_rows) keeps them whatever the netlist, so that a later
# netlist or view shows as utilization and not as a moved outline.
if {[info exists spare_share]} {
  set area [expr {$area + $spare_share * [cell_area_with_scan]}]
}
if {[info exists strip_utilization]} {
  set strip_rows [expr {int(ceil($area / $width / $strip_utilization / $row_height))}]
}
if {[info exists frozen_strip_rows]} {
  set strip_rows $frozen_strip_rows
}
set strip_height [expr {$strip_rows * $row_height}]
set height [snap_up [expr {$strip_height + $lane_height}] $row_height]

# North of the partitions one row holds the lane ports' buffers. It keeps the
# partitions' halo, rounded up to the horizontal tracks, and the die's margin
# above it. The core goes on to the last whole row a row short of the die's
# edge, so that the top pair of TopMetal2 straps lies over the row's
# TopMetal1 straps.
set macro_halo 10.0
set north_gap [snap_up $macro_halo 0.42]
set north_height [expr {$north_gap + $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + $north_height + 2 * $margin_y}]
set core_top [expr {$margin_y + floor(($die_height - $row_height - $margin_y) / $row_height + 1e-9) * $row_height}]
initialize_floorplan -site CoreSite -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y [expr {$margin_x + $width}] $core_top"
source $flow/lib/tracks.tcl
puts [format "Floorplan: die %.2f x %.2f um, strip %.2f um, north row %.2f um above the partitions, top cells and SRAMs %.0f um2, starting utilization of the strip %.1f%%" \
  $die_width $die_height $strip_height $north_gap $area [expr {100.0 * $area / ($width * $strip_height)}]]

# PARTITION PLACES
# u_lane0 to u_lane3 west to east, in PHY order, on top of the strip.
set x $margin_x
set lane_y [expr {$margin_y + $height - $lane_height}]
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location "$x $lane_y" -orientation R0 -exact
  $lane setPlacementStatus LOCKED
  set x [expr {$x + $lane_width + $channel}]
}

# SRAM PLACES
# The block buffers sit on the south edge either side of the stream pins,
# mirrored so that their pins face north into the packer. The history sits at
# the west end of that row, beside the packer that reads it. At the east end
# it drew the normalizer and the packer's exponent reads across the centre,
# and global routing overflowed six times as much.
set stream_gap 80.0
set centre [expr {$margin_x + $width / 2}]
set sram_gap 40.0
if {![info exists sram_ends]} {
  place_macro -macro_name [[lindex $block_buffers 0] getName] -orientation MX -exact \
    -location "[expr {$centre - $stream_gap / 2 - $buffer_width}] $margin_y"
  place_macro -macro_name [[lindex $block_buffers 1] getName] -orientation MX -exact \
    -location "[expr {$centre + $stream_gap / 2}] $margin_y"
  set history_x [expr {$centre - $stream_gap / 2 - $buffer_width - $sram_gap - $history_width}]
  place_macro -macro_name [$history getName] -orientation MX -exact -location "$history_x $margin_y"
} else {
  # A strip whose setup asks for the SRAMs at its ends leaves its centre,
  # where every lane's nets meet the combiner and the packer, without
  # macros. Block buffer 0 goes flush with the west end, the history flush
  # with the east end and block buffer 1 beside it, so that the packer's
  # reads of buffer 1 stay west of the history.
  place_macro -macro_name [[lindex $block_buffers 0] getName] -orientation MX -exact -location "$margin_x $margin_y"
  set history_x [expr {$margin_x + $width - $history_width}]
  place_macro -macro_name [$history getName] -orientation MX -exact -location "$history_x $margin_y"
  place_macro -macro_name [[lindex $block_buffers 1] getName] -orientation MX -exact \
    -location "[expr {$history_x - $sram_gap - $buffer_width}] $margin_y"
}
foreach sram $srams {
  $sram setPlacementStatus LOCKED
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNELS
# Soft blockages keep the placer's logic out of the channels between
# partitions; repair may still put buffers there.
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  set box [odb::dbBlockage_create $block [[$west getBBox] xMax] [[$west getBBox] yMin] \
    [[$east getBBox] xMin] [[$east getBBox] yMax]]
  $box setSoft
}

# The channel between block buffer 1 and the history gets no logic either:
# cells there overflowed its mouth.
if {[info exists sram_ends]} {
  set west [[lindex $block_buffers 1] getBBox]
  set east [$history getBBox]
  odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [expr {max([$west yMax], [$east yMax])}]
}

# ROWS ABOVE BLOCK BUFFER 1
# A level whose setup names a density for them gets a partial placement
# blockage over the strip above block buffer 1, from its halo to the
# partitions. The nets to lanes 2 and 3 and to the buffer's pins cross there,
# and fewer cells leave them more tracks. Spare groups keep off it too.
if {[info exists buffer_rows_density]} {
  set box [[lindex $block_buffers 1] getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}] \
    [expr {[$box xMax] + [dbu $macro_halo]}] [dbu $lane_y]]
  $blockage setMaxDensity $buffer_rows_density
}

# LANE PINS
# Each lane port enters from the north edge straight above the partition pin
# that it feeds, on that pin's layer.
# The 150 MHz grade and the spared base place every pin where release 1.1
# has it.
set lane_ports [ports_with_prefix {lane}]
set pins_as_released [expr {[info exists ::env(PINS_DEF)] && $::env(PINS_DEF) ne ""}]
if {$pins_as_released} {
  place_pins_as $::env(PINS_DEF)
} else {
  foreach name $lane_ports {
    set placed 0
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[lsearch -exact $lanes [$iterm getInst]] < 0} {
        continue
      }
      set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
      set x [um [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
      place_pin -pin_name $name -layer $layer -location "$x $die_height" -force_to_die_boundary
      set placed 1
    }
    if {!$placed} {
      error "lane port $name reaches no partition pin"
    }
  }
}

# NORTH ROW
# The rows that the core gives above the partitions go. In their place a piece
# of row over each partition's pin slot takes the buffers of that partition's
# lane ports, each beside its pin: it is long enough for one of the smallest
# buffers a port at half density, and stays within the core. A soft blockage
# keeps the placer's logic out of the strip above the partitions.
set partition_top [expr {$lane_y + $lane_height}]
foreach row [$block getRows] {
  if {[um [[$row getBBox] yMin]] >= $partition_top - 0.001} {
    odb::dbRow_destroy $row
  }
}
set site [[lindex [$block getRows] 0] getSite]
if {![info exists port_buffer_cell]} {
  set port_buffer_cell sg13g2_buf_1
}
set port_buffer_width [um [[[ord::get_db] findMaster $port_buffer_cell] getWidth]]
set north_y [expr {$partition_top + $north_gap}]
set slot_pins {}
foreach lane $lanes {
  set xs {}
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $lane_ports [$bterm getName]] >= 0} {
        lappend xs [um [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]]
      }
    }
  }
  set length [snap_up [expr {2.0 * [llength $xs] * $port_buffer_width}] $site_width]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set west [expr {min(max($middle - $length / 2, $margin_x), $margin_x + $width - $length)}]
  set west [expr {$margin_x + round(($west - $margin_x) / $site_width) * $site_width}]
  odb::dbRow_create $block north_[$lane getName] $site [dbu $west] [dbu $north_y] \
    R0 HORIZONTAL [expr {round($length / $site_width)}] [dbu $site_width]
  dict set slot_pins [$lane getName] $xs
  puts [format "North row: %s, %d ports at x %.2f-%.2f um, row x %.2f-%.2f um" [$lane getName] [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $west [expr {$west + $length}]]
}
set core_box [$block getCoreArea]
set box [odb::dbBlockage_create $block [$core_box xMin] [dbu $partition_top] [$core_box xMax] [$core_box yMax]]
$box setSoft

# The lane pins stand 0.48 um apart, too close for a via on each. Blockages
# on the horizontal layers along them make the router leave every pin
# straight south on its own layer, as the partitions' own blockages do at
# their pins.
foreach lane $lanes {
  set xs [dict get $slot_pins [$lane getName]]
  foreach layer {Metal1 Metal3 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [dbu [expr {[tcl::mathfunc::min {*}$xs] - 1.0}]] [dbu [expr {$die_height - 2.0}]] \
      [dbu [expr {[tcl::mathfunc::max {*}$xs] + 1.0}]] [dbu $die_height]
  }
}

# The pins of the 150 MHz grade and the spared base are placed.
if {$pins_as_released} {
  return
}

# CLOCK AND RESET PINS
# The core clock and reset enter on the west edge at the southwest corner.
place_pin -pin_name core_clk -layer Metal3 -location "0 [expr {$margin_y + 10.08}]" -force_to_die_boundary
place_pin -pin_name core_rst_n -layer Metal3 -location "0 [expr {$margin_y + 12.6}]" -force_to_die_boundary

# SOUTH PINS
# Configuration west of the history, stream and slot between the block
# buffers, test ports east of them.
set west_end [expr {$history_x - $macro_halo}]
set config_region bottom:$margin_x-$west_end
if {[info exists sram_ends]} {
  set config_region bottom:[expr {[um [[[lindex $block_buffers 0] getBBox] xMax]] + $macro_halo}]-[expr {$centre - $stream_gap}]
}
set_io_pin_constraint -pin_names [ports_with_prefix {s_axil cfg_phase}] -region $config_region
set_io_pin_constraint -pin_names [ports_with_prefix {m_axis slot}] \
  -region bottom:[expr {$centre - $stream_gap / 2}]-[expr {$centre + $stream_gap / 2}]
set test_region bottom:[expr {[um [[[lindex $block_buffers 1] getBBox] xMax]] + $macro_halo}]-[expr {$margin_x + $width}]
if {[info exists sram_ends]} {
  set test_region bottom:[expr {$centre + $stream_gap}]-[expr {[um [[[lindex $block_buffers 1] getBBox] xMin]] - $macro_halo}]
}
set_io_pin_constraint -pin_names [ports_with_prefix {scan test_mode}] -region $test_region
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}
