# Fences of the top's units

# Put each loose cell into the fence that it stands in, then legalize
# Buffers that the repairs, the tree builder and the chains add join no group, and the legalizer keeps every cell
# out of a fence but its group's. Left so, a buffer put down inside a fence is moved to the nearest rows that no fence
# holds: on the repaired top of the release 1.3 flow (before this step), 811 such buffers stood in the spine between
# x 300 and 320 um, beside the inner strip's fence, where the router then left 907 violations, and the leaf buffers
# of slices 3 and 4, whose clock pins lie under that fence, were moved 50 and 150 um from the pins, which left slice
# 4's pin at 178.9 ps of slew. The hub's fence held under a tenth of its area. Each cell that no group holds and that
# is not fixed joins the fence whose box holds its centre, and keeps its place; a cell outside every fence stays loose.
# Cells in the junction join the hub's fence, as below.
#
# The spine's last 20 um west of the notch, the junction where the spine, the column east of S7, the inner strip and
# the channel between S2 and S3 meet, is the only way between the hub and column and the six western slices. Its
# rows held 813 loose buffers (65% of their area) on the release 1.3 flow's top, most of them on the launch unit's
# nets to slices 3 and 4 and to the south strip, and their pins took the tracks that the buses need: the router led
# the hub's fill_data bits round 300 um detours, and four ECO rounds left up to 36 pins over a slew limit. A placement
# blockage keeps the placer off those rows, and a loose cell that lands there joins the hub's fence, whose rows beside
# it are a tenth used, so that the legalizer moves it east into them. The blockage is soft, since the rows' fixed tap
# cells stand under it.
set junction_box [list [expr {$notch_x - 20.0}] [expr {$south_y + $slice_height}] $notch_x $north_y]
proc block_junction {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::junction_box x_low y_low x_high y_high
  set blockage [odb::dbBlockage_create $block [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]]
  $blockage setSoft
  puts [format "Soft placement blockage over the junction: (%.3f %.3f) to (%.3f %.3f)" $x_low $y_low $x_high $y_high]
}

# Keep the spine free of cells where a channel between slices crosses it
# Every wire between the north and the south strip that does not take the column turns into the spine there, and the
# repair's buffers on those wires gathered at the crossing: in the clean build of commit 9cf8060 the spine between
# x 200 and 220 um held 718 loose cells, and the global route stopped with 503 gcell edges over capacity, up to 157%
# at (215.5, 115.1) um, the crossing of the channels S1-S2 and S6-S7. Hard placement blockages cover each crossing,
# 10 um either side of the channel and 15 um into each channel's end, row by row between the fixed tap cells, so
# that the legalizer moves the cells put there to the free rows beside it. The junction east of S7 is handled above.
# The blockages serve the placement and its repairs only, and are taken off before the clock tree: kept for the tree,
# they moved its buffers off the trunk's way along the spine, and the top's mean register arrival rose from 525.7 ps
# (clean-build-1) to 557.9 ps, with 20.4 mm of tree wire against 16.0 mm (spares-probe-19).
set crossing_blockages {}
proc open_crossings {} {
  foreach blockage $::crossing_blockages { odb::dbBlockage_destroy $blockage }
  puts "Placement blockages over the channel crossings taken off: [llength $::crossing_blockages]"
  set ::crossing_blockages {}
}
proc block_crossings {} {
  global west_margin pitch_x slice_width south_y slice_height north_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} { lappend fixed [$inst getBBox] }
  }
  set pieces 0
  foreach k {0 1} {
    set channel_low [expr {$west_margin + $k * $pitch_x + $slice_width}]
    set channel_high [expr {$west_margin + ($k + 1) * $pitch_x}]
    set x_low [expr {round(($channel_low - 10.0) * $dbu)}]
    set x_high [expr {round(($channel_high + 10.0) * $dbu)}]
    set y_low [expr {round(($south_y + $slice_height - 15.0) * $dbu)}]
    set y_high [expr {round(($north_y + 15.0) * $dbu)}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $y_low || [$box yMax] > $y_high || [$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
      set start [expr {max([$box xMin], $x_low)}]
      set end [expr {min([$box xMax], $x_high)}]
      set cuts {}
      foreach cell $fixed {
        if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax] || [$cell xMax] <= $start || [$cell xMin] >= $end} continue
        lappend cuts [list [$cell xMin] [$cell xMax]]
      }
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_low cut_high
        if {$cut_low > $start} {
          lappend ::crossing_blockages [odb::dbBlockage_create $block $start [$box yMin] $cut_low [$box yMax]]
          incr pieces
        }
        set start [expr {max($start, $cut_high)}]
      }
      if {$end > $start} {
        lappend ::crossing_blockages [odb::dbBlockage_create $block $start [$box yMin] $end [$box yMax]]
        incr pieces
      }
    }
    puts [format "Placement blockages over the crossing of the channel at x %.3f to %.3f um: %d pieces so far" \
      $channel_low $channel_high $pieces]
  }
}

proc join_fences {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  lassign $::junction_box x_low y_low x_high y_high
  lappend boxes [list [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] [expr {round($x_high * $dbu)}] \
    [expr {round($y_high * $dbu)}] [$block findGroup hub]]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach entry $boxes {
      lassign $entry x_low y_low x_high y_high group
      if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
        $group addInst $inst
        dict incr joined [$group getName]
        break
      }
    }
  }
  set text [lmap name [lsort [dict keys $joined]] { format "%s %d" $name [dict get $joined $name] }]
  puts "Loose cells joined to the fence they stand in: [expr {[llength $text] ? [join $text {, }] : {none}}]"
}

proc legalize {} {
  join_fences
  detailed_placement
}
