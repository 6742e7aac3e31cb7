# Brail-IFU top repair behind the tree

set ::env(STAGE_DB) $::env(RESULTS_DIR)/5_cts.odb
source [file join [file dirname [info script]] corners.tcl]

estimate_parasitics -placement
report_corners
report_hold_classes "before repair"
set cells_before [llength [[ord::get_db_block] getInsts]]

# Give each slice output that runs far a strong buffer just outside the slice, at its pin
# The slice's pins are driven from inside by small cells, and the repair strings small buffers behind them: on
# top-route-10 slice 7's miss_addr[3] reached its first BUFx2 in 282.7 ps and missed setup by 26.3 ps, and on
# top-route-7 it and miss_addr[12] read 599 and 462 ps of slew. Every slice output net that reaches over 60 um (174
# of them on top-route-10) gets a BUFx12f 1 um outside the slice's edge beside its pin, so that the pin drives a
# short wire; the repair below then buffers the rest of the net from there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} continue
    set reach [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$reach <= 60 * $dbu} continue
    lassign [$iterm getAvgXY] found x y
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set out [expr {round(1.0 * $dbu)}]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$box xMin] - $out}] }
      1 { set x [expr {[$box xMax] + $out}] }
      2 { set y [expr {[$box yMin] - $out}] }
      3 { set y [expr {[$box yMax] + $out}] }
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slice_pin_buffer_$pin_buffers -net_name slice_pin_net_$pin_buffers
    incr pin_buffers
  }
}
puts "Slice outputs buffered at their pins: $pin_buffers"
legalize
check_placement

# Repair slew and load, the scan enable's tree included, with a margin for the extracted wires
# Repaired to the limit itself, 31 nets of top-route-7 read over it once extracted, two of them slice 7's miss_addr
# outputs, driven by the slice's own pin over 200 um (460 and 600 ps against 320 ps). A limit of 150 um on the wires
# as well (top-route-13), against the BUFx16f repeaters that drove one load over 231 to 244 um on top-route-12 and
# read 0.32 to 0.36 ns in sign-off, left the route 38 detoured nets where it had left 19, and was dropped.
repair_design -case_ports -slew_margin 20
legalize

# Repair setup at SS, then hold at both corners, on the placement estimate
# The setup margin of 20 ps is kept for the routes to come, and hold keeps 10 ps for the extracted wires. Hold buffers
# keep the same 20 ps of setup, because on issue_ready they had cost the flat design 45 ps of setup that the slice's
# view did not show. Global routes read the clock's wires up to 120 ps longer than the placement estimate, and a hold
# repair on them added 5,700 buffers whose crowd in the north strip left the router 7,312 violations there, so the
# global routes only report here, and the ECO on the extracted layout mends the hold that remains.
global_route -allow_congestion
estimate_parasitics -global_routing
report_hold_classes "on global routes"
estimate_parasitics -placement
set options [expr {[info exists ::repair_setup_options] ? $::repair_setup_options : {}}]
repair_timing -setup -setup_margin 20 {*}$options
repair_timing -hold -hold_margin 10 -setup_margin 20
legalize
check_placement

estimate_parasitics -placement
report_corners
report_hold_classes "after repair"
puts "Cells added by repair: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
report_checks -path_delay max -group_path_count 3 -digits 1 -corner slow
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast

write_db $::env(RESULTS_DIR)/6_repair.odb
