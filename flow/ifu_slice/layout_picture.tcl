# Picture of the routed slice

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def

# Draw the cells, macros and clock wires, and leave out the other routing
set options [list -display_option [list {Misc/Detailed view} true]]
foreach hidden {Nets/Power Nets/Ground Nets/Signal} {
  lappend options -display_option [list $hidden false]
}
foreach layer {M1 M2 M3} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.2 {*}$options $::env(PICTURE)
