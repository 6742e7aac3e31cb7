# Slice placement

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_stitch

# Settle the chains' wires and buffers, then repair slew, load and fan-out, scan_en included
global_placement -incremental -timing_driven -routability_driven -density uniform
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the supplies of the chain and repair buffers
global_connect
check_supplies

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $results/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $results/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_electrical.txt
report_wns
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

# Stop on an unconstrained endpoint or any other gap in the constraints
# The spare flops' clock pins are tied low until a change connects them, so they are the only unclocked pins allowed.
with_output_to_variable setup_report {check_setup -verbose}
set lines [split $setup_report \n]
set spare_clocks [llength [lsearch -all -regexp $lines {^\s+spare_[a-z]+_\d+_flop_\d+/CLK$}]]
set gaps {}
foreach line $lines {
  if {[regexp {^\s+spare_[a-z]+_\d+_flop_\d+/CLK$} $line]} continue
  if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count] && $count == $spare_clocks} continue
  if {[string trim $line] ne ""} { lappend gaps $line }
}
puts "Unclocked spare flop clock pins: $spare_clocks"
if {[llength $gaps]} {
  puts [join $gaps \n]
  error "the constraints leave gaps, listed above"
}

# Write the placed database, its DEF and the abstract for the top
write_db $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v
write_abstract_lef -bloat_occupied_layers $results/ifu_slice.lef
