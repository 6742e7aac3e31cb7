# Port slacks on the hand-off views

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set sdc $::env(CHECK_SDC)
set output $::env(CHECK_SLACKS)
puts "Timing $level in $mode at $corner with the $side constraints $sdc"

# Read the kit, the slice's abstract and views, and the level's netlist
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $level

# Read the corner's parasitics
# The top's SPEF declares '|' as its divider, since its flat instance names hold a '/'. Read it with the netlist
# under the timer's default divider: the netlist keeps those names whole, and the SPEF's own divider left thousands
# of its nets unmatched.
read_spef $::env(CHECK_SPEF)

# Read the constraints, the project's on the built tree as sign-off reads them
# Nothing is set around the hand-off file, which must propagate its clocks by itself.
if {$side eq "project"} { set ::clock_tree_built 1 }
puts "Reading constraints $sdc"
read_sdc $sdc
puts "Read constraints $sdc"

# Stop if the hand-off session has the arrival procedures after all
if {$side eq "handoff" && ([info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival])} {
  puts "FAIL: at_mean_arrival is defined in the hand-off session"
  exit 1
}

# Write the worst setup and hold slack of every port
# A port without a timed path reads a slack of exactly 0, or INF after a filtered search, and one that connects to
# nothing reads its arrival as a slack. All of these are written as none.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set handle [open $output w]
set count 0
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  set direction [expr {$port in $clock_ports ? "clock" : [get_property $object direction]}]
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set connected [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $object $property]
    if {!$connected || abs($slack) > 1e20 || $slack == 0} {
      lappend slacks none
    } else {
      lappend slacks [format %.3f $slack]
    }
  }
  puts $handle [join [list $port $direction {*}$slacks] \t]
  incr count
}
close $handle
puts "Wrote the slacks of $count ports to $output"
