# Slice detailed routing

source [file join [file dirname [info script]] corners.tcl]
open_stage 9_global

# Route in detail on M1 to M6, then mend and count the last markers
detailed_route -output_drc $results/reports/10_route_drc.rpt -top_routing_layer M6 -verbose 1
set left [finish_routing]

# Lay again the signal nets at the last markers, for up to two rounds
# A marker at an SRAM pin beside the pin's supply bar outlasted every window of the mender; with the net's wires taken
# off, the router finds another way into the pin.
for {set round 1} {$left && $round <= 2} {incr round} {
  set report $results/reports/10_route_round$round.rpt
  count_route_markers $report
  set handle [open $report]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $handle]]]
  close $handle
  set rerouted 0
  foreach name $names {
    set net [[ord::get_db_block] findNet [string map {\\ {}} [string range $name 4 end]]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
  puts "Round $round: routing $rerouted nets at the last markers again"
  if {$rerouted == 0} break
  detailed_route -output_drc $report -top_routing_layer M6 -verbose 1
  set left [finish_routing]
}
if {$left} {
  error "routing left markers or wiring faults"
}

# Save the routes before extraction, which drops the router's patches
write_db $results/10_route.odb

extract_corners $results/10_route.spef
report_stage 10_route
