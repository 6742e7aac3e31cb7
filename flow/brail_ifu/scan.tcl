# Brail-IFU top scan chains

set ::env(STAGE_DB) $::env(RESULTS_DIR)/3_place.odb
source [file join [file dirname [info script]] load.tcl]
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
  flow_hook_constraints
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Sort the top's flops by clock domain while the timer still knows them
# The slices are registers of clk_core too, and keep their own chains.
array set domain {}
foreach clock {clk_core clk_reg} chain {32 33} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} continue
    set domain([$inst getName]) $chain
  }
}

# Find the net that carries scan_en to the clock gates
set scan_enable [[[$block findBTerm scan_en] getNet] getITerms]
set scan_enable [[[lindex $scan_enable 0] getInst] findITerm Y]
set scan_enable [$scan_enable getNet]

# Swap each flop for the scan flop of the same size and Vt
# The odb swap refuses masters with more pins, so the flop is made anew with its name, place, fence and nets.
set swapped 0
array set members {32 {} 33 {}}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  if {![info exists domain($name)]} { error "$name is on no clock of the top" }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set group [$inst getGroup]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation $x $y
  $scan setPlacementStatus PLACED
  if {$group ne "NULL"} { $group addInst $scan }
  lappend members($domain($name)) $scan
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Keep each synchronizer's first stage right ahead of its second
# A first stage then feeds only its own second stage, in shift mode too, and it never ends a chain.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach chain {32 33} {
  set units {}
  set seconds {}
  foreach inst $members($chain) {
    if {[regexp {^(.*)/stage2\$_DFF_P_$} [$inst getName] -> prefix]} { lappend seconds $prefix }
  }
  foreach inst $members($chain) {
    set name [$inst getName]
    if {[regexp {^(.*)/stage([12])\$_DFF_P_$} $name -> prefix stage] && $prefix in $seconds} {
      if {$stage == 2} continue
      set unit [list $inst [$block findInst "$prefix/stage2\$_DFF_P_"]]
    } else {
      set unit [list $inst]
    }
    set clock [[[lindex $unit 0] findITerm CLK] getNet]
    lappend units [concat [centre [lindex $unit 0]] [list $unit [expr {$clock eq "NULL" ? "" : [$clock getName]}]]]
  }
  set chain_units($chain) $units
}

# Order each chain by nearest neighbour from its scan_in pin, one clock net after another
# A link between flops behind different clock gates spans their skew, and ordered by place alone nearly every link
# in the register block needed a hold buffer, 5,700 in all, which overflowed the north strip. A chain now finishes
# the flops of one clock net before it moves on to the nearest flop of the next.
foreach chain {32 33} {
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set left $chain_units($chain)
  set order {}
  set clock [lindex $left 0 3]
  while {[llength $left]} {
    set best_index 0
    set best_distance inf
    set index 0
    foreach unit $left {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y) + ([lindex $unit 3] ne $clock ? 1e12 : 0)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    set unit [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    set order [concat $order [lindex $unit 2]]
    set clock [lindex $unit 3]
    lassign [centre [lindex $unit 2 end]] x y
  }
  set orders($chain) $order
}

# Return the net on an output pin, making one if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
  }
  $iterm getNet
}

# Put a port buffer two microns inside its pin, in the fence of the strip
proc place_at_port {inst port_name} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMin] - 2 * [$block getDbUnitsPerMicron]}]
  $inst setPlacementStatus PLACED
  [$block findGroup north] addInst $inst
}

foreach chain {32 33} {
  set order $orders($chain)

  # Drive the first flop from scan_in through a port buffer
  set port_name "scan_in\[$chain\]"
  set port [$block findBTerm $port_name]
  set head [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  [$head findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$head findITerm Y] connect $net
  [[lindex $order 0] findITerm SI] connect $net
  place_at_port $head $port_name

  # Link each flop's QN to the next flop's SI
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    [$next findITerm SI] connect [output_net $previous QN]
  }

  # Take scan_out off its tie and drive it from the last flop through a port buffer
  set port_name "scan_out\[$chain\]"
  set port [$block findBTerm $port_name]
  set old_net [$port getNet]
  set old_driver [[lindex [$old_net getITerms] 0] getInst]
  set tie_net [[$old_driver findITerm A] getNet]
  odb::dbInst_destroy $old_driver
  set tail [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$tail findITerm A] connect [output_net [lindex $order end] QN]
  [$tail findITerm Y] connect $old_net
  place_at_port $tail $port_name
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  # Report the chain and its ends
  puts "Chain $chain: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  set length 0
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    lassign [centre $previous] x1 y1
    lassign [centre $next] x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  puts [format "Chain %d: %.0f um of links" $chain [expr {$length / double($dbu)}]]
}

# Stop on a chain that ends on a synchronizer's first stage
foreach chain {32 33} {
  if {[string match */stage1* [[lindex $orders($chain) end] getName]]} { error "chain $chain ends on a synchronizer's first stage" }
}

# Take out the repair buffers of placement and buffer every long net again
# The slew repair of placement strung long nets with chains of small buffers, at about four times the delay per
# millimetre that repeaters reach, and the reset and the slices' status wires across the L missed setup by 230 ps.
set repair_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^(load_slew|wire|rebuffer|split)[0-9]+$} [$inst getName]]} { lappend repair_buffers [$inst getName] }
}
puts "Removing [llength $repair_buffers] repair buffers"
if {[llength $repair_buffers]} { remove_buffers {*}$repair_buffers }

# Legalize the wider flops, then buffer the scan enable, the long links and the long nets
legalize
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin 30
legalize
check_placement

# Buffer the scan enable's and test mode's trees again with room for the routes
source [file join [file dirname [info script]] test_trees.tcl]
buffer_test_trees

estimate_parasitics -placement
report_worst_slack -max -digits 1

write_db $::env(RESULTS_DIR)/4_scan.odb
