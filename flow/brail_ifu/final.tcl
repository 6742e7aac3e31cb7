# Brail-IFU top fill and final views

set ::env(STAGE_DB) $::env(RESULTS_DIR)/9_eco.odb
source [file join [file dirname [info script]] corners.tcl]

# Fill every gap in the rows, and join the fillers to the supplies
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
