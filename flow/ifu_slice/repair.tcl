# Slice timing repair after the clock tree

source [file join [file dirname [info script]] corners.tcl]
open_stage 7_cts

# Repair slew and load on the tree's placement, then setup at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# Pad hold at both corners with 10 ps kept in hand, because hold inside the slice reads a few ps worse in the flat top
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 8_repair
report_design_area

write_db $results/8_repair.odb
