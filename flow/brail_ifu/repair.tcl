# Brail-IFU top repair behind the tree

set ::env(STAGE_DB) $::env(RESULTS_DIR)/5_cts.odb
source [file join [file dirname [info script]] corners.tcl]

estimate_parasitics -placement
report_corners

# Repair slew and load, the scan enable's tree included
repair_design -case_ports
detailed_placement

# Repair setup at SS, then hold at both corners
# The setup margin of 20 ps is kept for the routes to come, and hold keeps 10 ps for the extracted wires. Hold buffers
# keep the same 20 ps of setup, because on issue_ready they had cost the flat design 45 ps of setup that the slice's
# view did not show.
estimate_parasitics -placement
set options [expr {[info exists ::repair_setup_options] ? $::repair_setup_options : {}}]
repair_timing -setup -setup_margin 20 {*}$options
repair_timing -hold -hold_margin 10 -setup_margin 20
detailed_placement
check_placement

estimate_parasitics -placement
report_corners
report_checks -path_delay max -group_path_count 3 -digits 1 -corner slow
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast

write_db $::env(RESULTS_DIR)/6_repair.odb
