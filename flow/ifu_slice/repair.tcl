# Slice timing repair after the clock tree

source [file join [file dirname [info script]] corners.tcl]
open_stage 7_cts

# Repair slew and load on the tree's placement, then setup at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# Pad hold at both corners with 10 ps kept in hand, because hold inside the slice reads a few ps worse in the flat top
repair_timing -hold -hold_margin 10

# Hold the engine inputs 30 ps longer at their capturing registers
# At the top the slices' registers are clocked up to 75 ps at FF after the mean arrival that counts the engine ports'
# budgets. The top's ECO then padded the short paths of each such input with hold buffers at its port, on the trunk
# that also feeds the input's long paths, and redirect_valid[4] into slice 4's redirect_warp_q[5] read +5.0 ps of
# flat setup at SS in release 1.2. Padded here, the delay sits on the short paths alone.
set_input_delay {*}[at_mean_arrival clk_core] -min -30 [get_ports {issue_ready redirect_* release_*}]
repair_timing -hold -hold_margin 10 -setup_margin 20
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 8_repair
report_design_area

write_db $results/8_repair.odb
