# Slice constraints for its timing views

create_clock -name clk_core -period 1111 [get_ports clk_core]

# Read margins and budgets without the input drivers, since the top's own cells drive the slice
source [file join [file dirname [info script]] ifu_slice_common.sdc]
source [file join [file dirname [info script]] ifu_slice_ports.sdc]
