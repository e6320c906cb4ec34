# The ECO's final DEF as the stage's database.
source $::env(FLOW_DIR)/eco2/lefs.tcl
read_def $::env(FINAL_DEF)
write_db $::env(BUILD_DIR)/final.odb
