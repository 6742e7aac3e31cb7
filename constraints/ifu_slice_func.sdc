# Slice constraints, functional mode

create_clock -name clk_core -period 1111 [get_ports clk_core]

# Hold scan_en low, because functional mode never shifts the chains
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ifu_slice_common.sdc]
source [file join [file dirname [info script]] ifu_slice_ports.sdc]
