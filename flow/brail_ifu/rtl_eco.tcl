# Brail-IFU top netlist change on the routed layout

set ::env(STAGE_DB) $::env(ECO_BASE_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] fences.tcl]
set block [ord::get_db_block]

# List every cell with its master, place and signal pins
proc cell_census {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
  }
  return $cells
}
proc is_register {master} { regexp {^(SDF|DFF|ICG|fake)} $master }

# Compare the layout with the synthesized netlist of the current RTL
set before [cell_census]
set after [flow_hook_netlist_trial $::env(NETLIST) cell_census]

# Keep the logic edits alone
# Cells that come, other than tie cells on ports, cells of synthesis that go, and the pins of staying logic cells that
# move to another net. Registers are left as they stand: the trial turns the scan flops back into plain ones and drops
# their scan wiring and the buffers on it, which the layout keeps.
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set added {}
dict for {name cell} $after {
  if {[dict exists $before $name]} continue
  lassign $cell master x y pins
  if {[string match TIE* $master] && [lindex $pins 1] in $ports} continue
  lappend added $name
}
set removed {}
dict for {name cell} $before {
  if {[dict exists $after $name] || [is_register [lindex $cell 0]]} continue
  if {![regexp {(^|/)_[0-9]+_$} $name]} continue
  lappend removed $name
}
set moved {}
dict for {name cell} $before {
  if {![dict exists $after $name] || [is_register [lindex $cell 0]]} continue
  set pins_before [lindex $cell 3]
  dict for {pin net} [lindex [dict get $after $name] 3] {
    if {[dict exists $pins_before $pin] && [dict get $pins_before $pin] ne $net} { lappend moved $name $pin $net }
  }
}

# Stop where a register comes, goes or takes another signal, which this stage does not make
# The trial unbuffers the registers' pins, so a pin counts as moved only if its net in the layout, traced back
# through buffers, is not the net the trial gives it.
proc buffered_source {cells driver_of net} {
  while {[dict exists $driver_of $net]} {
    set name [dict get $driver_of $net]
    lassign [dict get $cells $name] master x y pins
    if {![string match BUF* $master]} break
    set net [dict get $pins A]
  }
  return $net
}
set driver_of [dict create]
dict for {name cell} $before {
  lassign $cell master x y pins
  foreach {pin net} $pins { if {$pin in {Y Q QN GCLK}} { dict set driver_of $net $name } }
}
dict for {name cell} $before {
  if {![is_register [lindex $cell 0]]} continue
  if {![dict exists $after $name]} { error "register $name goes in the new netlist" }
  set pins_before [lindex $cell 3]
  dict for {pin net} [lindex [dict get $after $name] 3] {
    if {$pin in {SI SE} || ![dict exists $pins_before $pin]} continue
    set old [dict get $pins_before $pin]
    if {$old ne $net && [buffered_source $before $driver_of $old] ne [buffered_source $before $driver_of $net]} {
      error "register pin $name/$pin moves from $old to $net in the new netlist"
    }
  }
}
dict for {name cell} $after {
  if {[is_register [lindex $cell 0]] && ![dict exists $before $name]} { error "register $name comes in the new netlist" }
}
puts "Netlist change: [llength $added] cells come, [llength $removed] go, [expr {[llength $moved] / 3}] pins move"
if {[llength $added] + [llength $removed] + [llength $moved] == 0} { error "the netlist changes no logic of the layout" }

# Route the change incrementally on the layout's own guides
read_guides $::env(ECO_BASE_GUIDE)
global_route -start_incremental

# Take off the cells that go
foreach name $removed {
  set inst [$block findInst $name]
  puts "  removed $name ([[$inst getMaster] getName])"
  foreach iterm [$inst getITerms] { $iterm disconnect }
  odb::dbInst_destroy $inst
}

# Place the new cells where the trial put them and wire them
proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}
foreach name $added {
  lassign [dict get $after $name] master x y pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins { [$inst findITerm $pin] connect [net_named $net] }
  puts "  added $name ($master) at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]): $pins"
}
foreach {name pin net} $moved {
  set iterm [[$block findInst $name] findITerm $pin]
  set old [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [net_named $net]
  if {[set wire [[$block findNet $old] getWire]] ne "NULL"} { odb::dbWire_destroy $wire }
  puts "  moved $name/$pin from $old to $net"
}

# Drop the wires of the nets that changed drivers or loads, so the route takes them again
foreach name [concat $added $removed] {
  if {[dict exists $after $name]} { set pins [lindex [dict get $after $name] 3] } else { set pins [lindex [dict get $before $name] 3] }
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_connect

# Legalize the new cells in their fences and route them
legalize
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $::env(RESULTS_DIR)/8_route.odb
