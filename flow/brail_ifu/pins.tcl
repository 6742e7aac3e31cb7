# Brail-IFU top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_depth 0.192

# Find the free M5 track nearest to x on an edge, or the next one east, clear of the grid's strap columns
# Each M7 strap meets the edge rails with a via stack whose M5 landing lies 0.05 um from the inner end of a pin under
# the strap, inside M5 spacing. Pins stay 0.1 um clear of every strap, so the stacks can stay and feed the edge rails.
proc free_m5_track {x edge_y forward} {
  global used_tracks m7_width m7_pitch m7_offset m7_spacing inset_x
  set track 0.048
  set offset 0.012
  set keep [expr {$m7_width / 2 + 0.012 + 0.1}]
  set first_strap [expr {$inset_x + $m7_offset}]
  set home [expr {round(($x - $offset) / $track)}]
  for {set step 0} {$step < 100} {incr step} {
    set indices [expr {$forward ? [list [expr {$home + $step}]] : [list [expr {$home + $step}] [expr {$home - $step}]]}]
    foreach index $indices {
      if {[info exists used_tracks($edge_y,$index)]} continue
      set candidate [expr {round(($offset + $index * $track) * 1000) / 1000.0}]
      set phase [expr {$candidate - $first_strap}]
      set phase [expr {$phase - floor($phase / $m7_pitch) * $m7_pitch}]
      set clear 1
      foreach centre [list 0 [expr {$m7_width + $m7_spacing}] $m7_pitch] {
        if {abs($phase - $centre) < $keep} { set clear 0 }
      }
      if {$clear} {
        set used_tracks($edge_y,$index) 1
        return $candidate
      }
    }
  }
  error "no free M5 track near $x um on the edge at $edge_y um"
}

# Put a port on a vertical layer at the die's south or north edge, or on the notch's lower edge
proc place_port {name layer x edge_y side {forward 0}} {
  global pin_depth
  if {$layer eq "M5"} { set x [free_m5_track $x $edge_y $forward] }
  set y [expr {$side eq "above" ? $edge_y + $pin_depth / 2 : $edge_y - $pin_depth / 2}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list [expr {$layer eq "M3" ? 0.018 : 0.024}] $pin_depth]
  return $x
}

# Spread ports evenly over a stretch of an edge, on the layer's tracks
proc spread_ports {names layer x_low x_high edge_y side} {
  set offset [expr {$layer eq "M3" ? 0.009 : 0.012}]
  set track [expr {$layer eq "M3" ? 0.036 : 0.048}]
  set count [llength $names]
  set step [expr {max(1, int(($x_high - $x_low) / $track / max(1, $count)))}]
  set first [expr {int(ceil(($x_low - $offset) / $track))}]
  foreach name $names {
    set x [place_port $name $layer [expr {$offset + $first * $track}] $edge_y $side 1]
    set first [expr {round(($x - $offset) / $track) + $step}]
  }
}

# Collect the top ports by interface
set engine {}
set corner {}
set leg_end {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(issue|redirect|release)_} $name]} {
    lappend engine $bterm
  } elseif {[regexp {^fill_} $name] || $name eq "clk_core"} {
    lappend corner $name
  } else {
    lappend leg_end $name
  }
}

# Face each engine port to its slice pin on the outer edge
# A port that reaches its slice through a buffer falls back to its place in the bus, from slice i at index i.
set unmatched {}
foreach bterm $engine {
  set name [$bterm getName]
  set net [$bterm getNet]
  set target ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "ifu_slice"} { set target $iterm }
    }
  }
  if {$target eq ""} { lappend unmatched $name; continue }
  set box [$target getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[[$target getInst] getOrient] eq "R0"} {
    place_port $name M5 $x 0 above
  } else {
    place_port $name M5 $x $die_height below
  }
}
foreach name $unmatched {
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }
  set width [llength [lsearch -all -regexp [lmap bterm $engine { $bterm getName }] "^${bus}(\\\[|$)"]]
  set index [expr {$bit / max(1, $width / 8)}]
  lappend spread($index) $name
}
foreach index [array names spread] {
  set x_low [expr {$west_margin + ($index < 5 ? $index : $index - 5) * $pitch_x + 0.5}]
  set edge_y [expr {$index < 5 ? 0 : $die_height}]
  spread_ports [lsort -dictionary $spread($index)] M3 $x_low [expr {$x_low + $slice_width - 1.0}] $edge_y [expr {$index < 5 ? "above" : "below"}]
}
puts "Engine ports: [expr {[llength $engine] - [llength $unmatched]}] facing their slice pins, [llength $unmatched] by bus index"

# Put the fill port and the core clock at the inner corner, on the notch's lower edge
set corner_order {}
foreach pattern {clk_core fill_rsp_valid fill_rsp_tag* fill_rsp_data* fill_rsp_credit fill_req_*} {
  foreach name [lsort -dictionary [lsearch -all -inline -glob $corner $pattern]] {
    if {$name ni $corner_order} { lappend corner_order $name }
  }
}
spread_ports $corner_order M5 [expr {$notch_x + 0.5}] [expr {$notch_x + 0.5 + 0.192 * [llength $corner_order]}] $notch_y below
puts "Inner corner ports: [llength $corner_order]"

# Put launch, register, reset and test ports at the short leg's end, on M3 between the M5 engine pins
set register_group [lsort -dictionary [concat [lsearch -all -inline -glob $leg_end csr_*] [lsearch -all -inline -regexp $leg_end {^(clk_reg|rst_reg_n)$}]]]
set launch_group [lsort -dictionary [lsearch -all -inline -glob $leg_end launch_*]]
set test_group [lsort -dictionary [lsearch -all -inline -regexp $leg_end {^(rst_core_n|scan_en|test_mode|scan_in.*|scan_out.*)$}]]
set placed_groups [concat $register_group $launch_group $test_group]
foreach name $leg_end {
  if {$name ni $placed_groups} { error "port $name has no place in the floorplan" }
}
foreach group [list $register_group $launch_group $test_group] position {0 1 2} {
  set x_low [expr {$west_margin + $position * $pitch_x + 1.0}]
  spread_ports $group M3 $x_low [expr {$x_low + $slice_width - 2.0}] $die_height below
}
puts "Short leg ports: [llength $placed_groups]"
