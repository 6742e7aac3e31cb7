# Brail-IFU top session at both corners

# Read a saved stage with the slow and fast views
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(SLICE_LIBS)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(SLICE_FAST_LIBS)] { read_liberty -corner fast $lib }
read_db $::env(STAGE_DB)
source $::env(RESULTS_DIR)/floorplan.vars

# Read the constraints again behind the tree, so that port budgets count from the mean register arrival
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)

# Take the settings of the layout tool
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
  flow_hook_constraints
}

# Wire and via values
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires as M5, which the clock routes mostly take
# The platform's figure for clock wires (51 ohm/um) is over twice M5's and had the tree builder deepen the trunk.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)

# Report the worst setup and hold slack of each corner
proc report_corners {} {
  foreach corner {slow fast} {
    puts [format "Corner %s: setup %.1f ps (TNS %.1f), hold %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# Sort the hold misses at the fast corner by the kind of path
proc hold_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {![string match */* $start_name]} { return port_input }
  if {[string match g_slice* $end_name]} { return slice_input }
  if {[string match g_slice* $start_name]} { return slice_output }
  if {[regexp {/(SI|SE)$} $end_name]} { return scan_link }
  return top_register
}
proc report_hold_classes {label} {
  set counts [dict create]
  set worst [dict create]
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set class [hold_class $path]
    dict incr counts $class
    set slack [get_property $path slack]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
  }
  dict for {class count} $counts {
    puts [format "Hold misses %s, %s: %d, worst %.1f ps" $label $class $count [dict get $worst $class]]
  }
  if {![dict size $counts]} { puts "Hold misses $label: none" }
}

# Legalize with the loose cells in their fences
source [file join [file dirname [info script]] fences.tcl]
