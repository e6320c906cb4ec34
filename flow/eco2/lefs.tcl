# Libraries of a session that starts from a DEF: the platform's technology
# and cell LEFs, the kit's SRAMs and the partition's abstract.
set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef]] {
  read_lef $lef
}
read_lef $::env(VIEWS_DIR)/larch_lane.lef
