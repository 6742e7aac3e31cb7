# Two-corner setup of the stages after placement

set results $::env(RESULTS_DIR)
set signal_layers M2-M6
set clock_layers M4-M6

# Take the steps that need the tool's own commands from the build's hooks
source $::env(LAYOUT_HOOKS)

# Read the slow and fast corners, with the SRAMs' single view in both
define_corners slow fast
foreach file [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $file
}
foreach file [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $file
}

# Open a saved stage with the tree's port budgets, unless it is read before the tree
proc open_stage {previous {tree_built 1}} {
  read_db $::results/$previous.odb
  set ::clock_tree_built $tree_built
  read_sdc constraints/ifu_slice_flow.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Extract the routed wires once and time both corners on them
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Report timing at both corners into a stage's reports
proc report_stage {stage} {
  set reports $::results/reports
  file mkdir $reports
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/${stage}_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/${stage}_hold_$corner.txt
  }
  foreach scene [sta::scenes] {
    puts [format "%s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $stage [$scene name] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_clock_latency > $reports/${stage}_clock_latency.txt
  report_clock_skew > $reports/${stage}_clock_skew.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}
