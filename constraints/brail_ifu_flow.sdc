# Brail-IFU top, layout constraints

# The layout's synthesis and stages read this copy of the functional mode. It gives the scan ports no external delay
# outside shift, which the routed top was built with; sign-off's functional and capture modes give them a twentieth
# of the period, which sign-off asks for.

# Clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test controls for functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The slices take the same 5% as the top's cells and no more. Their views are written from the slice's routed
# layout at each corner, with kit cells that have slow and fast libraries on every boundary arc: the view stage
# finds no path from a slice port through an SRAM to a register or from an SRAM to a port, so no arc that the top
# sees rests on the SRAMs' typical-only models. The SRAM derate of 10% stays inside the slice's own sign-off and
# in its input setup and hold arcs, and flat timing applies the same split.

# Budgets count from the mean register arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# Issue, redirect and release ports of the eight engines
set engine_inputs [get_ports {issue_ready* redirect_* release_*}]
set_input_delay {*}$core_edge -max 500 $engine_inputs
set_input_delay {*}$core_edge -min 0 $engine_inputs
set issue_outputs [get_ports {issue_valid* issue_data* issue_warp* issue_first* issue_last* issue_end* issue_empty* issue_dep_set* issue_redirected*}]
set_output_delay {*}$core_edge -max 450 $issue_outputs
set_output_delay {*}$core_edge -min 0 $issue_outputs

# Fill port
set fill_inputs [get_ports {fill_req_ready fill_rsp_valid fill_rsp_tag* fill_rsp_data*}]
set_input_delay {*}$core_edge -max 600 $fill_inputs
set_input_delay {*}$core_edge -min 0 $fill_inputs
set fill_outputs [get_ports {fill_req_valid fill_req_addr* fill_req_tag* fill_req_prefetch fill_rsp_credit}]
set_output_delay {*}$core_edge -max 600 $fill_outputs
set_output_delay {*}$core_edge -min 0 $fill_outputs

# Warp launch
set launch_inputs [get_ports {launch_valid launch_pc*}]
set_input_delay {*}$core_edge -max 550 $launch_inputs
set_input_delay {*}$core_edge -min 0 $launch_inputs
set launch_outputs [get_ports {launch_ready launch_slice* launch_slot*}]
set_output_delay {*}$core_edge -max 550 $launch_outputs
set_output_delay {*}$core_edge -min 0 $launch_outputs

# Register port
set csr_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$reg_edge -max 2000 $csr_inputs
set_input_delay {*}$reg_edge -min 0 $csr_inputs
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$reg_edge -max 2000 $csr_outputs
set_output_delay {*}$reg_edge -min 0 $csr_outputs

# Scan ports take no external delay outside shift
# Outside shift the chains' ports carry the last flop of each chain and the tester samples nothing there, so they stay
# timed with the whole period. A fifth of it left slice 4's chain 1 102 ps short on its 500 um run to the short leg's
# end.
set core_chains {}
for {set chain 0} {$chain < 33} {incr chain} { lappend core_chains $chain }
set core_scan_in [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core_edge -max 0 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 0 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$reg_edge -max 0 [get_ports {scan_in[33]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$reg_edge -max 0 [get_ports {scan_out[33]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[33]}]

# Resets
# Both resets are asynchronous at the pins and meet only their synchronizers, so they are bounded to one period of their own clock instead of timed against an edge.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Crossings between clk_core and clk_reg
# The clocks are asynchronous. Control and snapshot data are held while a synchronized handshake moves, so each direction is bounded to one core period and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
