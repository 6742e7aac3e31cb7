# Hand-off constraints of one level, mode and corner

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_SDC)
set constraints [file join $::env(PROJECT_ROOT) constraints]
puts "Resolving the $mode constraints of $level at the $corner corner into $output"

# Read the kit, the slice's abstract and views, and the final layout
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_def $::env(HANDOFF_DEF)

# Read the corner's parasitics under the divider of the file's header
# The top's extraction names its nets with the flat instance names, which hold a '/', so its SPEF divides the
# hierarchy with '|'. The layout read from DEF matches those names only under that divider.
set spef $::env(HANDOFF_SPEF)
set header [open $spef]
set divider /
while {[gets $header line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $header
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Read the project's constraints on the built tree
set ::clock_tree_built 1
read_sdc [file join $constraints ${level}_$mode.sdc]

# Find the reference pin of each clock among the port delays that the timer holds
set written [file rootname $output].written
write_sdc -no_timestamp $written
set handle [open $written]
set held [read $handle]
close $handle
file delete $written
set references {}
foreach {line clock pin} [regexp -all -inline -line {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $held] {
  dict set references $clock $pin 1
}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} { error "$clock has port delays from [dict size $pins] reference pins: [dict keys $pins]" }
  dict set references $clock [lindex [dict keys $pins] 0]
}

# Inline the project's files, leaving out the sign-off installation's arrival script
proc expand {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set result {}
  foreach line $lines {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
      lappend result {*}[expand [file join [file dirname $path] $name]]
    } elseif {[regexp {^source\s} $line]} {
      if {![string match {*/opt/signoff/sdc.tcl} $line]} { error "$path sources a file that is not the project's: $line" }
    } else {
      lappend result $line
    }
  }
  return $result
}
set lines [expand [file join $constraints ${level}_$mode.sdc]]

# Put the clock and the reference pin in place of every call to at_mean_arrival
set words {}
set resolved {}
foreach line $lines next [lrange $lines 1 end] {
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    if {![dict exists $references $clock]} { error "no port delay of $clock counts from a reference pin, so the clock tree is not built" }
    set pin [dict get $references $clock]
    set arrival [expr {([get_property [get_pins $pin] arrival_max_rise] + [get_property [get_pins $pin] arrival_min_rise]) / 2}]
    puts [format "%s counts from %s at %.1f ps" $clock $pin $arrival]
    dict set words $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
    lappend resolved [format "# At %s the mean %s arrival of the registers is taken at %s, which sees the clock at %.1f ps" \
      $corner $clock $pin $arrival]

    # Say so where the mode leaves registers without a clock, since the mean is then that of the others
    set sinks [all_registers -clock $clock -clock_pins]
    set clocked [llength [lmap sink $sinks { if {abs([get_property $sink arrival_max_rise]) > 1e20} continue; set sink }]]
    puts "$clock reaches $clocked of [llength $sinks] register clock pins"
    if {$clocked < [llength $sinks]} {
      lappend resolved [format "# In this mode the timer clocks %d of the %d register clock pins of %s, and the mean is theirs" \
        $clocked [llength $sinks] $clock]
    }
    continue
  }
  dict for {name text} $words { set line [string map [list "{*}\$$name" $text] $line] }
  lappend resolved $line

  # Time the built tree right after the clocks, because the budgets count from a register's clock pin
  if {[string match create_clock* $line] && ![string match create_clock* $next]} {
    lappend resolved {set_propagated_clock [all_clocks]}
  }
}

# Stop on anything that the integrator's timer could not read
set text [join $resolved \n]
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff {{*}$}} {
  if {[string first $word $text] >= 0} { error "the resolved constraints still hold '$word'" }
}
if {[regexp -line {^\s*source\s} $text]} { error "the resolved constraints still source a file" }
if {[regexp -all {set_propagated_clock} $text] != 1} { error "the resolved constraints do not propagate the clocks exactly once" }

# Write the file under a title that names the corner
set title "[lindex $resolved 0], resolved on the final layout at the $corner corner"
set handle [open $output w]
puts $handle $title
puts $handle [join [lrange $resolved 1 end] \n]
close $handle
puts "Wrote $output with [dict size $references] reference pins"
