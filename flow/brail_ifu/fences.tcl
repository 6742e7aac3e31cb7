# Fences of the top's units

# Put each loose cell into the fence that it stands in, then legalize
# Buffers that the repairs, the tree builder and the chains add join no group, and the legalizer keeps every cell
# out of a fence but its group's. Left so, a buffer put down inside a fence is moved to the nearest rows that no fence
# holds: on the repaired top of the release 1.3 flow (before this step), 811 such buffers stood in the spine between
# x 300 and 320 um, beside the inner strip's fence, where the router then left 907 violations, and the leaf buffers
# of slices 3 and 4, whose clock pins lie under that fence, were moved 50 and 150 um from the pins, which left slice
# 4's pin at 178.9 ps of slew. The hub's fence held under a tenth of its area. Each cell that no group holds and that
# is not fixed joins the fence whose box holds its centre, and keeps its place; a cell outside every fence stays loose.
proc join_fences {} {
  set block [ord::get_db_block]
  set boxes {}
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
