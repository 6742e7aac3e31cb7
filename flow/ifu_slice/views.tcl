# Slice timing view of one corner

source [file join [file dirname [info script]] setup.tcl]
open_stage placed constraints/ifu_slice_view.sdc

set corner $::env(VIEW_CORNER)
estimate_parasitics -placement
write_timing_model -library_name ifu_slice_$corner $results/ifu_slice_$corner.lib
