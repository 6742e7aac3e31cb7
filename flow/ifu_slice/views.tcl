# Slice timing view of one corner

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage final constraints/ifu_slice_view.sdc
read_spef $results/final.spef

# Give the top the mean insertion delay of the registers at this corner
set corner $::env(VIEW_CORNER)
set latency [mean_clock_arrival clk_core]
puts [format "Clock insertion delay at the %s corner: %.1f ps" $corner $latency]
set handle [open $results/ifu_slice_${corner}_latency.txt w]
puts $handle [format "clk_core %.1f ps" $latency]
close $handle

# The top derates the slices like its own cells, on the ground that no boundary arc of this view passes an SRAM,
# whose models exist only at the typical corner. Stop if one does, or if the search finds no boundary path at all.
set srams [get_cells -hierarchical -filter "ref_name =~ fake*"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set into_srams [llength [find_timing_paths -from [all_inputs] -to $sram_inputs -group_path_count 10]]
set out_of_srams [llength [find_timing_paths -through $sram_outputs -to [all_outputs] -group_path_count 10]]
set inputs [llength [find_timing_paths -from [all_inputs] -group_path_count 10]]
set outputs [llength [find_timing_paths -to [all_outputs] -group_path_count 10]]
puts "Boundary paths: $inputs from the inputs and $outputs to the outputs found; through the [llength $srams] SRAMs: $into_srams in, $out_of_srams out"
if {$inputs == 0 || $outputs == 0} { error "the boundary path search found nothing, so it cannot show the SRAMs off the boundary" }
if {$into_srams + $out_of_srams > 0} { error "a boundary arc passes an SRAM, whose typical-only model the top does not derate" }

write_timing_model -library_name ifu_slice_$corner $results/ifu_slice_$corner.lib

# Give the top the earliest and latest register arrival too, at a few slews of the clock pin
# The top holds the flat skew of its own registers against these. The slice's tree is timed from an ideal edge
# above, while in the top a leaf buffer drives the pin over a wire: on release 1.0 the slices' registers came 10 to
# 20 ps later in flat timing than the ideal edge gives, most of it in the root buffer's delay, so the top reads the
# spread at the slew that it finds at each slice's pin. This runs after the view is written, which stays as it was.
set handle [open $results/ifu_slice_${corner}_spread.txt w]
foreach slew {0 20 40 60 80 120 160 200} {
  set_input_transition $slew [get_ports clk_core]
  set times {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late ne ""} { lappend times $late }
  }
  if {[llength $times] < 1000} { error "only [llength $times] clk_core registers have a clock arrival" }
  set times [lsort -real $times]
  set line [format "clk_core slew %d ps registers %d earliest %.1f ps latest %.1f ps" $slew [llength $times] [lindex $times 0] [lindex $times end]]
  puts $handle $line
  puts "Register clock arrival at the $corner corner, $line"
}
close $handle
