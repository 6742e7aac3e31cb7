# Slice constraints for synthesis and layout

create_clock -name clk_core -period 1111 [get_ports clk_core]

source [file join [file dirname [info script]] ifu_slice_common.sdc]

# Drivers at the inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] ifu_slice_ports.sdc]

# Leave scan_en and test_mode free and timed, so that the shift paths get hold repair and scan_en gets a buffer tree
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 650 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
