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
