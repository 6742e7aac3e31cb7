# Brail-IFU top clock trunk

set ::env(STAGE_DB) $::env(RESULTS_DIR)/4_scan.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the slices' own insertion delay
# The view stage writes the mean register arrival inside the slice beside each view. Every top register must meet
# the slices' registers, so its clock comes that much after the slice's clock pin.
set latency_file [regsub {\.lib$} [lindex $::env(SLICE_LIBS) 0] {_latency.txt}]
set handle [open $latency_file]
if {![regexp {clk_core ([0-9.]+) ps} [read $handle] -> slice_latency]} { error "no clk_core latency in $latency_file" }
close $handle
puts "Slice insertion delay at SS: $slice_latency ps"

# Sort the clock sinks of the port
set core_net [[$block findBTerm clk_core] getNet]
set slice_pins {}
set gates {}
set registers {}
foreach iterm [$core_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "ifu_slice"} {
    lappend slice_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
puts "clk_core sinks: [llength $slice_pins] slice pins, [llength $gates] clock gates, [llength $registers] registers"

# Find the column of each slice clock pin
set column_x [dict create]
set column_pins [dict create]
foreach iterm $slice_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set column [expr {int(($x - $west_margin) / $pitch_x)}]
  dict lappend column_pins $column $iterm
  dict set column_x $column $x
}
if {[dict size $column_x] != 5} { error "expected slice clock pins in 5 columns, found [dict size $column_x]" }

# Add a placed buffer from an input net to a new net
# A buffer that stands in a unit's fence joins the fence's group, or legalizing would push it out of the fence.
proc add_buffer {name master_name x y input_net} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus PLACED
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x_dbu >= [$box xMin] && $x_dbu < [$box xMax] && $y_dbu >= [$box yMin] && $y_dbu < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

# Lay the trunk from the port along the spine
# The port stands at the notch's inner corner, and the root stands right under it, so that the port's own driver sees
# a short wire. The root drives a spine buffer at column 2, which drives a pair buffer midway between columns 0 and 1
# and one midway between columns 3 and 4 over equal lengths, and each pair buffer drives the taps of its two columns
# over equal lengths. Column 2 has a driver beside the spine buffer, and a delay chain ahead of it stands in for the
# run that the other columns make. A tap serves the slices on both sides of the spine. Trunk cells sit in the spine's
# lower rows, below the band kept free for the fill bus.
set trunk_cell BUFx16f_ASAP7_75t_L
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set trunk_y [expr {$south_y + $slice_height + 6 * $row_height}]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
foreach iterm [concat $slice_pins $gates $registers] { $iterm disconnect }
set root_net [add_buffer clk_trunk_root $trunk_cell [expr {$port_x + 1.0}] [expr {$notch_y - 4 * $row_height}] $core_net]
set spine_net [add_buffer clk_trunk_spine $trunk_cell [expr {[dict get $column_x 2] + 3.0}] $trunk_y $root_net]
set west_x [expr {([dict get $column_x 0] + [dict get $column_x 1]) / 2}]
set east_x [expr {([dict get $column_x 3] + [dict get $column_x 4]) / 2}]
set west_net [add_buffer clk_trunk_west $trunk_cell $west_x $trunk_y $spine_net]
set east_net [add_buffer clk_trunk_east $trunk_cell $east_x $trunk_y $spine_net]
set middle_net [add_buffer clk_trunk_middle $trunk_cell [expr {[dict get $column_x 2] - 3.0}] $trunk_y $spine_net]
set column_nets [dict create 0 $west_net 1 $west_net 2 $middle_net 3 $east_net 4 $east_net]
set tap_nets [dict create]
foreach column {0 1 2 3 4} {
  set x [dict get $column_x $column]
  set tap [add_buffer clk_tap_$column $trunk_cell $x [expr {$trunk_y + 2 * $row_height}] [dict get $column_nets $column]]
  dict set tap_nets $column $tap
  foreach iterm [dict get $column_pins $column] { $iterm connect $tap }
}

# Lay a feed in each stretch of the strips
# The top's registers sit in strips 100 um from the spine, so each stretch gets a feed buffer of its own, fed over the
# slices from a riser buffer in the spine at the nearest column. The tree builder then lays short trees, and a chain
# ahead of each riser later brings the feed's registers to the slices' time, which the builder does not aim for. The
# north strip has one feed a column of row 1, the column east of S7 one, the south strip one a column, and the hub one
# at columns 3 and 4.
set north_y0 [expr {$north_y + $slice_height}]
set column_box_x [expr {$west_margin + 3 * $pitch_x - $pitch_x + $slice_width}]
set strip_feeds [list \
  north_0 0 [dict get $column_x 0] [expr {$north_y0 + 6 * $row_height}] \
  north_1 1 [dict get $column_x 1] [expr {$north_y0 + 6 * $row_height}] \
  north_2 2 [dict get $column_x 2] [expr {$north_y0 + 6 * $row_height}] \
  column 2 [expr {($column_box_x + $notch_x) / 2}] [expr {$north_y + $slice_height / 2}] \
  hub_3 3 [dict get $column_x 3] [expr {$north_y - 2 * $row_height}] \
  hub_4 4 [dict get $column_x 4] [expr {$north_y - 2 * $row_height}] \
  south_0 0 [dict get $column_x 0] [expr {$south_y / 2}] \
  south_1 1 [dict get $column_x 1] [expr {$south_y / 2}] \
  south_2 2 [dict get $column_x 2] [expr {$south_y / 2}] \
  south_3 3 [dict get $column_x 3] [expr {$south_y / 2}] \
  south_4 4 [dict get $column_x 4] [expr {$south_y / 2}]]

# Pick the feed that serves a sink, by band and then by distance
proc sink_feed {iterm} {
  global strip_feeds north_y slice_height south_y notch_x column_box_x dbu
  lassign [[$iterm getInst] getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$y >= $north_y + $slice_height} {
    set band north
  } elseif {$y >= $north_y && $x >= $column_box_x} {
    set band column
  } elseif {$y < $south_y} {
    set band south
  } elseif {$x >= $notch_x} {
    set band hub
  } else {
    set band ""
  }
  set best ""
  foreach {name column feed_x feed_y} $strip_feeds {
    if {$band ne "" && ![string match $band* $name]} continue
    set distance [expr {hypot($x - $feed_x, $y - $feed_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Split each stretch's sinks into plain registers and clock gates, which get a feed buffer each
# A gate's registers come a gate and a tree later than the plain registers, so the two need chains of their own.
set feed_sinks [dict create]
foreach {kind sinks} [list plain $registers gates $gates] {
  foreach iterm $sinks {
    dict lappend feed_sinks [sink_feed $iterm],$kind $iterm
  }
}
set feed_nets [dict create]
set feed_column [dict create]
foreach {name column feed_x feed_y} $strip_feeds {
  if {![dict exists $feed_sinks $name,plain] && ![dict exists $feed_sinks $name,gates]} continue
  set input [expr {$column == 2 ? $spine_net : [dict get $column_nets $column]}]
  set offset [expr {[string match south* $name] ? -3.0 : ([string match hub* $name] ? 6.0 : 3.0)}]
  set riser_net [add_buffer clk_riser_$name $trunk_cell [expr {[dict get $column_x $column] + $offset}] [expr {$trunk_y + 4 * $row_height}] $input]
  foreach kind {plain gates} shift {-1.0 1.0} {
    if {![dict exists $feed_sinks $name,$kind]} continue
    set net [add_buffer clk_feed_${name}_$kind BUFx12f_ASAP7_75t_L [expr {$feed_x + $shift}] $feed_y $riser_net]
    dict set feed_nets ${name}_$kind $net
    dict set feed_column ${name}_$kind $column
    foreach iterm [dict get $feed_sinks $name,$kind] { $iterm connect $net }
    puts "Feed ${name}_$kind: [llength [dict get $feed_sinks $name,$kind]] sinks"
  }
}

# List the nets that the tree builder may buffer
# It builds the feeds' trees, the gated nets below them and the register clock, and leaves the trunk as laid.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend gated_nets [$gated getName] }
}
set build_nets [concat [lmap net [dict values $feed_nets] { $net getName }] $gated_nets \
  [[[$block findBTerm clk_reg] getNet] getName]]
puts "Tree nets: [llength $build_nets], of which [llength $gated_nets] behind clock gates"

# Stand every clock gate amid its registers
# Placement puts a gate near its enable logic, and some stood 90 um from their registers, whose tree then took seven
# levels and came 130 ps late. The enable path takes the longer wire instead, and repair after the tree sees it.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set places {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} { lappend places [[$iterm getInst] getLocation] }
  }
  if {![llength $places]} continue
  set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  incr moved
}
puts "Moved $moved clock gates amid their registers"

# Legalize the trunk before the builder
detailed_placement
# The smallest buffer is left out, because on the long runs to the strips it cost 90 ps a stage.
set_cts_config -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set options {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
  set options $::clock_tree_options
}
clock_tree_synthesis {*}$options -clk_nets $build_nets
detailed_placement
check_placement

# Time the tree at SS with placement estimates
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the registers below a net, through clock buffers and gates
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Mean clock arrival at a list of pins, at the loaded corner
proc mean_arrival {iterms} {
  global block
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { error "no clock arrival at [llength $iterms] pins" }
  return [expr {$total / $count}]
}

# Target of each column: the slices' pins plus their own insertion delay
proc slice_pins_on {net} {
  lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] getName] eq "ifu_slice" ? $iterm : [continue]} }
}
proc column_target {column {offset 0.0}} {
  global tap_nets slice_latency
  return [expr {[mean_arrival [slice_pins_on [dict get $tap_nets $column]]] + $slice_latency + $offset}]
}

# Aim the top's registers a little ahead of the slices'
# The top's trees carry more wire than the slices' own, so at the fast corner they come relatively later: aimed equal
# at SS, they were 30 ps late at FF. Aiming 15 ps early at SS splits that between the corners. Registers that capture
# an input port directly aim 35 ps early, because an input's hold budget counts from the mean register arrival and
# 256 fill data registers missed hold by up to 53 ps at FF when aimed equal.
set top_offset -15.0
set port_offset -35.0

# Find the registers that an input port reaches through buffers and inverters alone
proc port_registers {} {
  global block
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set pending [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
      set next {}
      foreach net $pending {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(BUF|INV)} $master]} {
            lappend next [[$inst findITerm Y] getNet]
          } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
          }
        }
      }
      set pending $next
    }
  }
  return $found
}
set captures_port [port_registers]
puts "Registers that capture an input port: [dict size $captures_port]"

# Pick the aim of a group of register clock pins
proc group_offset {pins} {
  global captures_port top_offset port_offset
  set count 0
  foreach iterm $pins {
    if {[dict exists $captures_port [[$iterm getInst] getName]]} { incr count }
  }
  return [expr {2 * $count > [llength $pins] ? $port_offset : $top_offset}]
}

# Time the tree on global routes
# Clock wires took detours around the north strip's crowd that the placement estimate did not see: chains set on it
# left the top's registers 450 to 605 ps at SS on the routes, against 438 to 484 ps on the estimate.
# These routes only time the tree, so congestion does not stop them.
proc time_on_routes {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Add or take off a chain stage ahead of a cell's clock input
set chain_cell BUFx2_ASAP7_75t_R
proc chain_of {driven_name} {
  global block
  set stages {}
  set driven [$block findInst $driven_name]
  while {1} {
    set pin [expr {[string match ICG* [[$driven getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driven findITerm $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clk_chain_* [$driver getName]]} break
    lappend stages $driver
    set driven $driver
  }
  return $stages
}
proc add_stage {driven_name} {
  global block chain_cell
  set driven [$block findInst $driven_name]
  set pin [expr {[string match ICG* [[$driven getMaster] getName]] ? "CLK" : "A"}]
  set input [[$driven findITerm $pin] getNet]
  lassign [$driven getLocation] x y
  set index 0
  while {[$block findInst clk_chain_${index}_[string map {/ _ \\ {} [ _ ] _ . _} $driven_name]] ne "NULL"} { incr index }
  [$driven findITerm $pin] disconnect
  [$driven findITerm $pin] connect [add_buffer clk_chain_${index}_[string map {/ _ \\ {} [ _ ] _ . _} $driven_name] $chain_cell \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $input]
}
proc remove_stage {driven_name} {
  global block
  set driven [$block findInst $driven_name]
  set pin [expr {[string match ICG* [[$driven getMaster] getName]] ? "CLK" : "A"}]
  set stage [lindex [chain_of $driven_name] 0]
  if {$stage eq ""} { return 0 }
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  [$driven findITerm $pin] disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  [$driven findITerm $pin] connect $input
  return 1
}

# Bring groups of register clock pins to their targets by chains, all groups a round
# Each group names the cell whose clock input its chain feeds, its pins and a command for its target. A round times
# the design on global routes, moves every group by the stages that its error asks for at a stage delay measured in
# the round before (15 ps at first), and routes the touched nets again. Targets are taken once, before the first
# round, because a target that followed the chains made them run away. A group that is late with no chain left
# stays late and shows in the report.
proc tune_groups {groups rounds} {
  global block
  set stage_delay [dict create]
  set targets [dict create]
  set last_error [dict create]
  set last_change [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set changes 0
    set errors {}
    foreach group $groups {
      lassign $group driven_name pins target_command
      if {$round == 0} { dict set targets $driven_name [eval $target_command] }
      lappend errors [expr {[dict get $targets $driven_name] - [mean_arrival $pins]}]
    }
    global_route -start_incremental
    foreach group $groups error $errors {
      lassign $group driven_name pins target_command
      if {[dict exists $last_change $driven_name] && [dict get $last_change $driven_name] != 0} {
        set measured [expr {([dict get $last_error $driven_name] - $error) / [dict get $last_change $driven_name]}]
        dict set stage_delay $driven_name [expr {min(40.0, max(5.0, $measured))}]
      }
      set delay [expr {[dict exists $stage_delay $driven_name] ? [dict get $stage_delay $driven_name] : 15.0}]
      set change [expr {int(round($error / $delay))}]
      set change [expr {max($change, -[llength [chain_of $driven_name]])}]
      for {set index 0} {$index < $change} {incr index} { add_stage $driven_name }
      for {set index 0} {$index > $change} {incr index -1} { remove_stage $driven_name }
      dict set last_error $driven_name $error
      dict set last_change $driven_name $change
      incr changes [expr {abs($change)}]
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    puts "Chain round $round: $changes stages added or taken off"
    if {$changes == 0} break
  }
  foreach group $groups {
    lassign $group driven_name pins target_command
    puts [format "Chain %s: %d stages, %d pins at %.1f ps against %.1f ps" $driven_name [llength [chain_of $driven_name]] \
      [llength $pins] [mean_arrival $pins] [dict get $targets $driven_name]]
  }
}

# Find the latest column of slices
proc latest_slices {} {
  global tap_nets
  set latest 0.0
  foreach column {0 1 2 3 4} {
    set latest [expr {max($latest, [mean_arrival [slice_pins_on [dict get $tap_nets $column]]])}]
  }
  return $latest
}
# Find the feed that serves a clock gate
proc gate_feed {gate} {
  global feed_nets block
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    dict for {name feed} $feed_nets {
      if {$net eq $feed} { return $name }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# Feed a gate that comes late with no chain straight from its stretch's riser
# The tree that the builder lays from a feed to its gates costs two or three stages, and gates whose registers spread
# along the north strip came up to 54 ps late through it.
time_on_routes
set register_gates {}
set gate_groups {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set below [registers_below [[$gate findITerm GCLK] getNet]]
  if {![llength $below]} continue
  set feed [gate_feed $gate]
  if {$feed eq ""} {
    lappend register_gates [list [$gate getName] $below]
  } else {
    lappend gate_groups [list $gate $feed $below]
  }
}
set rewired 0
global_route -start_incremental
foreach entry $gate_groups {
  lassign $entry gate feed below
  set column [dict get $feed_column $feed]
  if {[mean_arrival $below] < [column_target $column [group_offset $below]] + 20.0} continue
  set riser [$block findInst clk_riser_[regsub {_gates$} $feed {}]]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [[$riser findITerm Y] getNet]
  incr rewired
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "Gates fed from their riser: $rewired"

# List column 2's slices, every feed of plain registers and every clock gate's registers with their targets
# Feeds of gates get no chain, because their gates' registers come at different times: each gate gets its own.
set groups {}
set stretch_groups [dict create]
dict for {name net} $feed_nets {
  if {![string match *_plain $name]} continue
  set pins [registers_below $net]
  set group [list clk_feed_$name $pins [list column_target [dict get $feed_column $name] [group_offset $pins]]]
  lappend groups $group
  dict lappend stretch_groups [regsub {_plain$} $name {}] $group
}
foreach entry $gate_groups {
  lassign $entry gate feed below
  set group [list [$gate getName] $below [list column_target [dict get $feed_column $feed] [group_offset $below]]]
  lappend groups $group
  dict lappend stretch_groups [regsub {_gates$} $feed {}] $group
}

# Bring every column's slices to the latest column's
# The branches carry different loads, and the column beside the spine buffer has no branch run at all.
tune_groups [lmap column {0 1 2 3 4} { list clk_tap_$column [slice_pins_on [dict get $tap_nets $column]] latest_slices }] 5

# Share each stretch's delay in a chain ahead of its riser
# Every group of a stretch needs 100 to 200 ps to meet the slices, so most of it goes in once ahead of the riser, as
# much as the stretch's latest group allows, and the groups' own chains add the rest. Chains for every group alone
# took 780 stages and crowded the north strip.
set riser_groups {}
dict for {stretch members} $stretch_groups {
  set latest ""
  foreach group $members {
    lassign $group driven_name pins target_command
    set lateness [expr {[mean_arrival $pins] - [eval $target_command]}]
    if {$latest eq "" || $lateness > $latest_lateness} {
      set latest $group
      set latest_lateness $lateness
    }
  }
  lassign $latest driven_name pins target_command
  lappend riser_groups [list clk_riser_$stretch $pins $target_command]
}
tune_groups $riser_groups 5

# Bring every group to its target
tune_groups $groups 5

# Bring the register clock's gates to its latest gate
proc latest_register_gate {} {
  global register_gates
  set latest 0.0
  foreach entry $register_gates {
    set latest [expr {max($latest, [mean_arrival [lindex $entry 1]])}]
  }
  return $latest
}
foreach entry $register_gates {
  puts [format "Register clock gate %s: %d registers at %.1f ps" [lindex $entry 0] [llength [lindex $entry 1]] [mean_arrival [lindex $entry 1]]]
}
tune_groups [lmap entry $register_gates { list [lindex $entry 0] [lindex $entry 1] latest_register_gate }] 4

detailed_placement
check_placement

# Report the spread of arrival over the slices' registers and the top's
time_on_routes
report_clock_skew -digits 1
set slice_arrivals {}
dict for {column net} $tap_nets {
  foreach iterm [slice_pins_on $net] {
    lappend slice_arrivals [expr {[mean_arrival [list $iterm]] + $slice_latency}]
  }
}
set top_arrivals {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "ifu_slice"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} { lappend top_arrivals $arrival }
}
set slice_arrivals [lsort -real $slice_arrivals]
set top_arrivals [lsort -real $top_arrivals]
puts [format "Slice registers (mean a slice): %.1f to %.1f ps" [lindex $slice_arrivals 0] [lindex $slice_arrivals end]]
puts [format "Top registers: %d from %.1f to %.1f ps" [llength $top_arrivals] [lindex $top_arrivals 0] [lindex $top_arrivals end]]

# Count the tree's cells in each band of the floorplan
set bands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  lassign [$inst getLocation] x y
  set y [expr {$y / double($dbu)}]
  if {$y < $south_y} {
    dict incr bands south_strip
  } elseif {$y < $south_y + $slice_height} {
    dict incr bands row_0_channels
  } elseif {$y < $north_y} {
    dict incr bands [expr {$x / double($dbu) < $notch_x ? "spine" : "inner_strip"}]
  } elseif {$y < $north_y + $slice_height} {
    dict incr bands row_1_channels_and_column
  } else {
    dict incr bands north_strip
  }
}
puts "Clock cells by band: $bands"

write_db $::env(RESULTS_DIR)/5_cts.odb
