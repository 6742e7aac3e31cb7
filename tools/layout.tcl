# Layout steps that use the place and route tool's own commands

# Build the clock tree to a slew aim and a skew limit, both in ps
proc build_clock_tree {slew skew args} {
  clock_tree_synthesis {*}$args -max_slew $slew -max_skew $skew
}

# Even out a standing tree after hand edits
proc even_clock_tree {slew skew} {
  repair_clock_tree -max_slew $slew -max_skew $skew
}

# Mend the router's last markers and trace the wiring; return what is left
proc finish_routing {} {
  set markers [finish_route]
  set faults [check_wiring]
  puts "Router markers left: $markers, wiring faults: $faults"
  return [expr {$markers + $faults}]
}

# Count the router's markers on the layout as it stands
proc count_route_markers {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  set count 0
  if {[file exists $report]} {
    set handle [open $report]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  return $count
}
