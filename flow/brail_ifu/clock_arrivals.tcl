# Brail-IFU top clock arrival at one corner

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(ARRIVAL_ROUTE)]} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Read the slices' own insertion delay at this corner
set handle [open [regsub {\.lib$} [lindex $::env(SLICE_LIBS) 0] {_latency.txt}]]
regexp {clk_core ([0-9.]+) ps} [read $handle] -> latency
close $handle

# Sort the register arrivals by level
set slices {}
set top {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "ifu_slice"} {
    lappend slices [expr {$arrival + $latency}]
  } else {
    lappend top $arrival
  }
}
set slices [lsort -real $slices]
set top [lsort -real $top]
set all [lsort -real [concat $slices $top]]
puts [format "Clock arrival at %s: slices %.1f to %.1f ps (mean a slice, %.1f ps inside), top %.1f to %.1f ps, spread %.1f ps" \
  $::env(ARRIVAL_CORNER) [lindex $slices 0] [lindex $slices end] $latency [lindex $top 0] [lindex $top end] \
  [expr {[lindex $all end] - [lindex $all 0]}]]

# Report each clock gate's registers, latest first
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}
if {[info exists ::env(ARRIVAL_GATES)]} {
  set rows {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set values {}
    foreach name [registers_below [[$gate findITerm GCLK] getNet]] {
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {$arrival ne ""} { lappend values $arrival }
    }
    if {![llength $values]} continue
    lappend rows [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values] [$gate getName]]
  }
  foreach row [lsort -real -decreasing -index 0 $rows] {
    puts [format "Gate at %s: %.1f ps, %d registers, %s" $::env(ARRIVAL_CORNER) {*}$row]
  }
}
