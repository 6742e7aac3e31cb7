# Brail-IFU top fill and final views

set ::env(STAGE_DB) $::env(RESULTS_DIR)/9_eco.odb
source [file join [file dirname [info script]] corners.tcl]

# Fill every gap in the rows, with fillers of both flavours, and join them to the supplies
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# List the spare cells for metal-only changes
source [file join [file dirname [info script]] .. spares.tcl]
write_spare_inventory $::env(RESULTS_DIR)/spare_inventory.tsv
