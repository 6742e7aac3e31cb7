# Brail-IFU top timing ECO on the routed layout

set ::env(STAGE_DB) $::env(RESULTS_DIR)/8_route.odb
source [file join [file dirname [info script]] corners.tcl]

# Time the extracted layout
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_corners

# Repair the ends that still miss, with the routes of untouched nets kept
# Slew and load are left alone here. A repair of them on the extracted layout buffered 4,500 nets into and over the
# slices for sharper edges that no limit asks for, and setup fell from -34 ps to -550 ps.
read_guides $::env(RESULTS_DIR)/7_groute.guide
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
detailed_placement
check_placement
global_route -end_incremental

# Route the changed nets and time the layout again
detailed_route -output_drc $::env(RESULTS_DIR)/9_eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
extract_parasitics -ext_model_file $rules -for_timing
report_corners
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast

write_db $::env(RESULTS_DIR)/9_eco.odb
