# Slice global routing

source [file join [file dirname [info script]] corners.tcl]
open_stage 8_repair

# Route on the grid and stop on overflow
global_route -congestion_report_file $results/reports/9_congestion.rpt -verbose

# Repair on the routed wires, and route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

# Cure antenna violations on the routes
repair_antennas
check_antennas -report_file $results/reports/9_antenna.rpt

estimate_parasitics -global_routing
report_stage 9_global
report_design_area

write_db $results/9_global.odb
