# Slice ECO on the routed database

source [file join [file dirname [info script]] corners.tcl]
open_stage 10_route
foreach corner {slow fast} {
  read_spef -corner $corner $results/10_route.spef
}

set block [ord::get_db_block]

# Count the misses that the round must mend: setup, hold inside its 10 ps, slew, load and fan-out
proc misses {} {
  set count 0
  foreach scene [sta::scenes] {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < 0} {
      incr count
    }
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < 10} {
      incr count
    }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  incr count [sta::max_fanout_violation_count]
  return $count
}

# Describe each signal net by its pins and their cells' masters and places
proc net_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set missed [misses]
puts "Misses before the ECO: $missed"
if {$missed} {
  set before [net_shapes $block]

  # Repair on the extracted wires, legalizing only what the repair adds or resizes
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 10
  detailed_placement
  check_placement

  # Take the wires off every net whose pins changed, so that the router lays them again
  set rerouted 0
  dict for {name pins} [net_shapes $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "Routing $rerouted changed nets again"
  global_route -end_incremental
  detailed_route -output_drc $results/reports/11_eco_drc.rpt -top_routing_layer M6 -verbose 1
  if {[finish_routing]} {
    error "the ECO's routing left markers or wiring faults"
  }
}

write_db $results/11_eco.odb

extract_corners $results/11_eco.spef
report_stage 11_eco
puts "Misses after the ECO: [misses]"
