# Brail-IFU supply bumps

# Take the outline from the floorplan when run alone
if {![info exists die_width]} { source [lindex $argv 0] }

# Lay the bumps on a 50 um pitch for each rail, VSS 25 um off VDD in both axes
# A bump counts only if its 16 um pad lies on the die and clear of the notch.
set bump_pitch 50.0
set pad_half 8.0
set feed_offsets {-7 -5 -3 -1 1 3 5 7}
array set bump_points {VDD {} VSS {}}
foreach net {VDD VSS} start {25.0 50.0} {
  for {set x $start} {$x + $pad_half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start} {$y + $pad_half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$x - $pad_half < 0 || $y - $pad_half < 0} continue
      if {$x + $pad_half > $notch_x && $y + $pad_half > $notch_y} continue
      foreach offset $feed_offsets {
        lappend bump_points($net) [list $x [expr {$y + $offset}]]
      }
    }
  }
}

# Print the feed points as the sign-off configuration's power.sources
if {[info exists argv0] && [file tail $argv0] eq "bumps.tcl"} {
  foreach net {VDD VSS} {
    set points [lmap point $bump_points($net) { format {["M9", %.1f, %.1f]} {*}$point }]
    puts "sources.$net = \["
    foreach point $points { puts "  $point," }
    puts "\]"
  }
}
