# Brail-IFU top detailed route

set ::env(STAGE_DB) $::env(RESULTS_DIR)/7_groute.odb
source [file join [file dirname [info script]] corners.tcl]

# Lift the notch's M5 blockage clear of the corner ports
# The fill port and clk_core sit on M5 against the notch's lower edge, and a blockage that starts exactly there breaks
# end-of-line spacing and counts as a short at every one of those pins. A lift of 0.25 um still left two pins too
# close for sign-off's spacing to the blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set edge [expr {round($notch_y * $dbu)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m5 || [$box yMin] != $edge} continue
  set corners [list [$box xMin] [expr {$edge + round(0.5 * $dbu)}] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $m5 {*}$corners
  puts "Lifted the M5 blockage over the notch by 0.5 um"
}

# Block the free M5 tracks along the notch's edge
# Sign-off holds every M5 wire 0.072 um from the notch, as from any wide shape, and the lift let the router end
# wires 0.064 um short of the edge between the port pins (four markers on fill_req_addr and fill_req_tag nets). A
# blockage one track wide and 0.1 um tall is laid at the edge on every M5 track that carries no pin. Each stays one
# wire wide, so that the pin beside it needs only the narrow spacing of 0.024 um.
set pin_tracks {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5 && [$box yMax] == $edge} {
        dict set pin_tracks [expr {([$box xMin] + [$box xMax]) / 2}] 1
      }
    }
  }
}
if {[dict size $pin_tracks] == 0} { error "no M5 port pin found on the notch's lower edge" }

# Keep the notch's corner blocked down to its edge on M5, west of the first port pin
# The lift left the corner open too, and the router put a via stack there for the north request node's link to the
# hub, whose M5 patch ended 0.035 um below the notch: sign-off read an end-of-line and a spacing marker against the
# notch (spares-probe-27 and 34), and blocking the corner's track alone moved the stack one track west, with a corner
# spacing marker instead (spares-probe-35). No pin stands there, so the blockage can start at the edge.
set first_pin [tcl::mathfunc::min {*}[dict keys $pin_tracks]]
odb::dbObstruction_create $block $m5 [expr {round($notch_x * $dbu)}] $edge [expr {$first_pin - round(0.1 * $dbu)}] \
  [expr {$edge + round(0.5 * $dbu)}]
set half_width [expr {[$m5 getWidth] / 2}]
set depth [expr {round(0.1 * $dbu)}]
set blocked 0
foreach x [[$block findTrackGrid $m5] getGridX] {
  if {$x < round($notch_x * $dbu) + $half_width || $x > round($die_width * $dbu) - $half_width} continue
  if {[dict exists $pin_tracks $x]} continue
  odb::dbObstruction_create $block $m5 [expr {$x - $half_width}] [expr {$edge - $depth}] [expr {$x + $half_width}] $edge
  incr blocked
}
puts "Blocked $blocked free M5 tracks at the notch's edge beside [dict size $pin_tracks] port pins"

# Take off the grid's via stacks that stand within M5 spacing of a port pin
# Pins are placed clear of the strap columns, so this should find none. A stack that still lands within 0.08 um of an
# M5 pin (spacing and end-of-line spacing) would wall the pin in, so it goes whole, and every other stack stays to feed
# the edge rails.
set spacing [expr {round(0.08 * $dbu)}]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5} {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set removed 0
foreach net_name {VDD VSS} {
  set places {}
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      lappend shapes [list $sbox $centre]
      if {![$sbox isVia]} continue
      set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
      if {$m5 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
      foreach pin $pins {
        lassign $pin x_low y_low x_high y_high
        set gap_x [expr {max($x_low - [$sbox xMax], [$sbox xMin] - $x_high)}]
        set gap_y [expr {max($y_low - [$sbox yMax], [$sbox yMin] - $y_high)}]
        if {$gap_x < $spacing && $gap_y < $spacing} {
          dict set places $centre 1
          break
        }
      }
    }
  }
  foreach entry $shapes {
    lassign $entry sbox centre
    set layer [expr {[$sbox isVia] ? "" : [[$sbox getTechLayer] getName]}]
    if {[dict exists $places $centre] && $layer ni {M1 M2 M7 M8 M9}} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "Removed $removed grid shapes beside the ports"

# Route in detail on M2 to M7 along the saved guides
# M1 serves only the cells' pins, as in the kit's own flow. A router wire on M1 over a cell's pin left one
# V0.M1.AUX.3 marker in the column east of S7.
read_guides $::env(RESULTS_DIR)/7_groute.guide
detailed_route -output_drc $::env(RESULTS_DIR)/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Route again, first and ahead of their neighbours, the nets that the router led round a detour
source [file join [file dirname [info script]] detours.tcl]
route_detours_again $::env(RESULTS_DIR)/8_route_drc.rpt
if {[file size $::env(RESULTS_DIR)/8_route_drc.rpt] > 0} { error "the route left violations in 8_route_drc.rpt" }

# Check the antenna rules of the technology
check_antennas

write_db $::env(RESULTS_DIR)/8_route.odb
