# Slice constraints, scan shift mode

create_clock -name clk_core -period 10000 [get_ports clk_core]

# Hold scan_en high, because the chains shift on every clock
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ifu_slice_common.sdc]

# Drivers at the inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Budget every port at 2.0 ns against the tester clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [get_ports {scan_in* issue_ready redirect_* release_* miss_ready fill_valid fill_entry* fill_data* launch_* prefetch_enable invalidate_req rst_n}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs
