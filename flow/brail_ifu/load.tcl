# Brail-IFU top session

# Read a saved stage with the slow corner's views
foreach lib [concat $::env(LIB_FILES) $::env(SLICE_LIBS)] { read_liberty $lib }
read_db $::env(STAGE_DB)
read_sdc $::env(SDC_FILE)
source $::env(RESULTS_DIR)/floorplan.vars

# Wire and via values
# The platform gives M8 and M9 no resistance, so they take the extraction rules' figures for the drop analysis.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires as M5, which the clock routes mostly take
# The platform's figure for clock wires (51 ohm/um) is over twice M5's and had the tree builder deepen the trunk.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)

# Legalize with the loose cells in their fences
source [file join [file dirname [info script]] fences.tcl]
