# Brail-IFU top timing ECO on the routed layout

set ::env(STAGE_DB) $::env(RESULTS_DIR)/8_route.odb
source [file join [file dirname [info script]] corners.tcl]

# Time the extracted layout
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_corners

# Buffer the nets that break a slew limit, and only those
# A slew repair over the whole extracted layout buffered 4,500 nets into and over the slices for sharper edges that
# no limit asks for, and setup fell from -34 ps to -550 ps. Every other net is held while the repair runs.
read_guides $::env(RESULTS_DIR)/7_groute.guide
global_route -start_incremental

# Lift the case analysis on the test controls while their slews are checked
# Held constant, scan_en and test_mode carry no slew in the timer, so their trees were never listed here, although
# sign-off holds them to the same limit.
unset_case_analysis [get_ports {scan_en test_mode}]
with_output_to_variable slews { report_check_types -max_slew -violators }
set targets {}
foreach line [split $slews \n] {
  if {![string match *VIOLATED* $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin ne ""} { dict set targets [get_full_name [get_nets -of_objects $pin]] 1 }
}
puts "Nets over a slew limit: [dict size $targets]"
if {[dict size $targets]} {
  set held [lmap net [get_nets *] { expr {[dict exists $targets [get_full_name $net]] ? [continue] : $net} }]
  set_dont_touch $held
  repair_design -case_ports
  unset_dont_touch $held
}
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
  detailed_route -output_drc $::env(RESULTS_DIR)/9_eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
  extract_parasitics -ext_model_file $rules -for_timing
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
