# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
open_stage 4_spares

set block [ord::get_db_block]
set db [ord::get_db]
set chains 4
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Collect the scan flops with their placed centres, spares left out
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
puts "Stitching $count scan flops into $chains chains"

# Cut the die into vertical bands of equal count, one chain a band
set flops [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

  # Run down the west half of the band and back up the east half, so both chain ends lie near the north pins
  set half [expr {[llength $band] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $band $half end]]
  set order [lmap entry [concat $down $up] {lindex $entry 0}]

  # Move a synchronizer flop off the chain end, because its first stage must never end a chain
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match -nocase *sync* [[lindex $order $last] getName]]} {
    incr last -1
  }
  set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
  lappend orders $order
}

# Return the net on an output pin, creating one if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  # Drive the chain's first flop from scan_in through a port buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $port_net
  }
  set head [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  [$head findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$head findITerm Y] connect $net
  [[lindex $order 0] findITerm SI] connect $net

  # Link each flop's QN to the next flop's SI
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    [$next findITerm SI] connect [output_net $previous QN]
  }

  # Take scan_out off its tie cell and drive it from the last flop through a port buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    set loads [$tie_net getITerms]
    if {[llength $loads] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex $loads 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  set tail [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$tail findITerm A] connect [output_net [lindex $order end] QN]
  set net [odb::dbNet_create $block "scan_out_$chain"]
  [$tail findITerm Y] connect $net
  $port connect $net

  # Place the port buffers at their pins for the legalizer
  foreach {inst port_name} [list $head "scan_in\[$chain\]" $tail "scan_out\[$chain\]"] {
    set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMin] - 2 * [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus PLACED
  }
  puts "Chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

write_db $results/5_stitch.odb
