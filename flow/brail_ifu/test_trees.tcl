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
# request nodes over the 320 ps slew limit. Only these nets are repaired here, every other net is held. Each branch
# also keeps to 20 loads: on top-route-7 the branches with 50 to 65 scan enable pins on 170 to 200 um of wire read up
# to 470 ps once extracted, where the wire's own resistance sets the slew. The fanout limit holds for the rest of the
# session, in which no other net is repaired. With that limit, 45 scan enable pins of top-route-8 still read 0.32 to
# 0.38 ns once extracted, on three branches that the repair had given a BUFx2 to drive 13 to 18 loads over 160 to 184
# um, so buffers under BUFx4 are kept out of this repair. A slew margin of 50% and wires of 60 um instead (top-route-9)
# doubled the trees' buffers and left 155 tracks of overflow at global route.
proc buffer_test_trees {} {
  set test_nets [test_tree_nets]
  estimate_parasitics -placement
  set held [lmap net [get_nets *] { expr {[dict exists $test_nets [get_full_name $net]] ? [continue] : $net} }]
  set_dont_touch $held
  set_max_fanout 20 [current_design]
  set small [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
  set_dont_use $small
  repair_design -case_ports -slew_margin 30 -max_wire_length 80
  unset_dont_use $small
  unset_dont_touch $held
  legalize
  check_placement
}
