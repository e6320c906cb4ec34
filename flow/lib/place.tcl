source $::env(FLOW_DIR)/lib/open.tcl
read_sdc $::env(SDC)

# PORT BUFFERS AND DESIGN RULES
# Every port gets a buffer of its own, and slew, capacitance and fanout are
# repaired; scan_en and the resets get their buffer trees here.
estimate_parasitics -placement
buffer_ports

# LANE PORT BUFFER SIZE
# A top whose setup names a port buffer cell gives it to the buffer of every
# lane data and K input and holds it there, so that the edge at each partition pin is
# set by rule and not by the placer's draw: the partition's timing view
# departs from its netlist as that edge slows.
if {[info exists port_buffer_cell]} {
  set master [[ord::get_db] findMaster $port_buffer_cell]
  set sized 0
  foreach name [ports_with_prefix {lane}] {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^lane\d+_(data|k)} $name]} {
      continue
    }
    set iterms [[$bterm getNet] getITerms]
    set buffer [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      error "lane port $name has no buffer of its own"
    }
    $buffer swapMaster $master
    $buffer setDoNotTouch 1
    incr sized
  }
  puts "Place: $sized lane port buffers are $port_buffer_cell"
}

# OUTPUT PORT BUFFER SIZE
# A partition whose setup names an output buffer cell gives it to the buffer
# of every output port and holds it there. Its timing view lumps the wire
# behind each pin with the top's net, and the error that this leaves at the
# top grows with the resistance of the cell that drives the pin.
if {[info exists output_buffer_cell]} {
  set master [[ord::get_db] findMaster $output_buffer_cell]
  set sized 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set drivers [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $drivers] != 1} {
      error "output port [$bterm getName] has no single driver"
    }
    set buffer [lindex $drivers 0]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    $buffer swapMaster $master
    $buffer setDoNotTouch 1
    incr sized
  }
  puts "Place: $sized output port buffers are $output_buffer_cell"
}

# PARTITION PORT BUFFERS
# An input port whose buffer drives only partition pins close by, within
# 50 um, has that buffer in the row nearest its pin: in the top, the lane
# ports in the row north of each partition's pin slot. The buffers of one row
# stand side by side around their pins, in the pins' order, so that no two of
# their wires cross; the legalizer alone spread them over 120 um of row.
set block [ord::get_db_block]
set beside {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set output [$buffer findITerm X]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || $output eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
  set near [lmap load $loads {expr {[lsearch -exact $partitions [[[$load getInst] getMaster] getName]] >= 0
    && [um [expr {abs([[$load getBBox] xMin] - $x) + abs([[$load getBBox] yMin] - $y)}]] <= 50.0}}]
  if {[llength $loads] == 0 || 0 in $near} {
    continue
  }
  set nearest ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] <= $x && $x <= [$row_box xMax]
        && ($nearest eq "" || abs([$row_box yMin] - $y) < abs([[$nearest getBBox] yMin] - $y))} {
      set nearest $row
    }
  }
  if {$nearest eq ""} {
    error "no row under the port [$bterm getName]"
  }
  dict lappend beside $nearest [list $x $buffer]
}
dict for {row entries} $beside {
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set entries [lsort -integer -index 0 $entries]
  set total 0
  set sum 0
  foreach entry $entries {
    lassign $entry x buffer
    incr total [[$buffer getMaster] getWidth]
    incr sum $x
  }
  set start [expr {$sum / [llength $entries] - $total / 2}]
  set start [expr {min(max($start, [$row_box xMin]), [$row_box xMax] - $total)}]
  set x [expr {[$row_box xMin] + (($start - [$row_box xMin]) / $site_width) * $site_width}]
  foreach entry $entries {
    set buffer [lindex $entry 1]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [$row_box yMin]
    $buffer setPlacementStatus PLACED
    incr x [[$buffer getMaster] getWidth]
  }
  puts "Place: [llength $entries] port buffers side by side in row [$row getName]"
}

# PARTITION OUTPUT BUFFERS
# A top whose setup names a partition output buffer cell gives every loaded
# output pin of its partitions a buffer of that cell beside the pin. The
# partition's timing view meets the wire behind an output pin as one lumped
# load, and in the 5-beam top it timed lane 3's weight read outputs, whose
# nets ran up to 1.6 mm unbuffered, about 40 ps early (run 24). A lone
# buffer that repair already hung on a pin is taken over, and an output
# that nothing loads gets none. Each pin's net is held with its buffer, or
# setup repair may hang loads straight on the pin again.
if {[info exists partition_output_buffer_cell]} {
  set master [[ord::get_db] findMaster $partition_output_buffer_cell]
  if {$master eq "NULL"} {
    error "no cell $partition_output_buffer_cell"
  }
  set outputs {}
  set taken 0
  set unloaded 0
  foreach partition $partitions {
    foreach inst [instances_of $partition] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          error "partition output $pin has no net"
        }
        if {[llength [$net getBTerms]]} {
          error "partition output $pin reaches a port without the port's buffer"
        }
        set loads [lsearch -all -inline -not [$net getITerms] $iterm]
        if {[llength $loads] == 0} {
          incr unloaded
          continue
        }
        set lone [[lindex $loads 0] getInst]
        set lone_output [$lone findITerm X]
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$lone getMaster] getName]] && ![$lone isDoNotTouch]
            && [$lone getPlacementStatus] eq "PLACED" && $lone_output ne "NULL" && [$lone_output getNet] ne "NULL"
            && [llength [[$lone_output getNet] getBTerms]] == 0} {
          $lone swapMaster $master
          set buffer $lone
          incr taken
        } else {
          set name [string trim [regsub -all {\W+} $pin _] _]
          set buffer [odb::dbInst_create $block $master partition_output_$name]
          set pin_net [odb::dbNet_create $block partition_pin_$name]
          set held [$net isDoNotTouch]
          $net setDoNotTouch 0
          $iterm disconnect
          $iterm connect $pin_net
          [$buffer findITerm A] connect $pin_net
          [$buffer findITerm X] connect $net
          $net setDoNotTouch $held
          set net $pin_net
        }
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
        set box [$iterm getBBox]
        lappend outputs [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $buffer $pin]
      }
    }
  }
  if {[llength $outputs] == 0} {
    error "no partition outputs to buffer"
  }
  global_connect

  # ROWS WITHIN REACH
  set reach [dbu 50.0]
  set width [$master getWidth]
  set ys [lmap output $outputs {lindex $output 1}]
  set low [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
  set high [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && ([$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100)} {
      lappend obstacles [$blockage getBBox]
    }
  }
  set free {}
  set blocked {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] < $low || [$row_box yMin] > $high} {
      continue
    }
    set spans {}
    foreach box $obstacles {
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
          && [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    dict set free $row [$row_box xMin]
    dict set blocked $row [lsort -integer -index 0 $spans]
  }

  # BUFFER PLACES
  # West to east, each buffer takes the free sites nearest its pin in any row
  # within reach, east of the buffers already in that row, so that every row
  # holds its buffers side by side in pin order. The buffers are FIRM, so
  # that legalization moves the logic around them and not them.
  set farthest 0
  foreach output [lsort -integer -index 0 $outputs] {
    lassign $output pin_x pin_y buffer pin
    set best ""
    dict for {row start} $free {
      set row_box [$row getBBox]
      set site [$row getSpacing]
      set dy [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
      if {$dy > $reach} {
        continue
      }
      set x [expr {max($pin_x - $width / 2, $start)}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
      foreach span [dict get $blocked $row] {
        lassign $span west east
        if {$x < $east && $x + $width > $west} {
          set x [expr {[$row_box xMin] + (($east - [$row_box xMin] + $site - 1) / $site) * $site}]
        }
      }
      if {$x + $width > [$row_box xMax]} {
        continue
      }
      set distance [expr {abs($x + $width / 2 - $pin_x) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $x]
      }
    }
    if {$best eq "" || [lindex $best 0] > $reach} {
      error "no free sites for the buffer of partition output $pin within 50 um of the pin"
    }
    lassign $best distance row x
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    dict set free $row [expr {$x + $width}]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "Place: %d partition output buffers are %s, %d of them taken over, at most %.1f um from their pins, and %d outputs drive nothing" \
    [llength $outputs] $partition_output_buffer_cell $taken [um $farthest] $unloaded]
}

# PORT NETS HELD
# In the 150 MHz grade's top, setup repair hung the reset synchronizer's
# first stage straight on core_rst_n, beside the port's buffer, to meet the
# reset's max delay. Each port net that meets only its buffer is held
# from here on.
if {$grade == 150 && $level eq "larch_bf"} {
  set held 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET} || [llength [$net getITerms]] != 1} {
      continue
    }
    if {[string match sg13g2_buf_* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "Place: $held port nets held"
}

repair_design

# SETUP REPAIR
# Clocks are still ideal, so this repairs logic and wires only.
repair_timing -setup -skip_pin_swap

detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/place_grid_$net.rpt
}

report_stage place placement
write_db $build/6_place.odb
write_def $build/placed.def
write_verilog $build/6_place.v
