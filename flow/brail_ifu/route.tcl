# Brail-IFU top detailed route

set ::env(STAGE_DB) $::env(RESULTS_DIR)/7_groute.odb
source [file join [file dirname [info script]] corners.tcl]

# Route in detail on M1 to M7 along the saved guides
read_guides $::env(RESULTS_DIR)/7_groute.guide
detailed_route -output_drc $::env(RESULTS_DIR)/8_route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1

# Check the antenna rules of the technology
check_antennas

write_db $::env(RESULTS_DIR)/8_route.odb
