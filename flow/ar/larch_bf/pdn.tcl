# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Release 1.1's grid, but for the TopMetal1 straps over the strip under
# lanes 0 and 1, where every lane's nets meet the combiner and the packer.
# There only every other VSS and VDD pair stands, so that half the columns
# of via stacks down to the Metal1 rails go. The pairs kept include the one
# in the channel between lanes 0 and 1, which ties the north pair of
# TopMetal2 straps to the grid. East of lane 1 the pairs keep release 1.1's
# places. The TopMetal2 straps, the block's supply pins, are release 1.1's.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

set core [[ord::get_db_block] getCoreArea]
set lanes [instances_of larch_lane]
set pair_pitch 75.6
set pair_offset 13.6
set first_full [expr {int(ceil(([um [[[lindex $lanes 1] getBBox] xMax]] - [um [$core xMin]] - $pair_offset) / $pair_pitch))}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch [expr {2 * $pair_pitch}] \
  -spacing [expr {$pair_pitch / 2 - 2.2}] -offset [expr {$pair_offset + $pair_pitch}] -number_of_straps [expr {2 * ($first_full / 2)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $pair_pitch \
  -offset [expr {$pair_offset + $first_full * $pair_pitch}]

set partition_top [tcl::mathfunc::max {*}[lmap lane $lanes {um [[$lane getBBox] yMax]}]]
set strap_width 10.0
set strap_spacing 6.0
set strap_pitch 75.6
set pair_bottom [expr {([um [$core yMax]] + $partition_top - 2 * $strap_width - $strap_spacing) / 2}]
if {$pair_bottom < $partition_top} {
  error "the core reaches [format %.2f [expr {[um [$core yMax]] - $partition_top}]] um above the partitions, too little for a pair of TopMetal2 straps"
}
set strap_offset [expr {fmod($pair_bottom + $strap_width / 2 - [um [$core yMin]], $strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
define_pdn_grid -name partitions -macro -cells {larch_lane} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAM GRID
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
