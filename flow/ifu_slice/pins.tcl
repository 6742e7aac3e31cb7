# Slice pins at fixed positions
#
# The slice is placed eight times in the top, so its abstract must not move when the netlist changes. Every pin has a
# fixed place on an M5 track of the north or south edge, computed here from the interface order alone, and this script
# writes the table of those places beside the layout, where the floorplan check compares the abstract with it.
#
# North edge, facing the spine: the low half of the fill data, then warp launch, the warp state, clock, reset, test and
# counter pins, then the fill control and the high half of the fill data. Each half of the fill data lies above the
# data RAM that it writes. South edge, facing the engine: redirect, miss request, issue and release, each by bit.
#
# The top places the slices 102.384 um apart, with its M7 straps every 2.133 um from 1.5 um inside each slice. The via
# stacks that join those straps to the spine's rails fill the M5 track under each strap, so no pin stands within
# 0.384 um of a strap centre, and every pin's wire runs straight into the top on its own M5 track.

set die_width 97.74
set die_height 91.8
set pin_depth 0.192
set pin_width 0.024
set m5_offset 0.012
set m5_pitch 0.048
set min_tracks 2
set strap_first 1.5
set strap_pair 2.132
set strap_pitch 4.266
set strap_keep 0.384

# Bits of a bus in ascending order
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

set north_order [concat \
  [bus fill_data 128] \
  launch_valid [bus launch_warp 3] [bus launch_pc 44] \
  [bus warp_free 8] [bus resident 8] busy \
  clk_core rst_n scan_en test_mode [bus scan_in 4] [bus scan_out 4] \
  prefetch_enable invalidate_req invalidate_ack error_kind count_issue count_miss count_stall \
  fill_valid [bus fill_entry 3] fill_done \
  [lmap bit [bus fill_data 256] { expr {[regexp {\[(\d+)\]} $bit -> index] && $index >= 128 ? $bit : [continue]} }]]

set south_order [concat \
  redirect_valid [bus redirect_warp 3] [bus redirect_pc 44] \
  miss_valid miss_ready miss_prefetch [bus miss_entry 3] [bus miss_addr 41] \
  issue_valid issue_ready [bus issue_warp 3] issue_first issue_last issue_end issue_empty issue_redirected \
  [bus issue_dep_set 8] [bus issue_data 128] \
  release_valid [bus release_warp 3] [bus release_dep 8] release_end]

# Edge stretches: the north pins stay between the data RAMs, the south ones 4 um from the corners
set stretches [dict create \
  north [list 19.8 [expr {$die_width - 19.8}] $die_height $north_order] \
  south [list 5.08 [expr {$die_width - 5.08}] 0.0 $south_order]]

# True if an M5 track lies clear of every top strap
proc clear_of_straps {x} {
  global strap_first strap_pair strap_pitch strap_keep
  set phase [expr {$x - $strap_first}]
  set phase [expr {$phase - floor($phase / $strap_pitch) * $strap_pitch}]
  foreach centre [list 0 $strap_pair $strap_pitch] {
    if {abs($phase - $centre) < $strap_keep} { return 0 }
  }
  return 1
}

# Spread the pins of an edge evenly over the free tracks of its stretch, in order from west to east
set table [open $::env(RESULTS_DIR)/pin_table.tsv w]
puts $table "# Slice pin table written by flow/ifu_slice/pins.tcl: name, side, layer, x and y of the pin centre in um"
set block [ord::get_db_block]
set placed 0
dict for {side stretch} $stretches {
  lassign $stretch x_low x_high edge_y names
  set free {}
  for {set index [expr {int(ceil(($x_low - $m5_offset) / $m5_pitch))}]} {$m5_offset + $index * $m5_pitch <= $x_high} {incr index} {
    set x [expr {$m5_offset + $index * $m5_pitch}]
    if {[clear_of_straps $x]} { lappend free $index }
  }
  set count [llength $names]
  if {$count * $min_tracks > [llength $free]} {
    error "the $side edge has [llength $free] free tracks for $count pins"
  }
  set last -1000
  set position 0
  foreach name $names {
    set index [lindex $free [expr {int(double($position) * [llength $free] / $count)}]]
    if {$index - $last < $min_tracks} { error "pin $name stands closer than $min_tracks tracks to its neighbour" }
    set last $index
    incr position
    if {[$block findBTerm $name] eq "NULL"} { error "the slice has no port $name" }
    set x [expr {round(($m5_offset + $index * $m5_pitch) * 1000) / 1000.0}]
    set y [expr {$edge_y > 0 ? $edge_y - $pin_depth / 2 : $pin_depth / 2}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list $pin_width $pin_depth]
    puts $table [format "%s\t%s\tM5\t%.3f\t%.3f" $name $side $x $y]
    incr placed
  }
  puts [format "%s edge: %d pins on %d free tracks from %.3f to %.3f um" $side $count [llength $free] $x_low $x_high]
}
close $table

# Every signal port must have its place
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
}
if {$ports != $placed} { error "the pin table places $placed of the slice's $ports ports" }
