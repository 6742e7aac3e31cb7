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
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)

# Report the worst setup and hold slack of each corner
proc report_corners {} {
  foreach corner {slow fast} {
    puts [format "Corner %s: setup %.1f ps (TNS %.1f), hold %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
