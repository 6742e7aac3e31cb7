# Brail-IFU top global route

set ::env(STAGE_DB) $::env(RESULTS_DIR)/3_place.odb
source [file join [file dirname [info script]] load.tcl]

# Route once over the slice abstracts
# Overflow is reported, not fatal, so that the spine can be judged on a congested run too.
global_route -guide_file $::env(RESULTS_DIR)/4_global_route.guide -congestion_report_file $::env(RESULTS_DIR)/4_congestion.rpt \
  -allow_congestion -verbose

write_db $::env(RESULTS_DIR)/4_global_route.odb

# Measure the spine's horizontal layers from the route guides
# Each cut across the spine counts the nets whose guide on the layer crosses it, against the tracks the spine holds.
set spine_low [expr {$south_y + $slice_height}]
set spine_high $north_y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
array set layer_pitch {M2 0.036 M4 0.048 M6 0.064}
set cuts {}
for {set x [expr {$west_margin + 5.0}]} {$x < $notch_x - 5.0} {set x [expr {$x + 5.0}]} { lappend cuts $x }
set guides [open $::env(RESULTS_DIR)/4_global_route.guide]
set net ""
while {[gets $guides line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} { set net $line; continue }
  if {[llength $line] != 5} continue
  lassign $line x_low y_low x_high y_high layer
  if {![info exists layer_pitch($layer)]} continue
  if {$y_high / double($dbu) <= $spine_low || $y_low / double($dbu) >= $spine_high} continue
  foreach x $cuts {
    if {$x_low / double($dbu) <= $x && $x_high / double($dbu) >= $x} { set crossing($layer,$x,$net) 1 }
  }
}
close $guides
set report [open $::env(RESULTS_DIR)/4_spine_usage.rpt w]
puts $report [format "Spine from y %.2f to %.2f um, west of x %.2f um" $spine_low $spine_high $notch_x]
puts $report [format "%-6s %8s %8s %8s %10s" layer tracks wires usage at_x_um]
foreach layer {M2 M4 M6} {
  set tracks [expr {int(($spine_high - $spine_low) / $layer_pitch($layer))}]
  set worst 0
  set worst_x 0
  foreach x $cuts {
    set wires [llength [array names crossing $layer,$x,*]]
    if {$wires > $worst} { set worst $wires; set worst_x $x }
  }
  puts $report [format "%-6s %8d %8d %7.1f%% %10.1f" $layer $tracks $worst [expr {100.0 * $worst / $tracks}] $worst_x]
}
close $report
puts [exec cat $::env(RESULTS_DIR)/4_spine_usage.rpt]
