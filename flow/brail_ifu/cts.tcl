# Brail-IFU top clock tree

set ::env(STAGE_DB) $::env(RESULTS_DIR)/4_scan.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Build the tree on LVT buffers
# With RVT buffers the builder put its root in the south strip and ran the trunk under the long leg, 100 um from the
# corner port. LVT cells let it keep the root at the corner, with the trunk along the spine and the inner strip and a
# branch up the column east of S7 to the north strip, since rows exist only in the strips, the spine and the channels.
# The slices' clock pins are sinks that carry the insertion delay of their Liberty views.
set_cts_config -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set options {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
  set options $::clock_tree_options
}
clock_tree_synthesis {*}$options

# Legalize the tree cells
detailed_placement
check_placement

# Report the tree at SS with placement estimates
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1

# Report the spread of clock arrival at the top's registers and at the slices' clock pins
foreach group {top slices} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "is_register_clock"] {
    set is_slice [string match g_slice* [get_full_name $pin]]
    if {$is_slice != ($group eq "slices")} continue
    lappend arrivals [get_property $pin arrival_max]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "Latest clk_core arrival at the %s: %.1f to %.1f ps" $group [lindex $arrivals 0] [lindex $arrivals end]]
}

# Count the tree's cells in each band of the floorplan
set bands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }] 0]
  if {$output eq "" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  lassign [$inst getLocation] x y
  set y [expr {$y / double($dbu)}]
  if {$y < $south_y} {
    dict incr bands south_strip
  } elseif {$y < $south_y + $slice_height} {
    dict incr bands row_0_channels
  } elseif {$y < $north_y} {
    dict incr bands [expr {$x / double($dbu) < $notch_x ? "spine" : "inner_strip"}]
  } elseif {$y < $north_y + $slice_height} {
    dict incr bands row_1_channels_and_column
  } else {
    dict incr bands north_strip
  }
}
puts "Clock cells by band: $bands"

write_db $::env(RESULTS_DIR)/5_cts.odb
