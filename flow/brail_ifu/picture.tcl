# Brail-IFU top layout picture

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(SLICE_LEF)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw the cells, the slices and the pins without the grid's straps
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} { lappend hidden -display_option [list Layers/$layer false] }
save_image -width 1200 {*}$hidden $::env(PICTURE)
