# Nets that the router led round a detour, routed again first and ahead of their neighbours
# On the layout of top-route-7 the router led some ten nets from the spine into the launch unit's pins, just north of
# the spine in the column east of S7, up over the east edge of S7 to the north strip and back down the column: 310 to
# 330 um of wire for a 120 um reach along a straight guide, with 330 to 490 ps of slew at their loads against the 320
# ps limit. A net whose wire runs over 1.5 times its pins' reach and 30 um beyond is taken up and routed again with
# the router told to lay it first. On top-route-8, two passes that took up only the nets then detoured brought 8 such
# nets to 6 and 3, but the router each time led others of the same bundle (the slices' warp_free bits into the launch
# unit) round the detour instead, so every net found detoured in a pass stays in the list for the later passes, of
# which there are up to three. The ECO's route runs the same passes.
proc net_reach {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  if {[llength $xs] < 2} { return 0 }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc detoured_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set reach [net_reach $net]
    set wire [[$net getWire] getLength]
    if {$reach > 0 && $wire > 1.5 * $reach + 30 * $dbu} { lappend nets [list [$net getName] $wire $reach] }
  }
  return $nets
}
proc report_detoured {label nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts "Nets routed over 1.5 times their reach and 30 um, $label: [llength $nets]"
  foreach entry [lrange [lsort -real -decreasing -index 1 $nets] 0 9] {
    lassign $entry name wire reach
    puts [format "  %s: %.0f um of wire for %.0f um" $name [expr {$wire / double($dbu)}] [expr {$reach / double($dbu)}]]
  }
}
proc route_detours_again {drc_report} {
  set block [ord::get_db_block]
  set detours [detoured_nets]
  report_detoured "after the route" $detours
  set names {}
  for {set pass 1} {$pass <= 3 && [llength $detours]} {incr pass} {
    foreach entry $detours {
      if {[lindex $entry 0] ni $names} { lappend names [lindex $entry 0] }
    }
    global_route -start_incremental
    foreach name $names { odb::dbWire_destroy [[$block findNet $name] getWire] }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
      -first_nets $names
    set detours [detoured_nets]
    report_detoured "after pass $pass with [llength $names] nets first" $detours
  }
}
