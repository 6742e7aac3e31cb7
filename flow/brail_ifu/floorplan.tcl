# Brail-IFU top floorplan

# Read the kit, the slice abstract and the netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
read_lef $::env(SLICE_LEF)
foreach lib [concat $::env(LIB_FILES) $::env(SLICE_LIBS)] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design brail_ifu
read_sdc $::env(SDC_FILE)

# Find the slices in index order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ifu_slice"} {
    regexp {(\d+)} [$inst getName] -> index
    lappend slices [list $index $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] { lindex $entry 1 }]
if {[llength $slices] != 8} { error "expected 8 ifu_slice instances, found [llength $slices]" }
set master [[lindex $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
puts "Slice outline $slice_width x $slice_height um"

# Derive the outline from the slice
# Slice origins stay on a 0.432 um grid, the common multiple of the site width and the M5 pitch, so slice pins meet top tracks.
set site_width 0.054
set row_height 0.27
set macro_step 0.432
proc snap {value step} { expr {round(ceil($value / $step - 1e-6)) * $step} }
set strip [expr {45 * $row_height}]
# The spine between the two rows of slices is 44 rows (11.88 um), within the specification's 12 um for channels
# between slices, and the slice height is a whole number of rows, so the row snap adds nothing.
set spine [expr {44 * $row_height}]
if {abs($slice_height / $row_height - round($slice_height / $row_height)) > 1e-6} { error "slice height $slice_height is no whole number of rows" }
set west_margin [snap 8.0 $macro_step]
set channel [snap 4.0 $macro_step]
set column 10.0
set pitch_x [expr {[snap $slice_width $macro_step] + $channel}]
set long_leg [expr {$west_margin + 5 * $pitch_x - $channel}]
set die_width [snap [expr {$long_leg + 9.5}] $site_width]
set notch_x [snap [expr {$west_margin + 3 * $pitch_x - $channel + $column}] $site_width]
set south_y $strip
set north_y [expr {$south_y + [snap $slice_height $row_height] + $spine}]
set notch_y [expr {$north_y + $strip}]
set die_height [expr {$north_y + [snap $slice_height $row_height] + $strip}]
puts [format "Die %.3f x %.3f um less a notch of %.3f x %.3f um at (%.3f %.3f)" \
  $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y]

# Build the L as a polygon die, with the core one row and four sites inside it
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set inset_x [expr {4 * $site_width}]
set inset_y $row_height
set core [list $inset_x $inset_y [expr {$die_width - $inset_x}] $inset_y \
  [expr {$die_width - $inset_x}] [expr {$notch_y - $inset_y}] [expr {$notch_x - $inset_x}] [expr {$notch_y - $inset_y}] \
  [expr {$notch_x - $inset_x}] [expr {$die_height - $inset_y}] $inset_x [expr {$die_height - $inset_y}]]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Block every routing layer over the notch
# The global router works on the die's bounding box and would otherwise route through the texture unit.
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Place the long leg in R0 and the short leg mirrored
for {set index 0} {$index < 8} {incr index} {
  if {$index < 5} {
    set x [expr {$west_margin + $index * $pitch_x}]
    set y $south_y
    set orient R0
  } else {
    set x [expr {$west_margin + ($index - 5) * $pitch_x}]
    set y $north_y
    set orient MX
  }
  set inst [lindex $slices $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "S%d %s at (%.3f %.3f) %s" $index [$inst getName] $x $y $orient]
}

# Rebuild a row over part of its length
proc keep_row_part {block row x_low x_high} {
  set dbu [$block getDbUnitsPerMicron]
  set box [$row getBBox]
  set site [$row getSite]
  set low [expr {max([$box xMin], round($x_low * $dbu))}]
  set sites [expr {(min([$box xMax], round($x_high * $dbu)) - $low) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $low [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
}

# Clear a band of the spine of rows
# Rows 15 to 29 of the spine are removed west of the notch, so that M2 there carries no rails and stays free for the fill bus.
set band_low [expr {$south_y + [snap $slice_height $row_height] + 15 * $row_height}]
set band_high [expr {$band_low + 15 * $row_height}]
foreach row [$block getRows] {
  set row_y [expr {[[$row getBBox] yMin] / double($dbu)}]
  if {$row_y > $band_low - 1e-3 && $row_y < $band_high - $row_height + 1e-3} {
    keep_row_part $block $row $notch_x $die_width
  }
}

# Cut rows at the slices and place taps
# Rows stop 2.16 um from a slice's sides, so the 4.3 um channels in a row carry wires and no cells that would lack a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {$channel / 2}] -halo_width_y 0.54

# Fence the top's units into the strips of the floorplan
# The spine is left to the fill bus and the clock trunk. The hub sits in the inner strip, the dispatcher, the register
# block and the north request subtree in the north strip and the column east of S7, and the south subtree in the south
# strip. The register block stays whole, because its snapshot moves every counter between its two sides. Fences never
# overlap, because the placer can't legalize cells in shared boxes.
set north_strip [list $inset_x [expr {$north_y + $slice_height}] [expr {$notch_x - $inset_x}] [expr {$die_height - $inset_y}]]
set column_box [list [expr {$west_margin + 3 * $pitch_x - $channel}] $north_y [expr {$notch_x - $inset_x}] [expr {$die_height - $inset_y}]]
set south_strip [list $inset_x $inset_y [expr {$die_width - $inset_x}] $south_y]
# The hub's fence leaves the inner strip's first three rows above S3 and S4 to the clock tree, whose builder keeps
# its cells out of a fence: with the fence down to the slices' edge, it put the leaves of slices 3 and 4 at the
# spine's east end, 47 and 150 um from their clock pins, and balanced every register against slice 4's long wire.
set inner_strip [list $notch_x [expr {$south_y + $slice_height + 3 * $row_height}] [expr {$die_width - $inset_x}] [expr {$notch_y - $inset_y}]]
set fences [list \
  hub [list $inner_strip] {u_hub} \
  north [list $north_strip $column_box] {u_launch u_csr u_reg_reset u_core_reset u_node_56 u_node_north} \
  south_tree [list $south_strip] {u_node_01 u_node_012 u_node_34 u_node_south}]
foreach {name boxes units} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set capacity 0.0
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
    set capacity [expr {$capacity + ($x_high - $x_low) * ($y_high - $y_low)}]
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set inst_name [string map {/ .} [$inst getName]]
    foreach unit $units {
      if {[string match "$unit.*" $inst_name]} {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        break
      }
    }
  }
  puts [format "Fence %s: %.0f um2 of cells in %.0f um2" $name $area $capacity]
}

# Lay out the grid's M7 strap columns for the pins and the grid
# The straps repeat a whole number of times a slice pitch, 1.5 um into every slice, so none straddles a slice edge and
# every slice sees them at the same places, which its fixed pins keep clear of. The count is the first from twenty up
# that puts the pitch on the 2 nm grid (24 for the slice pitch of 102.384 um, a pitch of 4.266 um).
set m7_width 0.544
for {set m7_count 20} {$m7_count < 40} {incr m7_count} {
  set m7_pitch [expr {$pitch_x / $m7_count}]
  if {abs($m7_pitch / 0.002 - round($m7_pitch / 0.002)) < 1e-6} break
}
if {$m7_count == 40} { error "no strap count puts the pitch of $pitch_x um on the 2 nm grid" }
set m7_pitch [expr {round($m7_pitch / 0.002) * 0.002}]
set m7_offset [expr {$west_margin + 1.5 - $m7_pitch - $inset_x}]
set m7_spacing [expr {floor(($m7_pitch / 2 - $m7_width) / 0.002) * 0.002}]

# Save the floorplan figures for the pin and grid stages
set figures [open $::env(RESULTS_DIR)/floorplan.vars w]
foreach name {die_width die_height notch_x notch_y south_y north_y west_margin pitch_x slice_width slice_height strip spine inset_x inset_y
  m7_width m7_pitch m7_offset m7_spacing} {
  puts $figures [format "set %s %.3f" $name [set $name]]
}
close $figures

# Place the top ports
source [file join [file dirname [info script]] pins.tcl]

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
