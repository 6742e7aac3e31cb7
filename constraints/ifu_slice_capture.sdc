# Slice constraints, scan capture mode

create_clock -name clk_core -period 1111 [get_ports clk_core]

# Hold scan_en low, because capture takes one functional clock
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ifu_slice_common.sdc]

# Drivers at the inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] ifu_slice_ports.sdc]
