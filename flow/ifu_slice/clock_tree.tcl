# Slice clock tree

source [file join [file dirname [info script]] corners.tcl]
open_stage placed 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stand the root gate and the pin gate right under the clock pin
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set top_row [expr {[$core yMax] - 2 * 270}]
foreach {name offset} {u_clock_ctrl.u_gate.u_cell -1.5 u_pin_gate.u_cell 1.0} {
  set gate [$block findInst $name]
  $gate setLocation [expr {$pin_x + round($offset * $dbu)}] $top_row
  $gate setPlacementStatus PLACED
}
detailed_placement
foreach name {u_clock_ctrl.u_gate.u_cell u_pin_gate.u_cell} {
  set gate [$block findInst $name]
  $gate setPlacementStatus FIRM
  puts "$name at [expr {[lindex [$gate getLocation] 0] / double($dbu)}] [expr {[lindex [$gate getLocation] 1] / double($dbu)}]"
}

# Take the SRAM clock pins off the gated clock, so that the tree builder puts them on no macro tree of their own
set gated_net [[[$block findInst u_clock_ctrl.u_gate.u_cell] findITerm GCLK] getNet]
set macro_clocks {}
foreach iterm [$gated_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "Took [llength $macro_clocks] SRAM clock pins off [$gated_net getName]"

# Build the tree at 60 ps of slew at the slow corner, which keeps the typical corner well under its 60 ps limit
estimate_parasitics -placement
build_clock_tree 60 20 -root_buf BUFx12f_ASAP7_75t_R -apply_ndr root_only \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Find the leaf nets of the gated register tree
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}
set leaves [leaf_nets $gated_net]
puts "The gated tree has [llength $leaves] leaf nets"

# Give each SRAM a leaf buffer of its own, beside its clock pins and fed like the nearest register leaf.
# An SRAM clock pin loads a leaf like 40 flops, so a shared leaf would come late for its registers, and a clause buffer has two.
set sram_pins {}
foreach iterm $macro_clocks {
  dict lappend sram_pins [$iterm getInst] $iterm
}
set index 0
dict for {sram pins} $sram_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest ""
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest [$driver getInst]
        set nearest_distance $distance
      }
    }
  }
  set master [$nearest getMaster]
  if {[llength $pins] > 1} {
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  }
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # Stand the buffer in the channel that the pins face, clear of the keep-out
  set box [$sram getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set buffer_x [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set buffer_x [expr {[$box xMax] + 2 * $dbu}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s: %d clock pins on %s, fed beside %s" [$sram getName] [llength $pins] [$buffer getName] [$nearest getName]]
  incr index
}
global_connect

# Even out the leaves that took the SRAM pins, then legalize the tree's cells
estimate_parasitics -placement
even_clock_tree 60 20
detailed_placement
check_placement

# Read the budgets again against the built tree
set ::clock_tree_built 1
read_sdc constraints/ifu_slice_flow.sdc
estimate_parasitics -placement
report_stage 7_cts
report_clock_latency
report_clock_skew

write_db $results/7_cts.odb
