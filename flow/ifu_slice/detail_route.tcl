# Slice detailed routing

source [file join [file dirname [info script]] corners.tcl]
open_stage 9_global

# Route in detail on M1 to M6, then mend and count the last markers
detailed_route -output_drc $results/reports/10_route_drc.rpt -top_routing_layer M6 -verbose 1
if {[finish_routing]} {
  error "routing left markers or wiring faults"
}

# Save the routes before extraction, which drops the router's patches
write_db $results/10_route.odb

extract_corners $results/10_route.spef
report_stage 10_route
