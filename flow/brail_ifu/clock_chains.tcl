# Clock delay chains

set chain_cell BUFx2_ASAP7_75t_R

# Time the tree on the placement estimate
# On the routed top of release 1.0 the placement estimate put the top's registers at a mean of 481.1 ps at SS and the
# extraction at 485.1 ps, while global routes read 554.1 ps and the slices' clock pins 30 to 80 ps late, so chains
# tuned on global routes left every slice behind the top's registers once routed.
proc time_tree {} {
  estimate_parasitics -placement
}

# Mean clock arrival at a list of pins, at the loaded corner
proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { error "no clock arrival at [llength $iterms] pins" }
  return [expr {$total / $count}]
}

# Name the clock input of a cell that a chain may feed
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "ifu_slice"} { return clk_core }
  if {[string match ICG* $master]} { return CLK }
  return A
}

# List the chain stages ahead of a cell, nearest first
proc chain_of {driven} {
  set stages {}
  while {1} {
    set driver ""
    foreach iterm [[[$driven findITerm [clock_input $driven]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clk_chain_* [$driver getName]]} break
    lappend stages $driver
    set driven $driver
  }
  return $stages
}

# Put one more stage right ahead of a cell
proc add_stage {driven} {
  global chain_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [$driven findITerm [clock_input $driven]]
  set input [$pin getNet]
  set base clk_chain_[string map {/ _ \\ {} [ _ ] _ . _} [$driven getName]]
  set index 0
  while {[$block findInst ${base}_$index] ne "NULL"} { incr index }
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $chain_cell] ${base}_$index]
  lassign [$pin getAvgXY] found x y
  if {!$found} { lassign [$driven getLocation] x y }
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${base}_${index}_clock]
  $output setSigType CLOCK
  $pin disconnect
  [$stage findITerm A] connect $input
  [$stage findITerm Y] connect $output
  $pin connect $output
}

# Take off the stage right ahead of a cell
proc remove_stage {driven} {
  set stage [lindex [chain_of $driven] 0]
  if {$stage eq ""} { return }
  set pin [$driven findITerm [clock_input $driven]]
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  $pin disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  $pin connect $input
}

# Bring groups of clock pins to fixed targets by chains, all groups a round
# Each group names the cell that its chain feeds, the pins whose mean arrival counts, and the target. A round moves
# every group by the stages that its error asks for, at a stage delay measured in the round before (15 ps at first),
# then legalizes and times the tree again. Targets stay fixed, because a target that followed the chains made them
# run away.
proc tune_groups {groups rounds} {
  set block [ord::get_db_block]
  set stage_delay [dict create]
  set last_error [dict create]
  set last_change [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set errors [lmap group $groups { expr {[lindex $group 2] - [mean_arrival [lindex $group 1]]} }]
    set changes 0
    foreach group $groups error $errors {
      set driven [lindex $group 0]
      set name [$driven getName]
      if {[dict exists $last_change $name] && [dict get $last_change $name] != 0} {
        set measured [expr {([dict get $last_error $name] - $error) / [dict get $last_change $name]}]
        dict set stage_delay $name [expr {min(40.0, max(5.0, $measured))}]
      }
      set delay [expr {[dict exists $stage_delay $name] ? [dict get $stage_delay $name] : 15.0}]
      set change [expr {max(int(round($error / $delay)), -[llength [chain_of $driven]])}]
      for {set index 0} {$index < $change} {incr index} { add_stage $driven }
      for {set index 0} {$index > $change} {incr index -1} { remove_stage $driven }
      dict set last_error $name $error
      dict set last_change $name $change
      incr changes [expr {abs($change)}]
    }
    legalize
    time_tree
    puts "Chain round $round: $changes stages added or taken off"
    if {$changes == 0} break
  }
  foreach group $groups {
    lassign $group driven pins target
    puts [format "Chain ahead of %s: %d stages, mean arrival %.1f ps against %.1f ps" [$driven getName] \
      [llength [chain_of $driven]] [mean_arrival $pins] $target]
  }
}
