# Brail-IFU top layout picture

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(SLICE_LEF)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw every cell, the slices and the pins without wires or straps
set options [list -display_option [list {Misc/Detailed view} true] -display_option [list {Shape Types/Routing/*} false]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} { lappend options -display_option [list Layers/$layer false] }
save_image -resolution 0.4 {*}$options $::env(PICTURE)
