# Brail-IFU top repair behind the tree

set ::env(STAGE_DB) $::env(RESULTS_DIR)/5_cts.odb
source [file join [file dirname [info script]] corners.tcl]

estimate_parasitics -placement
report_corners
report_hold_classes "before repair"
set cells_before [llength [[ord::get_db_block] getInsts]]

# Repair slew and load, the scan enable's tree included
repair_design -case_ports
detailed_placement

# Repair setup at SS, then hold at both corners, on the placement estimate
# The setup margin of 20 ps is kept for the routes to come, and hold keeps 10 ps for the extracted wires. Hold buffers
# keep the same 20 ps of setup, because on issue_ready they had cost the flat design 45 ps of setup that the slice's
# view did not show. Global routes read the clock's wires up to 120 ps longer than the placement estimate, and a hold
# repair on them added 5,700 buffers whose crowd in the north strip left the router 7,312 violations there, so the
# global routes only report here, and the ECO on the extracted layout mends the hold that remains.
global_route -allow_congestion
estimate_parasitics -global_routing
report_hold_classes "on global routes"
estimate_parasitics -placement
set options [expr {[info exists ::repair_setup_options] ? $::repair_setup_options : {}}]
repair_timing -setup -setup_margin 20 {*}$options
repair_timing -hold -hold_margin 10 -setup_margin 20
detailed_placement
check_placement

estimate_parasitics -placement
report_corners
report_hold_classes "after repair"
puts "Cells added by repair: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
report_checks -path_delay max -group_path_count 3 -digits 1 -corner slow
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast

write_db $::env(RESULTS_DIR)/6_repair.odb
