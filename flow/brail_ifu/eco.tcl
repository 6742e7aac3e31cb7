# Brail-IFU top timing ECO on the routed layout

set ::env(STAGE_DB) $::env(RESULTS_DIR)/8_route.odb
source [file join [file dirname [info script]] corners.tcl]

# Time the extracted layout, with the port budgets counted from the routed tree
# The constraints place each port's budget at the register whose clock arrives nearest the mean, and until they are
# read again on the extracted wires that reference stays where the placement estimate put it: on the layout of
# top-route-5 it moved 16 ps later at SS once read again (redirect_pc[329] into slice 7 went from +10.6 to -5.4 ps),
# which was most of what sign-off read worse than this stage. The input ports' hold is then counted 10 ps tighter
# than their budget. Flat timing counts every port budget from the mean arrival of all registers, the slices' own
# among them, which came 8.7 ps before the mean of the top's registers at FF on release 1.0, so redirect_pc[180] into
# slice 4 read +11.2 ps in the top's sign-off and +0.7 ps flat, and -0.0 ps after the skew ECO of top-route-18.
# Sign-off's own budget stays as the constraints give it.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
proc time_routed {} {
  extract_parasitics -ext_model_file $::rules -for_timing
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  if {[info procs flow_hook_constraints] ne ""} { flow_hook_constraints }
  set inputs [get_ports {issue_ready* redirect_* release_* fill_req_ready fill_rsp_valid fill_rsp_tag* fill_rsp_data* launch_valid launch_pc*}]
  set_input_delay {*}[at_mean_arrival clk_core] -min -10 $inputs
}
time_routed
report_corners

# Report the nets that break a slew limit
# Their repair is left out here: on the extracted layout it strung 20 buffers on slice 7's miss_addr[3] and took setup
# from +40.5 ps to -579.9 ps at SS, and an earlier whole repair had buffered 4,500 nets. The case analysis on the test
# controls is lifted while slews are read, because held constant they carry no slew in the timer, although sign-off
# holds them to the same limit.
read_guides $::env(RESULTS_DIR)/7_groute.guide
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
with_output_to_variable slews { report_check_types -max_slew -violators }
set over {}
foreach line [split $slews \n] {
  if {![string match *VIOLATED* $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin ne ""} { dict set over [get_full_name [get_nets -of_objects $pin]] 1 }
}
puts "Nets over a slew limit: [dict size $over]"
foreach net [lrange [dict keys $over] 0 29] { puts "  $net" }
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Take chain stages off the slices whose clock pin arrives late on the extracted layout
# The chains ahead of the slices' clock pins are tuned on the placement estimate, which misreads the routed branch of
# one slice or another by 30 to 50 ps: on top-route-11 the flat clock report read slice 3's registers at 543.5 to
# 568.1 ps and the other slices' at 500.6 to 538.0 ps, with the top's earliest at 453.7 ps, so skew was 114.4 ps
# against 100 ps. The slices are the same inside, so their pins' arrival here tells their spread. A slice whose pin
# arrives over 12 ps after the median of the eight loses one stage for every 15 ps, as far as its chain goes, and the
# net that fed the stage is routed again to the pin. The hold and setup repair of the round then follow.
source [file join [file dirname [info script]] clock_chains.tcl]
source [file join [file dirname [info script]] detours.tcl]
proc slice_clock_arrivals {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ifu_slice"} continue
    dict set arrivals [$inst getName] [get_property [get_pins "[$inst getName]/clk_core"] arrival_max_rise]
  }
  return $arrivals
}
proc report_slice_clocks {label} {
  set text {}
  dict for {name arrival} [slice_clock_arrivals] { lappend text [format "%s %.1f" [regsub {^g_slice\\?\[([0-9])\\?\].*} $name {\1}] $arrival] }
  puts "Slice clock pins at SS, $label (ps): [join $text {, }]"
}
proc retune_slice_chains {} {
  set block [ord::get_db_block]
  set arrivals [slice_clock_arrivals]
  set sorted [lsort -real [dict values $arrivals]]
  set median [expr {([lindex $sorted 3] + [lindex $sorted 4]) / 2.0}]
  dict for {name arrival} $arrivals {
    set late [expr {$arrival - $median}]
    if {$late <= 12} continue
    set inst [$block findInst $name]
    set stages [expr {min([llength [chain_of $inst]], int(round($late / 15.0)))}]
    for {set index 0} {$index < $stages} {incr index} {
      remove_stage $inst
      set fed [[$inst findITerm clk_core] getNet]
      if {[$fed getWire] ne "NULL"} { odb::dbWire_destroy [$fed getWire] }
    }
    puts [format "  %s: %.1f ps after the median %.1f ps, %d chain stages taken off" $name $late $median $stages]
  }
}

# Bring the top's earliest clock leaves within the skew aim of the slices' latest registers
# The flat clock report of release 1.0 (top-route-17) read 83.9 ps of skew at SS against the aim of 80 ps. Its latest
# register was one of slice 4's, at 537.7 ps; its 53 earliest were the top's, on eleven leaves of the tree that clock
# the fill network's nodes and the launch unit's free masks, at 453.8 to 459.7 ps. The slices' registers reach this
# stage only as their clock pins, so each slice's registers are placed at its pin's arrival plus the spread inside the
# slice at SS, which the slice's view stage writes for a few slews of the pin and which is read here between them at
# the pin's own slew. Every top leaf whose earliest register arrives more than 70 ps before the latest slice register
# gets one chain stage ahead of it (about 15 ps at SS), and the net that fed the leaf is routed again. The aim of 80 ps
# is taken 10 ps lower here, because on top-route-17 sign-off's extraction put the slices' latest registers 9 ps and
# the top's earliest 4.5 ps later than this one does (skew 83.9 ps flat, 79.2 ps here). Only leaves that clock top
# registers alone are taken. The setup and hold repair of the round then follow. A leaf short of the floor by less
# than a third of a stage is left, since its stage would overshoot by more than twice what it mends: on the first top
# with the junction kept free, 31 of the 123 leaves delayed were within 5 ps of the floor, among them the launch
# unit's gated leaves, whose port registers then stood 67.4 ps from the port registers' mean in sign-off (limit 55.6).
set skew_aim 70.0
set stage_overshoot 5.0
proc read_slice_spread {} {
  set file [regsub {\.lib$} [lindex $::env(SLICE_LIBS) 0] {_spread.txt}]
  set handle [open $file]
  set table {}
  foreach line [split [read $handle] \n] {
    if {[regexp {slew ([0-9.]+) ps registers [0-9]+ earliest ([0-9.]+) ps latest ([0-9.]+) ps} $line -> slew earliest latest]} {
      lappend table [list $slew $earliest $latest]
    }
  }
  close $handle
  if {[llength $table] < 2} { error "no register spread by slew in $file" }
  return $table
}
proc slice_registers {slice} {
  set pin [get_pins "$slice/clk_core"]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  set table [read_slice_spread]
  lassign [lindex $table 0] low_slew low_earliest low_latest
  if {$slew > [lindex $table end 0]} { error "slew $slew ps at $slice/clk_core is beyond the slice's spread table" }
  foreach row [lrange $table 1 end] {
    lassign $row high_slew high_earliest high_latest
    if {$slew <= $high_slew} break
    lassign $row low_slew low_earliest low_latest
  }
  set weight [expr {($slew - $low_slew) / double($high_slew - $low_slew)}]
  set earliest [expr {$arrival + $low_earliest + $weight * ($high_earliest - $low_earliest)}]
  set latest [expr {$arrival + $low_latest + $weight * ($high_latest - $low_latest)}]
  return [list $earliest $latest $slew]
}
proc top_clock_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "ifu_slice"} continue
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set name [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $leaves $name] || $late < [dict get $leaves $name]} { dict set leaves $name $late }
  }
  return $leaves
}
proc slices_latest {} {
  set latest 0.0
  foreach slice [dict keys [slice_clock_arrivals]] {
    set latest [expr {max($latest, [lindex [slice_registers $slice] 1])}]
  }
  return $latest
}
proc report_flat_skew {label} {
  set text {}
  set slice_early 1e9
  set slice_late 0.0
  foreach slice [lsort [dict keys [slice_clock_arrivals]]] {
    lassign [slice_registers $slice] earliest latest slew
    set slice_early [expr {min($slice_early, $earliest)}]
    set slice_late [expr {max($slice_late, $latest)}]
    lappend text [format "%s %.1f-%.1f (slew %.1f)" [regsub {^g_slice\\?\[([0-9])\\?\].*} $slice {\1}] $earliest $latest $slew]
  }
  set top_early [tcl::mathfunc::min {*}[dict values [top_clock_leaves]]]
  set skew [expr {$slice_late - min($slice_early, $top_early)}]
  puts "Slice registers at SS, $label (ps): [join $text {, }]"
  puts [format "Flat clock at SS, %s: slices' registers %.1f to %.1f ps, top's earliest %.1f ps, skew %.1f ps" \
    $label $slice_early $slice_late $top_early $skew]
}
proc delay_early_leaves {} {
  global skew_aim
  set block [ord::get_db_block]
  set latest [slices_latest]
  set floor [expr {$latest - $skew_aim}]
  set delayed 0
  dict for {name earliest} [top_clock_leaves] {
    if {$earliest >= $floor - $::stage_overshoot} continue
    set leaf [$block findInst $name]
    set master [[$leaf getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      puts [format "  %s (%s): earliest register at %.1f ps, not a buffer or gate, left" $name $master $earliest]
      continue
    }
    set input [[$leaf findITerm [clock_input $leaf]] getNet]
    set shared 0
    foreach iterm [$input getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "ifu_slice"} { set shared 1 }
    }
    if {$shared} {
      puts [format "  %s: earliest register at %.1f ps, but its input feeds a slice too, left" $name $earliest]
      continue
    }
    add_stage $leaf
    set stage [lindex [chain_of $leaf] 0]
    lassign [$stage getLocation] x y
    join_fence $stage $x $y
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
    puts [format "  %s: earliest register at %.1f ps against %.1f ps, one chain stage added" $name $earliest $floor]
    incr delayed
  }
  puts [format "Top clock leaves delayed: %d, against the slices' latest register at %.1f ps" $delayed $latest]
}

# Bring the latest registers under the insertion delay aim
# The specification caps clk_core insertion at 600 ps at SS for every register of the flat design. Sign-off's
# extraction reads the top's registers up to about 18.5 ps, and the slices' about 7 ps, later than this one, so the
# aim here is 572 ps.
# A slice's registers come at its pin's arrival plus the spread inside it, behind a chain of BUFx2 stages. Each slice
# whose latest register lies past the aim has its RVT stages swapped to the LVT BUFx2, which has the same outline and
# pins, so no wire changes; a swap moves a slice by a fraction of a stage. Whole stages are not taken off here, since
# each moves a slice by 24 to 40 ps, and with it the mean register arrival from which flat timing counts the port
# budgets, and so the inputs' hold at FF.
# Among the top's registers, the clock buffers on the paths of the registers past the aim are sized up to BUFx16f from
# the leaves up, one level a round, until those registers come under the aim, since a whole path sized at once moves
# its registers far past it. A buffer is sized only where every register it clocks arrives within 25 ps of the aim,
# so that no early register moves. Chain stages stay as they are, since they are there to delay.
set insertion_aim 572.0
set insertion_floor 25.0
proc latest_slice_register {slice} { return [lindex [slice_registers $slice] 1] }
proc speed_late_slices {} {
  global insertion_aim
  set block [ord::get_db_block]
  set fast [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
  set swapped 0
  foreach slice [lsort [dict keys [slice_clock_arrivals]]] {
    set latest [latest_slice_register $slice]
    if {$latest <= $insertion_aim} continue
    set stages {}
    foreach stage [chain_of [$block findInst $slice]] {
      if {[[$stage getMaster] getName] ne "BUFx2_ASAP7_75t_R"} continue
      if {[replace_cell [get_cells [$stage getName]] $fast]} { lappend stages [$stage getName]; incr swapped }
    }
    puts [format "  %s: latest register at %.1f ps, %d chain stages to LVT" $slice $latest [llength $stages]]
  }
  puts "Slice chain stages swapped to LVT: $swapped"
}
proc clock_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} { return "" }
  return [get_cells -of_objects $driver]
}
proc registers_below {inst} {
  set found {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      set found [concat $found [registers_below $load]]
    } else {
      lappend found [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}
proc late_top_registers {} {
  global insertion_aim
  set arrivals [dict create]
  set late {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "ifu_slice"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] $arrival
    if {$arrival > $insertion_aim} { lappend late $pin }
  }
  return [list $arrivals $late]
}
proc speed_late_branches {} {
  global insertion_aim insertion_floor
  set block [ord::get_db_block]
  set fast [lindex [get_lib_cells */BUFx16f_ASAP7_75t_L] 0]
  set sized 0
  for {set level 1} {$level <= 6} {incr level} {
    lassign [late_top_registers] arrivals late
    puts [format "Top registers past the aim of %.1f ps, level %d: %d" $insertion_aim $level [llength $late]]
    if {![llength $late]} break
    # The lowest buffer on each late register's path that can still be sized
    set candidates [dict create]
    foreach pin $late {
      set driver [clock_driver $pin]
      while {$driver ne ""} {
        set name [get_full_name $driver]
        if {![regexp {^BUFx([0-9]+)} [get_property $driver ref_name] -> drive] || [string match clk_chain_* $name]} break
        if {$drive < 16} {
          dict set candidates $name 1
          break
        }
        set driver [clock_driver [get_pins $name/A]]
      }
    }
    set chosen {}
    foreach name [dict keys $candidates] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      # A load that is not a timed register, such as a gate's clock pin, leaves the buffer as it is
      set values {}
      set other ""
      foreach pin [registers_below $inst] {
        if {[dict exists $arrivals $pin]} { lappend values [dict get $arrivals $pin] } else { set other $pin }
      }
      if {$other ne "" || ![llength $values]} {
        puts "  $name ($master): clocks $other, which is not a timed register, left"
        continue
      }
      set earliest [tcl::mathfunc::min {*}$values]
      if {$earliest < $insertion_aim - $insertion_floor} {
        puts [format "  %s (%s): clocks a register at %.1f ps, left" $name $master $earliest]
        continue
      }
      lappend chosen [list $name $master [llength $values] $earliest [tcl::mathfunc::max {*}$values]]
    }
    if {![llength $chosen]} break
    foreach entry $chosen {
      lassign $entry name master count earliest latest
      replace_cell [get_cells $name] $fast
      incr sized
      puts [format "  %s: %s to BUFx16f, %d registers at %.1f to %.1f ps" $name $master $count $earliest $latest]
    }
  }
  puts "Clock buffers sized up: $sized"
}

# Size up the drivers of the nets near or over a slew limit
# Repaired before the route, the layout of top-route-11 still had 24 pins over the limit in sign-off, most of them
# within 0.02 ns of it, on nets driven by small buffers (the scan enable's port buffer among them). Only the driver of
# each net whose slew on the extracted layout is over 85% of its limit is changed, to BUFx16f for a buffer and to
# SDFHx4 for a scan flop: no buffer is added, so that no net but the resized cells' own is routed again.
proc size_slew_drivers {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  with_output_to_variable slews { report_check_types -max_slew -max_count 20000 }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set drivers [dict create]
  foreach line [split $slews \n] {
    if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} continue
    lassign $line name limit slew
    if {$slew <= 0.85 * $limit} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
  set sized 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {[regexp {^BUFx([0-9]+)} $master -> drive] && $drive < 16} {
      set target BUFx16f_ASAP7_75t_L
    } elseif {[regexp {^SDFHx[123]_} $master]} {
      set target SDFHx4_ASAP7_75t_L
    } else {
      continue
    }
    if {[replace_cell $cell [lindex [get_lib_cells */$target] 0]]} {
      incr sized
      puts "  $name: $master to $target"
    }
  }
  puts "Drivers sized up for slew: $sized of [dict size $drivers] near or over the limit"
}

# Put a new cell into the unit fence that holds the point (x, y), if one does
# The legalizer keeps every cell out of a fence but its group's, so a cell left out of the fence it stands in is moved
# out of it, which took buffers 100 um away on top-route-16.
proc join_fence {inst x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

# Put a second buffer halfway along each long net that still reads near a slew limit
# On the route of top-route-15 the pins over the limit hung on repeater chains that the repair stage had spaced on the
# placement estimate: BUFx16f repeaters along the spine, each driving one load 224 to 244 um east (0.31 to 0.36 ns at
# SS), and one BUFx16f of the top's reset tree driving six loads over 209 um (0.37 ns). Their driver is already the
# strongest buffer, so only a shorter wire mends them. Every net whose slew on this extraction is over 90% of its limit
# and whose wire is longer than 150 um gets a BUFx16f halfway between its driver and its loads' centre, driving all of
# the net's loads, and both halves are routed anew. The point is moved out of a slice where it falls inside one, and
# onto the nearest row at least 5 um long, since off a row, as in the channels between slices, the legalizer took such
# a buffer 100 um away. A buffer that falls in a unit's fence joins that fence, since the legalizer keeps every other
# cell out of it: left out, the spine's buffers east of the notch went 100 um back to their drivers' end, where they
# mended nothing (top-route-16).
proc split_long_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  set names [dict create]
  foreach corner {slow fast} {
    with_output_to_variable slews { report_check_types -max_slew -max_count 20000 -corner $corner }
    foreach line [split $slews \n] {
      if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} continue
      lassign $line name limit slew
      if {$slew <= 0.90 * $limit} continue
      set pin [get_pins -quiet $name]
      if {$pin ne ""} { dict set names [get_full_name [get_nets -of_objects $pin]] 1 }
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  global split
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set wire [expr {[[$net getWire] getLength] / double($dbu)}]
    if {$wire <= 150} continue
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend xs $x
        lappend ys $y
      }
    }
    if {$driver eq "" || [llength $xs] == 0 || [llength [$net getBTerms]] > 0} continue
    set loads [get_pins -of_objects [get_nets $name] -filter "direction==input"]
    set cx [expr {[tcl::mathfunc::round [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]]}]
    set cy [expr {[tcl::mathfunc::round [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]]}]
    set x [expr {([lindex $driver 0] + $cx) / 2}]
    set y [expr {([lindex $driver 1] + $cy) / 2}]
    foreach box $boxes {
      if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
      set out [expr {round(1.0 * $dbu)}]
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - $out}] }
        1 { set x [expr {[$box xMax] + $out}] }
        2 { set y [expr {[$box yMin] - $out}] }
        3 { set y [expr {[$box yMax] + $out}] }
      }
    }
    set best ""
    set margin [expr {round(2.0 * $dbu)}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] - [$box xMin] < 5 * $dbu} continue
      set row_x [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - $margin)}]
      set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {hypot($row_x - $x, $row_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row_x $row_y] }
    }
    if {$best ne ""} { lassign $best distance x y }
    odb::dbWire_destroy [$net getWire]
    insert_buffer -net $name -load_pins $loads -buffer_cell BUFx16f_ASAP7_75t_L \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slew_split_${split}_ -net_name slew_split_net_${split}_
    foreach inst [$block getInsts] {
      if {[string match "slew_split_${split}_*" [$inst getName]]} { join_fence $inst $x $y }
    }
    puts [format "  %s: %.0f um of wire to %d loads, buffer at (%.1f, %.1f)" $name $wire [llength $loads] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr split
  }
  puts "Long nets near a slew limit given a buffer halfway: $split in all"
}
set split 0

# Repair the ends that still miss, route the changed nets and extract again
# Sign-off read the same layout 23 ps worse than this extraction, so a second pass aims at 25 ps. Asked for 25 ps at
# once, the repair overshot and took every change back. Hold aims at 15 ps, since on top-route-8 sign-off read 15
# scan links 7.6 ps worse than this extraction (-2.6 ps at FF against +5.0 ps), and on top-route-14, with 10 ps here,
# flat timing read a path from slice 7 into slice 4 at -2.5 ps at FF.
proc repair_and_route {round} {
  global rules
  if {$round > 1} {
    global_route -start_incremental
  }
  if {$round == 1} {
    report_slice_clocks "before the ECO"
    report_flat_skew "before the ECO"
    speed_late_slices
    speed_late_branches
    report_flat_skew "after the insertion changes"
    retune_slice_chains
    delay_early_leaves
  }
  size_slew_drivers
  split_long_nets
  repair_timing -setup -setup_margin 5
  repair_timing -setup -setup_margin 25
  repair_timing -hold -hold_margin 15 -setup_margin 10
  legalize
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/9_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  route_detours_again $::env(RESULTS_DIR)/9_eco_drc.rpt
  # Route once more where the detour passes left violations, and stop if any remain
  # On the first top with the junction kept free, the first detour pass of the ECO's route ended with 878 violations
  # and, with no net detoured any more, the stage went on, so that sign-off found 127 shorts in the GDS.
  if {[file size $::env(RESULTS_DIR)/9_eco_drc.rpt] > 0} {
    detailed_route -output_drc $::env(RESULTS_DIR)/9_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  }
  if {[file size $::env(RESULTS_DIR)/9_eco_drc.rpt] > 0} { error "ECO round $round left violations in 9_eco_drc.rpt" }
  time_routed
  puts "ECO round $round"
  report_corners
}
repair_and_route 1

# Run more rounds, up to four in all, while the new routes cost a path its slack or leave a net over a slew limit
# On top-route-18 the router still led one of the launch unit's nets round the detour east of S7 after the three
# passes (300 um of wire for 115 um, 0.44 ns of slew at SS), so the slew repair of the first round runs once more. On
# the first top of the release 1.3 flow with fenced repair buffers, the second round's route then led the hub's
# fill_valid net to slice 6 round a detour behind a BUFx2 (562 ps), which left setup at -75.3 ps at SS and 30 pins
# over a slew limit, so a round follows whenever the one before left either.
proc slew_violations {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set count 0
  foreach corner {slow fast} {
    with_output_to_variable slews { report_check_types -max_slew -violators -corner $corner }
    incr count [llength [regexp -all -inline -line {VIOLATED} $slews]]
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $count
}
set slews [slew_violations]
puts "Pins over a slew limit after round 1: $slews"
for {set round 2} {$round <= 4} {incr round} {
  if {[worst_slack -max -corner slow] >= 0 && [worst_slack -min -corner fast] >= 0 && $slews == 0} break
  repair_and_route $round
  set slews [slew_violations]
  puts "Pins over a slew limit after round $round: $slews"
}
report_slice_clocks "after the ECO"
report_flat_skew "after the ECO"
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast

write_db $::env(RESULTS_DIR)/9_eco.odb
