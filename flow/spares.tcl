# Spare cell groups

# Each group is one tie cell and the gates and flops that a metal-only change most often needs.
# The kit has no two-input multiplexer, so the AO22 with one of the inverters on its select serves as one.
set spare_cells {
  inv_0 INVx1 inv_1 INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai22 OAI22x1
  ao22 AO22x1 xor2 XOR2x2 flop_0 SDFHx1 flop_1 SDFHx1
}
set spare_tie TIELOx1
set spare_bin 10.0

proc spare_master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} { error "no master for spare cell $cell" }
  return $master
}

# List the centres of the movable cells, in microns
proc cell_centres {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set centres {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    lappend centres [expr {([$cell xMin] + [$cell xMax]) / 2 / $dbu}] [expr {([$cell yMin] + [$cell yMax]) / 2 / $dbu}]
  }
  return $centres
}

# Count the centres that lie in a box
proc cells_in_box {centres box} {
  lassign $box x_low y_low x_high y_high
  set count 0
  foreach {x y} $centres {
    if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} { incr count }
  }
  return $count
}

# Share the groups among the regions by weight, at least one each, the rest by largest remainder
proc share_spare_groups {total weights} {
  set regions [dict keys $weights]
  set left [expr {$total - [llength $regions]}]
  if {$left < 0} { error "$total spare groups cannot cover [llength $regions] regions" }
  set sum [tcl::mathop::+ 0.0 {*}[dict values $weights]]
  set shares {}
  set remainders {}
  foreach region $regions {
    set exact [expr {$sum > 0 ? $left * [dict get $weights $region] / $sum : 0.0}]
    dict set shares $region [expr {1 + int(floor($exact))}]
    lappend remainders [list $region [expr {$exact - floor($exact)}]]
  }
  set given [tcl::mathop::+ {*}[dict values $shares]]
  foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $total} break
    dict incr shares [lindex $entry 0]
    incr given
  }
  return $shares
}

# Open row intervals of one row inside x_low to x_high, clear of the taken boxes, all in database units
proc free_intervals {row x_low x_high taken} {
  set box [$row getBBox]
  set x_low [expr {max($x_low, [$box xMin])}]
  set x_high [expr {min($x_high, [$box xMax])}]
  if {$x_high <= $x_low} { return {} }
  set intervals [list [list $x_low $x_high]]
  foreach blocked $taken {
    lassign $blocked b_x_low b_y_low b_x_high b_y_high
    if {$b_y_high <= [$box yMin] || $b_y_low >= [$box yMax] || $b_x_high <= $x_low || $b_x_low >= $x_high} continue
    set cut {}
    foreach interval $intervals {
      lassign $interval low high
      if {$b_x_high <= $low || $b_x_low >= $high} { lappend cut $interval; continue }
      if {$b_x_low > $low} { lappend cut [list $low $b_x_low] }
      if {$b_x_high < $high} { lappend cut [list $b_x_high $high] }
    }
    set intervals $cut
  }
  return $intervals
}

# Place the groups of one region over its boxes where its cells are, and return the placed groups
# The boxes are cut into bins of about spare_bin microns, weighted by the cells at their centres (bin_weight may scale
# that). A group goes to every count-th part of the summed weight along a serpentine walk of the bins, and then to an
# open row place in its bin with few placed cells around it, near the bin's centre.
proc place_spare_groups {region boxes count keepouts {flops_later 0} {bin_weight ""}} {
  global spare_cells spare_tie spare_bin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set centres [cell_centres]

  # Take the fixed cells and the keep-outs out of the rows
  # Two sites are kept beside every fixed cell, so that a placement padding never makes a group and a tap overlap.
  set gap [expr {2 * $site}]
  set taken [lmap box $keepouts { lmap value $box { expr {round($value * $dbu)} } }]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set cell [$inst getBBox]
    lappend taken [list [expr {[$cell xMin] - $gap}] [$cell yMin] [expr {[$cell xMax] + $gap}] [$cell yMax]]
  }

  # Find the group's width and its cells' masters
  set members [concat [list tie $spare_tie] $spare_cells]
  set width 0
  foreach {kind cell} $members { incr width [[spare_master $cell] getWidth] }

  # Weigh the bins by the cells at their centres
  set bins {}
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    set columns [expr {max(1, round(($x_high - $x_low) / $spare_bin))}]
    set lines [expr {max(1, round(($y_high - $y_low) / $spare_bin))}]
    set step_x [expr {($x_high - $x_low) / $columns}]
    set step_y [expr {($y_high - $y_low) / $lines}]
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        set walk [expr {$line % 2 ? $columns - 1 - $column : $column}]
        set bin [list [expr {$x_low + $walk * $step_x}] [expr {$y_low + $line * $step_y}] \
          [expr {$x_low + ($walk + 1) * $step_x}] [expr {$y_low + ($line + 1) * $step_y}]]
        set weight [cells_in_box $centres $bin]
        if {$bin_weight ne ""} { set weight [expr {$weight * [{*}$bin_weight $bin]}] }
        lappend bins [list $bin $weight $box]
      }
    }
  }
  set sum [tcl::mathop::+ 0.0 {*}[lmap entry $bins { lindex $entry 1 }]]
  if {$sum == 0} { set bins [lmap entry $bins { list [lindex $entry 0] 1 [lindex $entry 2] }]; set sum [llength $bins] }

  # Pick a bin at the middle of every count-th part of the weight
  set targets {}
  set reached 0.0
  set next [expr {$sum / $count / 2}]
  foreach entry $bins {
    set reached [expr {$reached + [lindex $entry 1]}]
    while {[llength $targets] < 2 * $count && $reached >= $next} {
      lappend targets [lindex $entry 0] [lindex $entry 2]
      set next [expr {$next + $sum / $count}]
    }
  }

  # Weigh the placed cells by row and micron, for the choice of place in a bin
  set density [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    dict incr density "[expr {[$cell yMin] / $row_height}],[expr {[$cell xMin] / $dbu}]" [$cell getDX]
  }

  set placed {}
  set index 0
  foreach {bin box} $targets {
    lassign [lmap value $bin { expr {round($value * $dbu)} }] bin_x_low bin_y_low bin_x_high bin_y_high
    lassign [lmap value $box { expr {round($value * $dbu)} }] box_x_low box_y_low box_x_high box_y_high
    set centre_x [expr {($bin_x_low + $bin_x_high) / 2}]
    set centre_y [expr {($bin_y_low + $bin_y_high) / 2}]

    # Find the open place in the bin's rows with the fewest cells around it and nearest the bin's centre, a micron of
    # distance counting as half a micron of cells
    # A bin that a keep-out or a macro fills is widened a bin at a time, within its region's box.
    set best ""
    for {set widen 0} {$best eq "" && $widen < 4} {incr widen} {
    set margin [expr {round($widen * $spare_bin * $dbu)}]
    set x_low [expr {max($box_x_low, $bin_x_low - $margin)}]
    set x_high [expr {min($box_x_high, $bin_x_high + $margin)}]
    set y_low [expr {max($box_y_low, $bin_y_low - $margin)}]
    set y_high [expr {min($box_y_high, $bin_y_high + $margin)}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < $y_low || [$row_box yMax] > $y_high} continue
      set row_index [expr {[$row_box yMin] / $row_height}]
      foreach interval [free_intervals $row $x_low $x_high $taken] {
        lassign $interval low high
        set low [expr {[$row_box xMin] + (($low - [$row_box xMin] + $site - 1) / $site) * $site}]
        for {set x $low} {$x + $width <= $high} {incr x [expr {4 * $site}]} {
          set crowd 0
          for {set near [expr {$row_index - 1}]} {$near <= $row_index + 1} {incr near} {
            for {set micron [expr {$x / $dbu - 1}]} {$micron <= ($x + $width) / $dbu + 1} {incr micron} {
              if {[dict exists $density "$near,$micron"]} { incr crowd [dict get $density "$near,$micron"] }
            }
          }
          set distance [expr {abs($x + $width / 2 - $centre_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $centre_y)}]
          set score [expr {$crowd + $distance / 2}]
          if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $crowd $row $x]
          }
        }
      }
    }
    }
    if {$best eq ""} { error "spare group $index of $region finds no open row place in bin $bin" }
    lassign $best score crowd row x

    # Create the group in a row, fixed, with every input on its own tie cell and every output open
    set prefix [format "spare_%s_%02d" $region $index]
    set low [odb::dbNet_create $block ${prefix}_low]
    set y [[$row getBBox] yMin]
    foreach {kind cell} $members {
      set master [spare_master $cell]
      if {$flops_later && [string match flop* $kind]} {
        odb::dbBlockage_create $block $x $y [expr {$x + [$master getWidth]}] [expr {$y + $row_height}]
        lappend ::spare_flops_later [list ${prefix}_$kind $cell $x $y [$row getOrient]]
        incr x [$master getWidth]
        continue
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$kind eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { $iterm connect $low }
      }
      # Keep the gates out of every repair and sizing step; flops stay free, because a held flop stops the tree builder
      if {![string match flop* $kind]} { $inst setDoNotTouch 1 }
      incr x [$master getWidth]
    }
    $low setDoNotTouch 1
    lappend taken [list [expr {$x - $width - $gap}] $y [expr {$x + $gap}] [expr {$y + $row_height}]]
    lappend placed [list $prefix [expr {($x - $width) / double($dbu)}] [expr {$y / double($dbu)}]]
    puts [format "Spare group %s at (%.3f %.3f), %.1f um of cells in its rows and the two beside them" $prefix \
      [lindex [lindex $placed end] 1] [lindex [lindex $placed end] 2] [expr {$crowd / double($dbu)}]]
    incr index
  }
  return $placed
}

# Put the spare flops into the places kept for them, fixed and tied low like the rest of their groups
proc add_later_flops {path} {
  set block [ord::get_db_block]
  set handle [open $path]
  set entries [lsearch -all -inline [split [read $handle] \n] "later\t*"]
  close $handle
  foreach entry $entries {
    lassign [split $entry \t] kind name cell x y orient
    set master [spare_master $cell]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] == $x && [$box yMin] == $y} { odb::dbBlockage_destroy $blockage }
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    regexp {^(spare_[a-z]+_\d+)_} $name -> prefix
    set low [$block findNet ${prefix}_low]
    $low setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} { $iterm connect $low }
    }
    $low setDoNotTouch 1
  }
  puts "Spare flops added in their kept places: [llength $entries]"
}

# Write the plan that the floorplan checks count against
proc write_spare_plan {path shares boxes_of keepouts} {
  global spare_cells spare_tie
  set plan [open $path w]
  puts $plan "mix\t$spare_tie [join [dict values $spare_cells]]"
  foreach region [dict keys $shares] {
    set boxes [join [lmap box [dict get $boxes_of $region] { join [lmap value $box { format %.3f $value }] , }] " "]
    puts $plan [format "region\t%s\t%d\t%s" $region [dict get $shares $region] $boxes]
  }
  foreach box $keepouts {
    puts $plan "keepout\t[join [lmap value $box { format %.3f $value }] ,]"
  }
  if {[info exists ::spare_flops_later]} {
    foreach entry $::spare_flops_later { puts $plan "later\t[join $entry \t]" }
  }
  close $plan
}

# Write the spare inventory of the database as it stands
proc write_spare_inventory {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inventory [open $path w]
  puts $inventory "instance\tcell\tx_um\ty_um\tregion"
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+)_} [$inst getName] -> region]} continue
    lassign [$inst getLocation] x y
    set cell [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
    puts $inventory [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $region]
    dict incr counts "$region $cell"
  }
  close $inventory
  foreach key [lsort [dict keys $counts]] {
    puts "Spare cells $key: [dict get $counts $key]"
  }
}
