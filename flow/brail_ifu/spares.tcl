# Brail-IFU top spare cells

set ::env(STAGE_DB) $::env(RESULTS_DIR)/9_eco.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Plan about 1% of the top's 23,766 routed cells of release 1.2 as spares, in groups of twelve
set spare_groups 20

# Find the east edge of S7, where the column begins
set s7_east 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) > $north_y - 1e-3} { set s7_east [expr {max($s7_east, [$box xMax] / double($dbu))}] }
}

# Cut the core into the strips, the spine's west end, the inner strip and the column east of S7
# Rows 15 to 29 of the spine are kept for the fill bus and have no rows, so the row search never finds them. The spine
# carries the fill bus, the clock trunk and the slices' control wires west from the hub, and they thin out towards
# its west end, which serves S0 and S5 alone: a group in the middle of the spine (x 153 um) left 403 tracks of
# overflow above S2 at global route.
set spare_boxes [dict create \
  south [list [list $inset_x $inset_y [expr {$die_width - $inset_x}] $south_y]] \
  spine [list [list $inset_x [expr {$south_y + $slice_height}] [expr {$west_margin + 30.0}] $north_y]] \
  inner [list [list $notch_x [expr {$south_y + $slice_height}] [expr {$die_width - $inset_x}] [expr {$notch_y - $inset_y}]]] \
  north [list [list $inset_x [expr {$north_y + $slice_height}] $s7_east [expr {$die_height - $inset_y}]]] \
  column [list [list $s7_east $north_y [expr {$notch_x - $inset_x}] [expr {$die_height - $inset_y}]]]]

# Keep the groups out of the junction of the spine, the column and the inner strip
# The tree's root and the junction of its trunks, the fill port's buffers and every wire between the hub and the north
# strip pass there, between S7's east edge and the clock port at the inner corner, so its rows and tracks are the
# most crowded of the top.
set clock_port [lindex [[$block findBTerm clk_core] getBPins] 0]
set port_box [$clock_port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set spare_keepouts [list [list [expr {$s7_east - 10}] [expr {$south_y + $slice_height}] [expr {$notch_x + 30}] [expr {$port_y + 20}]]]

# Share the groups by the top's own cells in each region
set centres [cell_centres]
set weights [dict create]
dict for {region boxes} $spare_boxes {
  set count [tcl::mathop::+ {*}[lmap box $boxes { cells_in_box $centres $box }]]
  dict set weights $region $count
  puts "Top cells in the $region region: $count"
}
set spare_shares [share_spare_groups $spare_groups $weights]

# Place the groups in the open rows of the routed layout, fixed
# Placed after global placement, fixed groups upset the top's clock tree or its global route in every one of eleven
# probes: with the spare flops in the strips the builder put every clock buffer of the strips into the spine, and the
# routes of the spine above S2 and of the junction east of S7, which release 1.2 left at 125% of their capacity, ran
# over it. Added here, after the timing ECO, the groups take open rows that the layout leaves, and only their tie
# nets are routed.
read_guides $::env(RESULTS_DIR)/7_groute.guide
global_route -start_incremental
dict for {region count} $spare_shares {
  puts "Placing $count spare groups in the $region region"
  place_spare_groups $region [dict get $spare_boxes $region] $count $spare_keepouts 1
}
write_spare_plan $::env(RESULTS_DIR)/spare_plan.tsv $spare_shares $spare_boxes $spare_keepouts
global_connect
check_placement

# Route the tie nets and stop on any marker
global_route -end_incremental
set report $::env(RESULTS_DIR)/9_spares_drc.rpt
detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set markers 0
if {[file exists $report]} {
  set handle [open $report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "Router markers after the spare groups: $markers"
if {$markers} { error "the route of the spare groups left $markers markers" }

write_db $::env(RESULTS_DIR)/9_spares.odb
