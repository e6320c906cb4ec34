set block [ord::get_db_block]
set db [ord::get_db]

# CORE CLOCK TRUNK
# Our own spine of strong buffers runs from the core_clk pin at the
# south-west corner to the centre of the strip and splits there, west and
# east, with a node under each partition's clock pin and one between the two
# partitions of each pair. A tap buffer under each partition drives its pin.
set trunk_cell [$db findMaster sg13g2_buf_16]
set tap_cell [$db findMaster sg13g2_buf_8]

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc centre_x {iterm} {
  set box [$iterm getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of larch_lane]]
set lane_y [um [[[lindex $lanes 0] getBBox] yMin]]
set spine_y [snap_up [expr {$lane_y - 36.0}] 3.78]
set core [$block getCoreArea]
set centre [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[$block findBTerm core_clk] getBBox]

# Sinks of the port: the partitions' clock pins and the top's own.
set lane_pins {}
set top_sinks {}
foreach iterm [$port_net getITerms] {
  if {[lsearch -exact $lanes [$iterm getInst]] >= 0} {
    lappend lane_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend top_sinks $iterm
  }
}
foreach iterm [concat $lane_pins $top_sinks] {
  $iterm disconnect
}

# FEED
# From the pin to the centre, a buffer about every 500 um.
set feed [clock_buffer clock_trunk_root $trunk_cell [expr {[um [$port_box xMax]] + 20.0}] [um [$port_box yMin]] $port_net]
set steps [expr {int(ceil(($centre - 20.0) / 500.0))}]
for {set step 1} {$step < $steps} {incr step} {
  set feed [clock_buffer clock_trunk_feed_$step $trunk_cell [expr {$centre * $step / $steps}] $spine_y $feed]
}
set centre_net [clock_buffer clock_trunk_centre $trunk_cell $centre $spine_y $feed]

# SPINE
# Nodes under the partition pins, and one midway within each pair, from the
# centre outwards.
set pin_x [lmap iterm $lane_pins {centre_x $iterm}]
set west_x [lreverse [lsort -real [lmap x $pin_x {expr {$x < $centre ? $x : [continue]}}]]]
set east_x [lsort -real [lmap x $pin_x {expr {$x >= $centre ? $x : [continue]}}]]
set nodes {}
foreach {side places} [list west $west_x east $east_x] {
  set stops [list [lindex $places 0]]
  foreach near [lrange $places 0 end-1] far [lrange $places 1 end] {
    lappend stops [expr {($near + $far) / 2}] $far
  }
  set input $centre_net
  set index 0
  foreach x $stops {
    set name ${side}_[incr index]
    set input [clock_buffer clock_trunk_$name $trunk_cell $x $spine_y $input]
    lappend nodes [list $x $input $name]
  }
}
lappend nodes [list $centre $centre_net centre]

# TAPS
# Each partition pin gets its own buffer, fed by the spine node below it.
foreach iterm $lane_pins {
  set x [centre_x $iterm]
  foreach node $nodes {
    if {abs([lindex $node 0] - $x) < 1.0} {
      set node_net [lindex $node 1]
    }
  }
  set name clock_tap_[[$iterm getInst] getName]
  set tap [clock_buffer $name $tap_cell $x [expr {$lane_y - 15.0}] $node_net]
  $iterm connect $tap
}

# LEAVES
# All of the top's own sinks hang on one leaf buffer fed by the centre node,
# placed at their middle. The tree builder makes the tree below it, gated
# branches and the configuration divider's branch included, and balances it
# as one tree; the trunk and taps stay as they are.
set xs [lmap iterm $top_sinks {centre_x $iterm}]
set ys [lmap iterm $top_sinks {um [[$iterm getBBox] yMin]}]
set leaf [clock_buffer clock_leaf $trunk_cell [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $centre_net]
foreach iterm $top_sinks {
  $iterm connect $leaf
}
detailed_placement

proc hold_trunk {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_t* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      set_dont_touch [$inst getName]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_t* [$net getName]]} {
      set_dont_touch [$net getName]
    }
  }
}
hold_trunk

# Trunk wires at double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# The lane clocks run straight from their pins to the partitions.
set_cts_config -skip_nets [lmap bterm [$block getBTerms] {expr {[string match lane_clk* [$bterm getName]] ? [$bterm getName] : [continue]}}]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.25 -max_sink_slew 0.22

# BALANCE
# A partition's registers follow its clock pin by the clock tree path of its
# timing view. A tap whose partition's registers come more than 50 ps ahead
# of the mean arrival of the top's own registers, at the slow corner, gets a
# buffer ahead of it, one at a time.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::clock_tree_built 1
set registers [dict get [::clock_arrival::sinks core_clk] slow]
set top_mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
set path [view_clock_path [[[lindex $lanes 0] getMaster] getName] core_clk slow]
for {set round 1} {$round <= 12} {incr round} {
  set added 0
  foreach iterm $lane_pins {
    set name [[$iterm getInst] getName]
    set pin [get_pins $name/core_clk]
    set inside [view_latency $path [get_property $pin slew_max]]
    set arrival [expr {[pin_arrival $name/core_clk core_clk slow] + $inside}]
    if {$round == 1 || $top_mean - $arrival > 0.05} {
      puts [format "Balance: round %d, %s registers at %.3f ns, the top's at %.3f ns" $round $name $arrival $top_mean]
    }
    if {$top_mean - $arrival > 0.05} {
      set tap [$block findInst clock_tap_$name]
      set input [[$tap findITerm A] getNet]
      unset_dont_touch [$tap getName]
      unset_dont_touch [$input getName]
      lassign [$tap getLocation] x y
      set delayed [clock_buffer clock_tap_${name}_delay_$round [$db findMaster sg13g2_buf_2] [um $x] [expr {[um $y] - 5.0}] $input]
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $delayed
      incr added
    }
  }
  if {!$added} {
    break
  }
  detailed_placement
  hold_trunk
  estimate_parasitics -placement
}
