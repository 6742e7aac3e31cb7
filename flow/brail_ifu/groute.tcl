# Brail-IFU top global route and repair on routes

set ::env(STAGE_DB) $::env(RESULTS_DIR)/6_repair.odb
source [file join [file dirname [info script]] corners.tcl]

# Route on the grid and report the congestion
# Overflow stops the stage, and the congestion report is written for the cause.
global_route -guide_file $::env(RESULTS_DIR)/7_groute.guide -congestion_report_file $::env(RESULTS_DIR)/7_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners

# Repair setup on the route estimates
# Hold waits for the extracted layout, because the routes' estimate of the clock's wires is no closer to it than the
# placement's, and a hold repair here added 6,000 buffers.
repair_timing -setup -setup_margin 10
legalize
check_placement

# Route every net again
# An incremental route left 4 tracks of overflow in the column east of S7, where the hold buffers had gathered.
global_route -guide_file $::env(RESULTS_DIR)/7_groute.guide -congestion_report_file $::env(RESULTS_DIR)/7_congestion.rpt

estimate_parasitics -global_routing
report_corners
report_checks -path_delay max -group_path_count 3 -digits 1 -corner slow
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast

write_db $::env(RESULTS_DIR)/7_groute.odb
