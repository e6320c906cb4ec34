source $::env(FLOW_DIR)/lib/open.tcl
read_sdc $::env(SDC)

# Timing-driven, with the clock tree's latency estimated at the ports. A
# level's setup may ask for a lower target density (place_density).
set density 0.60
if {[info exists place_density]} {
  set density $place_density
}

# STREAM FIFO
# In the 150 MHz grade the stream FIFO's entry cells packed under the channel
# between u_lane0 and u_lane1, and the strip there ran out of horizontal
# tracks. Three sites of padding on each side of every entry cell spread them
# out. The FIFO's control logic gets none, because it times from
# m_axis_tready.
if {$grade == 150 && $level eq "larch_bf"} {
  set_placement_padding -instances [get_cells u_stream.g_entry*] -left 3 -right 3
}

# REVISION CELLS
# The revision module's cells and tie nets are held from the first
# placement on, since the placer's repair takes buffers out.
source $::env(FLOW_DIR)/lib/spares.tcl
if {[spared]} {
  spares_hold_revision
}
# Another placer draw for an overflow study, where PLACE_SEED is set.
set draw {}
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
  set draw [list -random_seed $::env(PLACE_SEED)]
}
# ROUTABILITY
# A top whose setup asks for it is also placed for routability: the placer
# then inflates cells where its own route estimate overflows.
set routability {}
if {[info exists routability_driven] && $routability_driven} {
  set routability -routability_driven
}
global_placement -timing_driven {*}$routability -virtual_cts -density $density {*}$draw

# PORT REGISTERS
# A register that takes a port straight at its D pin, or drives a port
# straight from its Q pin, belongs beside that pin, where the port's budget
# leaves the least time inside. The placer pulls these towards their logic,
# so each goes to its pin here, within the core, and detailed placement
# later gives it a legal site close by.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]
        && (($pin eq "D" && [$bterm getIoType] eq "INPUT") || ($pin eq "Q" && [$bterm getIoType] eq "OUTPUT"))} {
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "Global place: $moved port registers moved to their pins"

# SPARES
if {[spared]} {
  spares_insert
}

# PARTIAL BLOCKAGES
# Only the global placer reads a blockage's density. The detailed placer
# would take it as a full blockage and empty its rows, so it goes once the
# cells and the spare groups have their places.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

report_stage global_place placement
write_db $build/5_global_place.odb
write_def $build/5_global_place.def
write_verilog $build/5_global_place.v
