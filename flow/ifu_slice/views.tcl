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

write_timing_model -library_name ifu_slice_$corner $results/ifu_slice_$corner.lib
