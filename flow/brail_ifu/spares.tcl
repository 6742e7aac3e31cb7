# Brail-IFU top spare cells

source [file join [file dirname [info script]] .. spares.tcl]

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

# Keep the groups out of the junction east of S7 and out of the channels' mouths
# The tree's root and trunks, the fill port's buffers and the wires between the hub and the north strip cross the
# junction of the spine, the column and the inner strip, and every wire between the spine and a strip turns through
# the 4.6 um channels between slices, so the groups stay 10 um clear of each channel and 15 um beyond its ends.
set clock_port [lindex [[$block findBTerm clk_core] getBPins] 0]
set port_box [$clock_port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set spare_keepouts [list [list [expr {$s7_east - 10}] [expr {$south_y + $slice_height}] [expr {$notch_x + 30}] [expr {$port_y + 20}]]]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend slice_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
foreach left $slice_boxes {
  foreach right $slice_boxes {
    lassign $left l_x_low l_y_low l_x_high l_y_high
    lassign $right r_x_low r_y_low r_x_high r_y_high
    if {abs($l_y_low - $r_y_low) > 1e-3 || $r_x_low <= $l_x_high || $r_x_low - $l_x_high > 10} continue
    lappend spare_keepouts [list [expr {$l_x_high - 10}] [expr {$l_y_low - 15}] [expr {$r_x_low + 10}] [expr {$l_y_high + 15}]]
  }
}
puts "Spare keep-outs: [llength $spare_keepouts]"

# Share the groups by the top's own cells in each region
set centres [cell_centres]
set weights [dict create]
dict for {region boxes} $spare_boxes {
  set count [tcl::mathop::+ {*}[lmap box $boxes { cells_in_box $centres $box }]]
  dict set weights $region $count
  puts "Top cells in the $region region: $count"
}
set spare_shares [share_spare_groups $spare_groups $weights]

# Place the groups, fixed, with the flops' places kept by blockages until the clock tree is built
# With the spare flops in place, the tree builder put every clock buffer of the strips into the spine and the tree's
# slew at the registers reached 251 ps, whether their clock pins were tied or open, and without the flops it built
# the tree of release 1.2. The groups join no unit fence, since they stand fixed and a fence binds only movable cells.
set ::spare_flops_later {}
dict for {region count} $spare_shares {
  puts "Placing $count spare groups in the $region region"
  place_spare_groups $region [dict get $spare_boxes $region] $count $spare_keepouts 1
}
write_spare_plan $::env(RESULTS_DIR)/spare_plan.tsv $spare_shares $spare_boxes $spare_keepouts

# Let the groups' cells abut, since they stand fixed and the placement's padding is for the movable cells
set_placement_padding -instances [get_cells spare_*] -left 0 -right 0
global_connect
