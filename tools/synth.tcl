set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner  slow_1p08V_125C

set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib

set rtl_text ""
foreach file $::env(RTL_FILES) {
  set channel [open $file]
  append rtl_text [read $channel]
  close $channel
}
set srams [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $rtl_text]]
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib
}

# Hardened partitions come in as their placed timing views, built at the
# same BEAMS; the RTL's declaration of each only names its ports.
foreach view $::env(PARTITION_LIBS) {
  read_liberty $view
}
set boxes {}
foreach partition $::env(PARTITIONS) {
  lappend boxes -blackbox $partition
}

# The flow platform's technology LEF, which layout and sign-off read too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# CELLS
# Scan flops, latches and delay cells are left to layout: flops are swapped
# for their scan twins after the floorplan, and hold repair takes the delay
# cells. The library itself bars the clock gate, which may still be named.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dfrbp_2
  sg13g2_dl*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_ebufn*
  sg13g2_einvn*
  sg13g2_antennanp
  sg13g2_decap*
  sg13g2_fill*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so that the
# equivalence check and the register-level sign-off pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# DESIGN
read_rtl -top $level {*}$boxes $::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# REVISION CELLS
# A spared base's revision module keeps its tie and buffer cells as
# instantiated, so that a later revision moves only jumpers.
set revision [get_cells -quiet -hierarchical u_revision]
if {[llength $revision]} {
  set_dont_touch $revision
}

# SPEED GRADE
# The port budgets count from the registers' mean clock arrival, which the
# estimate only matches with no tree depth added at the ports. The 150 MHz
# grade builds so, at high effort; the 133 MHz grade stays as released.
set grade_options {}
if {[info exists ::env(GRADE)] && $::env(GRADE) == 150} {
  set_layout_estimate -figures {latency 0}
  lappend grade_options -effort high
}
# MAPPING
# A level may ask for a mapping that weighs area more (SYNTH_MAPPING=area)
# or searches longer (SYNTH_MAPPING=effort); the released levels set none.
if {[info exists ::env(SYNTH_MAPPING)]} {
  foreach item $::env(SYNTH_MAPPING) {
    switch -- $item {
      area { lappend grade_options -goal area }
      effort { lappend grade_options -effort high }
      default { error "SYNTH_MAPPING: unknown item $item" }
    }
  }
}
synthesize -stages $out_dir/stages {*}$grade_options

report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
write_netlist $out_dir/$level.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# CELL COUNTS
# Buffers and tie cells are counted apart, since placement removes and adds
# buffers as it repairs.
set counts [dict create total 0 macros 0 registers 0 clock_gates 0 buffers 0 ties 0 logic 0]
set channel [open $out_dir/cells.rpt]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s+(\d+)\s+[\d.]+\s+(\S+)$} $line -> count cell] || $cell eq "cells"} {
    continue
  }
  dict incr counts total $count
  if {[string match RM_IHPSG13_* $cell] || ![string match sg13g2_* $cell]} {
    dict incr counts macros $count
  } elseif {[string match sg13g2_*df* $cell]} {
    dict incr counts registers $count
    dict incr counts logic $count
  } elseif {[string match sg13g2_*gcp_* $cell]} {
    dict incr counts clock_gates $count
    dict incr counts logic $count
  } elseif {[string match sg13g2_buf_* $cell]} {
    dict incr counts buffers $count
  } elseif {[string match sg13g2_tie* $cell]} {
    dict incr counts ties $count
  } else {
    dict incr counts logic $count
  }
}
close $channel
set channel [open $out_dir/counts.txt w]
dict for {name value} $counts {
  puts $channel "$name $value"
}
close $channel
