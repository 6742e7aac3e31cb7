# Slice final database and hand-off files

source [file join [file dirname [info script]] corners.tcl]
open_stage 12_fill

# Stop on any marker that fill or the ECO left
set markers [count_route_markers $results/reports/final_drc.rpt]
puts "Router markers on the filled layout: $markers"
if {$markers} {
  error "the filled layout has $markers router markers"
}

# Write the layout, netlist, constraints and abstract before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_sdc $results/final.sdc
write_abstract_lef -bloat_occupied_layers $results/ifu_slice.lef

# List the spare cells for metal-only changes
source [file join [file dirname [info script]] .. spares.tcl]
write_spare_inventory $results/spare_inventory.tsv

# Extract the parasitics for the views and report the last figures
extract_corners $results/final.spef
report_stage final
report_clock_latency
report_design_area
