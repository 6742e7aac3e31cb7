# Brail-IFU top abstract

set results $::env(RESULTS_DIR)
read_db $results/final.odb
source $results/floorplan.vars
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the abstract with every layer in use blocked over the die
set abstract $results/brail_ifu.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Read the outline, pins and obstructions of an abstract, in database units
proc read_abstract {file} {
  set size {}
  set pins {}
  set supplies {}
  set obstructions {}
  set section ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    regexp {^\s+LAYER (\S+) ;} $line -> layer
    if {[regexp {^  SIZE ([\d.]+) BY ([\d.]+) ;} $line -> width height]} {
      set size [list [expr {round($width * $::dbu)}] [expr {round($height * $::dbu)}]]
    } elseif {[regexp {^  PIN (\S+)} $line -> name]} {
      set section pin
      dict set pins $name {}
    } elseif {[regexp {^  OBS} $line]} {
      set section obs
    } elseif {[regexp {^  END} $line]} {
      set section ""
    } elseif {$section eq "pin" && [regexp {^\s+USE (POWER|GROUND) ;} $line]} {
      lappend supplies $name
    } elseif {$section ne "" && [regexp {RECT\s+(?:MASK \d+\s+)?([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)} $line -> x1 y1 x2 y2]} {
      set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $::dbu)} }]
      if {$section eq "pin"} {
        dict lappend pins $name [list $layer {*}$box]
      } else {
        dict lappend obstructions $layer $box
      }
    }
  }
  close $handle
  foreach name $supplies { dict unset pins $name }
  return [list $size $pins $supplies $obstructions]
}

# Name the layers on which no obstruction covers the notch
proc open_layers {obstructions layers notch} {
  lassign $notch x1 y1 x2 y2
  set open {}
  foreach layer $layers {
    set covered 0
    if {[dict exists $obstructions $layer]} {
      foreach box [dict get $obstructions $layer] {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} { set covered 1 }
      }
    }
    if {!$covered} { lappend open $layer }
  }
  return $open
}

set routing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set die [list [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] {*}$die]
lassign [read_abstract $abstract] size pins supplies obstructions
if {$size ne $die} { error "the abstract's outline $size differs from the floorplan's die $die" }
puts "Abstract written: [dict size $pins] signal pins, supplies $supplies, obstructions on [llength [dict keys $obstructions]] layers"

# Block the notch on every routing layer where the abstract leaves it open
# The abstract's outline is the L's bounding box, and the notch belongs to the texture unit, so the chip's router must not use it.
set missing [open_layers $obstructions $routing_layers $notch]
puts "Notch open in the written abstract on: [expr {[llength $missing] ? $missing : "no layer"}]"
if {[llength $missing]} {
  set notch_rect [format "     RECT  %.3f %.3f %.3f %.3f ;" $notch_x $notch_y $die_width $die_height]
  set lines {}
  foreach layer $missing { lappend lines "    LAYER $layer ;" $notch_rect }
  set handle [open $abstract]
  set text [split [read -nonewline $handle] \n]
  close $handle
  set at [lsearch -exact $text "  OBS"]
  if {$at >= 0} {
    set text [linsert $text [expr {$at + 1}] {*}$lines]
  } else {
    set at [lsearch -exact $text "END brail_ifu"]
    if {$at < 0} { error "the abstract has no end of its macro" }
    set text [linsert $text $at "  OBS" {*}$lines "  END"]
  }
  set handle [open $abstract w]
  puts $handle [join $text \n]
  close $handle
  lassign [read_abstract $abstract] size pins supplies obstructions
}

# Check the notch on every routing layer of the final abstract
set missing [open_layers $obstructions $routing_layers $notch]
if {[llength $missing]} { error "the abstract leaves the notch open on $missing" }
puts "Notch obstructed on [join $routing_layers {, }]"

# Edges of the L, each as a stretch of one line
lassign $die width height
lassign $notch inner_x inner_y
set edges [dict create \
  south [list y 0 0 $width] \
  east [list x $width 0 $inner_y] \
  notch_south [list y $inner_y $inner_x $width] \
  notch_west [list x $inner_x $inner_y $height] \
  north [list y $height 0 $inner_x] \
  west [list x 0 0 $height]]

# Edges allowed for each interface of the specification, the rest on any edge
set interfaces {
  {^(issue|redirect|release)_} {south north west east}
  {^fill_} {notch_south notch_west}
  {^(launch|csr)_} {north}
}

# Check every signal port of the database: one pin in the abstract, on an edge of the L that its interface allows
set failures {}
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins $name] || ![llength [dict get $pins $name]]} {
    lappend failures "$name has no pin in the abstract"
    continue
  }
  set allowed [dict keys $edges]
  foreach {pattern sides} $interfaces {
    if {[regexp $pattern $name]} { set allowed $sides }
  }
  set found ""
  foreach shape [dict get $pins $name] {
    lassign $shape layer x1 y1 x2 y2
    dict for {edge line} $edges {
      lassign $line axis at low high
      if {$axis eq "y" && ($y1 == $at || $y2 == $at) && $x1 >= $low && $x2 <= $high} { set found $edge }
      if {$axis eq "x" && ($x1 == $at || $x2 == $at) && $y1 >= $low && $y2 <= $high} { set found $edge }
    }
  }
  if {$found eq ""} {
    lappend failures "$name lies on no edge of the die ([dict get $pins $name])"
  } elseif {$found ni $allowed} {
    lappend failures "$name lies on the $found edge, not on [join $allowed { or }]"
  } else {
    dict incr counts $found
  }
}
set extra [lmap name [dict keys $pins] { if {[$block findBTerm $name] ne "NULL"} continue; set name }]
foreach name $extra { lappend failures "$name is a pin of the abstract but no port of the database" }
puts "Pins by edge: $counts"
if {[llength $failures]} {
  puts [join [lrange $failures 0 19] \n]
  error "[llength $failures] ports fail the abstract's pin check"
}
puts "Abstract $abstract: [dict size $pins] signal pins on their edges, notch obstructed on [llength $routing_layers] layers"
