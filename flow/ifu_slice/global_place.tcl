# Slice first global placement

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_grid

# Buffer the ports, then spread the cells with timing and congestion in view
buffer_ports
global_placement -timing_driven -routability_driven -density uniform

write_db $results/4_global.odb
