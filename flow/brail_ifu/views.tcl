# Brail-IFU top timing view of one corner

set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)

# Read the corner's cell libraries and the slice's view of the same corner
foreach lib [concat $::env(LIB_FILES) $::env(SLICE_LIBS)] { read_liberty $lib }
read_db $results/final.odb

# Time the built tree on the sign-off parasitics of this corner, against the constraints without input drivers
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/brail_ifu_view.sdc
set_propagated_clock [all_clocks]

# Stop if an input still has a driving cell, whose delay the model would count into every arc
write_sdc $results/brail_ifu_${corner}_view.sdc
set handle [open $results/brail_ifu_${corner}_view.sdc]
set drivers [regexp -all -line {^set_driving_cell } [read $handle]]
close $handle
if {$drivers} { error "$drivers inputs keep a driving cell in the view's constraints" }

# Measure the mean insertion delay at the top's registers
set delays {}
foreach clock {clk_core clk_reg} {
  dict set delays "$clock top registers" [mean_clock_arrival $clock]
}

# Measure it at the slices' registers, from each slice's clock pin and the slice's own mean insertion delay
set slice_lib [lsearch -inline -glob $::env(SLICE_LIBS) *ifu_slice_$corner.lib]
if {$slice_lib eq ""} { error "no slice view of the $corner corner among $::env(SLICE_LIBS)" }
set handle [open [file rootname $slice_lib]_latency.txt]
if {![regexp {clk_core ([\d.]+) ps} [read $handle] -> slice_delay]} { error "no clk_core insertion delay beside $slice_lib" }
close $handle
set arrivals {}
foreach slice [get_cells -filter "ref_name == ifu_slice" *] {
  set pin [get_pins [get_full_name $slice]/clk_core]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { error "no clock arrival at [get_full_name $pin]" }
  lappend arrivals [expr {($early + $late) / 2}]
}
if {[llength $arrivals] != 8} { error "found [llength $arrivals] slice clock pins, not 8" }
dict set delays "clk_core slice registers" [expr {[tcl::mathop::+ {*}$arrivals] / 8.0 + $slice_delay}]

# Record the delays beside the view
set summary {}
set handle [open $results/brail_ifu_${corner}_latency.txt w]
dict for {name delay} $delays {
  if {$delay <= 0} { error "no insertion delay for $name at the $corner corner" }
  puts [format "Insertion delay at the %s corner, %s: %.1f ps" $corner $name $delay]
  puts $handle [format "%s %.1f ps" $name $delay]
  lappend summary [format "%s %.1f ps" $name $delay]
}
close $handle

# Write the model and put the delays into its header comment
set view $results/brail_ifu_$corner.lib
write_timing_model -library_name brail_ifu_$corner $view
set handle [open $view]
set text [read $handle]
close $handle
set comment [format {comment : "Mean clock insertion delay at the %s corner: %s";} $corner [join $summary {, }]]
if {![regsub {comment : "[^"]*";} $text $comment text]} { error "the model $view has no comment line" }
set handle [open $view w]
puts -nonewline $handle $text
close $handle

# Count the model's cells, pins and arcs
set cells [regexp -all {\n\s*cell\s*\(} $text]
set pins [regexp -all {\n\s*pin\s*\(} $text]
set arcs [regexp -all {\n\s*timing\s*\(\s*\)} $text]
puts "Timing model $view: $cells cell, $pins pins, $arcs arcs"
if {$cells != 1 || $pins == 0 || $arcs == 0} { error "the model $view holds $cells cells, $pins pins and $arcs arcs" }
