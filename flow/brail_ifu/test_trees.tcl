# Buffer trees of the test controls

# Collect the nets of the scan enable's and test mode's buffer trees
proc test_tree_nets {} {
  set test_nets [dict create]
  set pending [lmap port {scan_en test_mode} { get_nets -of_objects [get_ports $port] }]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $test_nets [get_full_name $net]]} continue
    dict set test_nets [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} continue
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} { lappend pending $next }
      }
    }
  }
  puts "Scan enable and test mode tree: [dict size $test_nets] nets"
  return $test_nets
}

# Buffer those trees again with room for the routes
# The strips' routes came out longer than the placement estimate, and sign-off found 258 scan enable pins into the
# request nodes over the 320 ps slew limit. Only these nets are repaired here, every other net is held.
proc buffer_test_trees {} {
  set test_nets [test_tree_nets]
  estimate_parasitics -placement
  set held [lmap net [get_nets *] { expr {[dict exists $test_nets [get_full_name $net]] ? [continue] : $net} }]
  set_dont_touch $held
  repair_design -case_ports -slew_margin 30 -max_wire_length 80
  unset_dont_touch $held
  detailed_placement
  check_placement
}
