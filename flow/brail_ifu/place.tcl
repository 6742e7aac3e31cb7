# Brail-IFU top placement

set ::env(STAGE_DB) $::env(RESULTS_DIR)/2_power_grid.odb
source [file join [file dirname [info script]] load.tcl]

# Buffer every port that switches
# buffer_ports passes over inputs held by case analysis, so the test controls get their buffers by hand.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] -buffer_name ${port}_port -net_name ${port}_buffered
}

# Put each port buffer into the fence of its strip
# Fences keep other cells out, so a port buffer left outside would be pushed into the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < $south_y} {
    set fence south_tree
  } elseif {$y > $north_y + $slice_height} {
    set fence north
  } else {
    set fence hub
  }
  set group [$block findGroup $fence]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} { $group addInst $inst }
  }
}

# Pull the top-level glue into the fence of the unit it serves
# Synthesis leaves some of a unit's gates at the top (the inverters behind QN-only flops, for instance), and these would
# otherwise fill the spine. Each joins the fence that most of its small nets lead to, over a few passes.
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL"} { dict incr votes [$group getName] }
      }
    }
    if {[dict size $votes]} {
      [$block findGroup [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]] addInst $inst
    }
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && ![$inst isFixed]} { incr loose }
}
puts "Cells outside the fences: $loose"

# Spread the top's cells over the strips
# The seed is pinned, because the placer otherwise draws a new one each run, and a changed grid then looked like a
# placement that cost 129 ps of setup.
# The register block's 3,300 registers gather in the north strip around x 125 to 250 um, where the router left 5,268
# violations on M2 and M4 at a density of 0.6 with the hold buffers in. A density of 0.45 and a site of padding on
# each side spread them along the strip and leave tracks between cells.
set_placement_padding -global -left 1 -right 1
block_junction
block_crossings
global_placement -random_seed 1 -timing_driven -density 0.45 -keep_resize_below_overflow 0

# Add the spare groups where the top's cells have spread
source [file join [file dirname [info script]] spares.tcl]
estimate_parasitics -placement

# Repair slew and load, the test controls' nets included
# Case analysis holds scan_en and test_mode constant, and without -case_ports their nets would keep every load on one buffer.
repair_design -case_ports
legalize
check_placement

# Repair setup before the clock tree
estimate_parasitics -placement
repair_timing -setup
legalize
check_placement

# Open the channel crossings again for the clock tree
open_crossings

# Report placed timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Report utilization with and without the slices
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($die_width - 2 * $inset_x) * ($die_height - 2 * $inset_y) - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "Core %.0f um2, slices %.0f um2, cells %.0f um2" $core_area $macro_area $cell_area]
puts [format "Utilization: %.1f%% of the core less the slices, %.1f%% with them" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/placed.def
