# Brail-IFU top timing ECO on the routed layout

set ::env(STAGE_DB) $::env(RESULTS_DIR)/8_route.odb
source [file join [file dirname [info script]] corners.tcl]

# Time the extracted layout, with the port budgets counted from the routed tree
# The constraints place each port's budget at the register whose clock arrives nearest the mean, and until they are
# read again on the extracted wires that reference stays where the placement estimate put it: on the layout of
# top-route-5 it moved 16 ps later at SS once read again (redirect_pc[329] into slice 7 went from +10.6 to -5.4 ps),
# which was most of what sign-off read worse than this stage.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
proc time_routed {} {
  extract_parasitics -ext_model_file $::rules -for_timing
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  if {[info procs flow_hook_constraints] ne ""} { flow_hook_constraints }
}
time_routed
report_corners

# Report the nets that break a slew limit
# Their repair is left out here: on the extracted layout it strung 20 buffers on slice 7's miss_addr[3] and took setup
# from +40.5 ps to -579.9 ps at SS, and an earlier whole repair had buffered 4,500 nets. The case analysis on the test
# controls is lifted while slews are read, because held constant they carry no slew in the timer, although sign-off
# holds them to the same limit.
read_guides $::env(RESULTS_DIR)/7_groute.guide
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
with_output_to_variable slews { report_check_types -max_slew -violators }
set over {}
foreach line [split $slews \n] {
  if {![string match *VIOLATED* $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin ne ""} { dict set over [get_full_name [get_nets -of_objects $pin]] 1 }
}
puts "Nets over a slew limit: [dict size $over]"
foreach net [lrange [dict keys $over] 0 29] { puts "  $net" }
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair the ends that still miss, route the changed nets and extract again
# Sign-off read the same layout 23 ps worse than this extraction, so a second pass aims at 25 ps. Asked for 25 ps at
# once, the repair overshot and took every change back.
proc repair_and_route {round} {
  global rules
  if {$round > 1} {
    global_route -start_incremental
  }
  repair_timing -setup -setup_margin 5
  repair_timing -setup -setup_margin 25
  repair_timing -hold -hold_margin 5 -setup_margin 10
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/9_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  time_routed
  puts "ECO round $round"
  report_corners
}
repair_and_route 1

# Run a second round where the new routes cost a path its slack
if {[worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < 0} {
  repair_and_route 2
}
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast

write_db $::env(RESULTS_DIR)/9_eco.odb
