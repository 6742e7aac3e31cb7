# Slice fill

source [file join [file dirname [info script]] corners.tcl]
open_stage 11_eco

# Fill every gap in the rows with plain fillers, which carry only the rails.
# Decap cells placed after routing can break spacing to the wires, so none are used.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/12_fill.odb
