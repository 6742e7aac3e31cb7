# Slice spare cells

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
open_stage 4_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Plan about 1% of the slice's 20,925 routed cells of release 1.2 as spares, in groups of twelve
set groups 17

# Find the macros' rows and pin edges
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set clause_low 1e9
set clause_high 0
set tag_low 1e9
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] x_low y_low x_high y_high
  if {[$master getName] eq "fakeregfile_128x64"} {
    set clause_low [expr {min($clause_low, $y_low)}]
    set clause_high [expr {max($clause_high, $y_high)}]
  } elseif {[$master getName] eq "fakeram_32x46"} {
    set tag_low [expr {min($tag_low, $y_low)}]
  }

  # Keep every group out of the 8.5 um in front of a pin edge, because the hold buffers of the SRAM pins go there
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend pins_x [expr {$x / double($dbu)}] }
  }
  set pins_x [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
  if {$pins_x < ($x_low + $x_high) / 2} {
    lappend keepouts [list [expr {$x_low - 8.5}] [expr {$y_low - 0.54}] $x_low [expr {$y_high + 0.54}]]
  } else {
    lappend keepouts [list $x_high [expr {$y_low - 0.54}] [expr {$x_high + 8.5}] [expr {$y_high + 0.54}]]
  }
}

# Cut the core into the south band below the clause buffers, the middle and the band of the tag RAMs
lassign $core_box core_x_low core_y_low core_x_high core_y_high
set boxes_of [dict create \
  south [list [list $core_x_low $core_y_low $core_x_high $clause_low]] \
  middle [list [list $core_x_low $clause_high $core_x_high $tag_low]] \
  north [list [list $core_x_low $tag_low $core_x_high $core_y_high]]]

# Share the groups by the cells in each band, the south band's counted twice
# The loader, the sequencer and the issue stage along the south edge change most often, so they get the most spares.
set centres [cell_centres]
set weights [dict create]
dict for {region boxes} $boxes_of {
  set count [tcl::mathop::+ {*}[lmap box $boxes { cells_in_box $centres $box }]]
  dict set weights $region [expr {$region eq "south" ? 2 * $count : $count}]
  puts "Cells in the $region band: $count"
}
set shares [share_spare_groups $groups $weights]

# Place the groups and fix them, then join their supplies
dict for {region count} $shares {
  puts "Placing $count spare groups in the $region band"
  place_spare_groups $region [dict get $boxes_of $region] $count $keepouts
}
write_spare_plan $results/spare_plan.tsv $shares $boxes_of $keepouts
global_connect
check_supplies

write_db $results/4_spares.odb
