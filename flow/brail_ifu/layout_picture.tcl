# Picture of the routed top

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(SLICE_LEF)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def

# Draw the slices, the cells and the clock tree, and leave out the supplies and the signal wires
set options [list -display_option [list {Misc/Detailed view} true]]
foreach hidden {Nets/Power Nets/Ground Nets/Signal} {
  lappend options -display_option [list $hidden false]
}
foreach layer {M1 M2 M3 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.5 {*}$options $::env(PICTURE)
