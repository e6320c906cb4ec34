source $::env(FLOW_DIR)/lib/open.tcl

# The constraints drop their driving cells under LARCH_TIMING_VIEW, so that no
# arc of the view counts the top's driver twice. Only this session's corner is
# loaded, so each view gets its own corner's delays, on the parasitics
# extracted from the routed partition.
set ::env(LARCH_TIMING_VIEW) 1
set corner $::env(CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_extracted_parasitics views_$corner

set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # The abstract gives a pin's gate area on the layer where the partition's
  # own wiring reaches the gate, so the top's antenna repair counted none of
  # the top's lower wires against it, while sign-off, which reads both
  # levels' shapes, counts them from the pin's layer up. The 150 MHz grade's
  # abstract and those of levels that set gate_area_every_layer give the gate
  # area on every layer.
  if {$grade == 150 || [info exists gate_area_every_layer]} {
    set channel [open $views/$level.lef]
    set text [read $channel]
    close $channel
    set count [regsub -all {(ANTENNAGATEAREA [\d.]+) LAYER \w+ ;} $text {\1 ;} text]
    set channel [open $views/$level.lef w]
    puts -nonewline $channel $text
    close $channel
    puts "Abstract: $count gate areas given on every layer"
  }
  write_verilog $views/$level.v
}
