# Brail-IFU top clock tree

set ::env(STAGE_DB) $::env(RESULTS_DIR)/4_scan.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bring each clock gate to its registers
# Placement leaves the gates where their enable logic pulls them: on the layout of top-route-6, 52 of the top's 105
# gates stood over 30 um, measured along the axes, from the centre of the registers they clock, so that each gated net ran its own long wire beside the tree and the builder balanced the far groups with
# deeper branches. A gate whose loads are all registers moves to the mean place of their clock pins and is legalized
# there; gates that feed other gates or a slice stay where the tree's trunk reaches them. The test controls' trees
# are then buffered again to the gates' new places: left as the scan stage built them, in top-route-6, 321 of the
# gates' SE pins read up to 1.29 ns of slew in sign-off. Moved in the scan stage instead, ahead of its own buffering
# of those trees, the gates left the setup repair's buffers 5 tracks of overflow in the spine above S2 at global
# route.
set moved 0
set far 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} { set leaf 0; break }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [$load getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || ![llength $xs]} continue
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
  set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
  lassign [$inst getLocation] x_was y_was
  set distance [expr {(abs($x - $x_was) + abs($y - $y_was)) / double($dbu)}]
  if {$distance > 30} { incr far }
  set farthest [expr {max($farthest, $distance)}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  incr moved
}
puts [format "Clock gates moved to their registers' centre: %d, %d of them from over 30 um, the farthest from %.0f um" \
  $moved $far $farthest]
legalize
check_placement
source [file join [file dirname [info script]] test_trees.tcl]
buffer_test_trees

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
# Rule only the root's nets double
# With the rule on the upper half of the levels, 298 clock nets in the north strip took double width and spacing in
# the register block, where the router then left over 5,000 violations; release 1.2's tree had 228 there.
clock_tree_synthesis {*}$options -apply_ndr root_only

# Legalize the tree cells
legalize
check_placement

# Add the spare flops, now that the tree is built
source [file join [file dirname [info script]] .. spares.tcl]
add_later_flops $::env(RESULTS_DIR)/spare_plan.tsv
global_connect

# Bring the slices' registers to the top's
# The builder put the slices' registers 60 to 80 ps ahead of the top's at SS, which showed as hold misses on slice
# outputs and as setup lost on slice inputs, whose budgets count from a top register. A chain ahead of each slice's
# clock pin brings the slice's mean register arrival, its pin plus its own insertion delay from the view, to the mean
# of the top's registers, on the placement estimate.
source [file join [file dirname [info script]] clock_chains.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set handle [open [regsub {\.lib$} [lindex $::env(SLICE_LIBS) 0] {_latency.txt}]]
if {![regexp {clk_core ([0-9.]+) ps} [read $handle] -> slice_latency]} { error "no clk_core latency beside the slice view" }
close $handle
time_tree
set top_pins {}
set slice_groups {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {[[$inst getMaster] getName] eq "ifu_slice"} {
    lappend slice_groups $inst $iterm
  } else {
    lappend top_pins $iterm
  }
}
set top_mean [mean_arrival $top_pins]
puts [format "Top registers: %d, mean arrival %.1f ps; slice insertion delay %.1f ps" [llength $top_pins] $top_mean $slice_latency]
tune_groups [lmap {inst iterm} $slice_groups { list $inst [list $iterm] [expr {$top_mean - $slice_latency}] }] 5

# Report the tree at SS on the placement estimate
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
time_tree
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
