# Slice floorplan

source [file join [file dirname [info script]] setup.tcl]
open_stage ""

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set data_width 16.72
set data_height 84.0
set tag_width 6.08
set tag_height 11.2
set clause_width 8.36

# Fix the outline
# The slice is placed eight times, so its outline is a constant and no longer follows each synthesis. The core of
# 95.58 x 89.64 um was sized from the frozen RTL's netlist at 52% starting utilization of the area beside the macros;
# it is at least as wide as both data RAMs, both clause-buffer pairs and three 9 um channels, and 4 um taller than a
# data RAM. Width and height are whole sites and rows.
set core_width 95.58
set core_height 89.64
set site_width 0.054
set row_height 0.27
foreach {name value step} [list core_width $core_width $site_width core_height $core_height $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} { error "$name $value is no multiple of $step" }
}
puts [format "Cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# Leave four rows around the core for the pins
set margin 1.08
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "Utilization %.1f%% of the core less macros, %.1f%% with macros" \
  [expr {100.0 * $cell_area / $free_area}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the macros by master, in name order
proc macros_of {master} {
  lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] {get_full_name $cell}]
}
set data_rams [macros_of fakeram_256x128]
set tag_rams [macros_of fakeram_32x46]
set clause_rams [macros_of fakeregfile_128x64]

# Move a macro's x by less than an M5 pitch so that its pin edge falls between two M5 tracks.
# The router otherwise drops every pin's via onto the one track inside the pin column and cannot space them.
proc pins_between_tracks {x width orientation low high} {
  set pitch 0.048
  set edge [expr {$orientation eq "MY" ? $x + $width - 0.024 : $x}]
  set snapped [expr {floor(($edge - 0.024) / $pitch) * $pitch + 0.024}]
  set x [expr {$x + $snapped - $edge}]
  if {$x < $low} {
    set x [expr {$x + $pitch}]
  }
  if {$x + $width > $high} {
    set x [expr {$x - $pitch}]
  }
  return $x
}

# Stand the data RAMs on the west and east edges, tops at the fill side and pins facing inwards.
# Requests sit one M4 pitch below the top edge, because place_macro snaps the pins to the tracks and may round upwards.
set x [pins_between_tracks $x0 $data_width MY $x0 $x1]
place_macro -macro_name [lindex $data_rams 0] -location [list $x [expr {$y1 - $data_height - 0.048}]] -orientation MY
set x [pins_between_tracks [expr {$x1 - $data_width}] $data_width R0 $x0 $x1]
place_macro -macro_name [lindex $data_rams 1] -location [list $x [expr {$y1 - $data_height - 0.048}]] -orientation R0

# Put the tag RAMs at the north centre, pins facing a 10 um channel for the compare
set middle [expr {($x0 + $x1) / 2}]
set x [pins_between_tracks [expr {$middle - 5.0 - $tag_width}] $tag_width MY $x0 $x1]
place_macro -macro_name [lindex $tag_rams 0] -location [list $x [expr {$y1 - $tag_height - 0.048}]] -orientation MY
set x [pins_between_tracks [expr {$middle + 5.0}] $tag_width R0 $x0 $x1]
place_macro -macro_name [lindex $tag_rams 1] -location [list $x [expr {$y1 - $tag_height - 0.048}]] -orientation R0

# Stand the clause buffers in two back-to-back pairs above the issue stage, pins facing three equal channels
set inner_west [expr {$x0 + $data_width}]
set inner_east [expr {$x1 - $data_width}]
set channel [expr {($inner_east - $inner_west - 4 * $clause_width) / 3}]
set clause_y [expr {$y0 + 10.0}]
set pair_x [list [expr {$inner_west + $channel}] [expr {$inner_east - $channel - 2 * $clause_width}]]
foreach pair {0 1} {
  set x [pins_between_tracks [lindex $pair_x $pair] $clause_width R0 $x0 $x1]
  place_macro -macro_name [lindex $clause_rams [expr {2 * $pair}]] -location [list $x $clause_y] -orientation R0
  place_macro -macro_name [lindex $clause_rams [expr {2 * $pair + 1}]] -location [list [expr {$x + $clause_width}] $clause_y] -orientation MY
}
puts [format "Clause buffer channels %.2f um wide" $channel]

# Hold the macros where they stand
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# The pins stand at fixed places, engine and miss ports on the south edge and the rest on the north edge
source [file join [file dirname [info script]] pins.tcl]

# Cut the rows around the macros and place taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 0.54

write_db $results/1_floorplan.odb
