# Slice port budgets, functional and capture modes

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Engine side: issue, redirect and release
set issue_outputs [get_ports {issue_valid issue_data* issue_warp* issue_first issue_last issue_end issue_empty issue_dep_set* issue_redirected}]
set engine_inputs [get_ports {issue_ready redirect_* release_*}]
set_output_delay {*}$outside -max 500 $issue_outputs
set_output_delay {*}$outside -min 0 $issue_outputs
set_input_delay {*}$outside -max 550 $engine_inputs
set_input_delay {*}$outside -min 0 $engine_inputs

# Miss requests into the request tree
set miss_outputs [get_ports {miss_valid miss_addr* miss_entry* miss_prefetch}]
set_output_delay {*}$outside -max 550 $miss_outputs
set_output_delay {*}$outside -min 0 $miss_outputs
set_input_delay {*}$outside -max 550 [get_ports miss_ready]
set_input_delay {*}$outside -min 0 [get_ports miss_ready]

# Fill beats from the hub over the spine
set fill_inputs [get_ports {fill_valid fill_entry* fill_data*}]
set_input_delay {*}$outside -max 700 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 600 [get_ports fill_done]
set_output_delay {*}$outside -min 0 [get_ports fill_done]

# Launch, reset, control and status on the north strip
set control_inputs [get_ports {launch_* rst_n prefetch_enable invalidate_req}]
set status_outputs [get_ports {warp_free* resident* busy error_kind count_* invalidate_ack}]
set_input_delay {*}$outside -max 650 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 650 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Scan ports, which carry the chains between slices
set_input_delay {*}$outside -max 650 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
