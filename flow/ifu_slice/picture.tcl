# Slice layout picture

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/placed.def

# Draw the cells, macros and pins without wires or straps
set options [list -display_option [list {Misc/Detailed view} true] -display_option [list {Shape Types/Routing/*} false]]
foreach layer {M1 M2 M3 M4 M5 M6} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$options $::env(RESULTS_DIR)/placed.png
