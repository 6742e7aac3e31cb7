# Flat clk_core insertion delay and skew

# Times the routed top and its eight slices as one design at one corner (SS or FF) in the functional mode, and exits 1
# when a register's insertion delay passes the limit or the arrivals spread wider than the skew limit.
set latency_limit 600.0
set skew_limit 100.0
set skew_aim 80.0
set top_out $::env(TOP_SIGNOFF)
set slice_out $::env(SLICE_SIGNOFF)
set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS FF}} { error "CLOCK_CORNER must be SS or FF, not $corner" }
puts "Clock tree report of brail_ifu at $corner, flat"

# Read the cells of the corner and the SRAM views
foreach group {INVBUF SIMPLE AO OA SEQ} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] { read_liberty $lib }
  }
}
set srams {fakeram_256x128 fakeram_32x46 fakeregfile_128x64}
foreach sram $srams { read_liberty $platform/lib/NLDM/$sram.lib }

# Link both levels and read their extracted parasitics
read_verilog $slice_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design brail_ifu
read_spef $top_out/parasitics/$corner.spef
set slices [lmap cell [get_cells -hierarchical -filter "ref_name == ifu_slice"] { get_full_name $cell }]
foreach slice $slices {
  read_spef -path $slice $slice_out/parasitics/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/brail_ifu_func.sdc
set_propagated_clock [all_clocks]
if {[llength $slices] != 8} {
  puts "FAIL: expected 8 slices, found [llength $slices]"
  exit 1
}

# Collect the late arrival of the rising edge at every clk_core register, flops and SRAMs alike
# Arrivals carry the constraints' 5% derate, so the insertion delay is the one that setup timing sees.
set arrivals {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  if {$late eq ""} continue
  lappend arrivals [list $late [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
if {[llength $arrivals] < 1000} {
  puts "FAIL: only [llength $arrivals] clk_core registers have a clock arrival"
  exit 1
}

# Summarize by level, each slice and the top's own registers
foreach entry $arrivals {
  lassign $entry late name
  set group [expr {[regexp {^(g_slice\[\d\]\.u_slice)/} $name -> slice] ? $slice : "top"}]
  dict lappend groups $group $late
}
puts [format "%-22s %8s %10s %10s" group registers earliest latest]
foreach group [lsort [dict keys $groups]] {
  set values [lsort -real [dict get $groups $group]]
  puts [format "%-22s %8d %10.1f %10.1f" $group [llength $values] [lindex $values 0] [lindex $values end]]
}

# Judge the latest arrival and the spread against the limits
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "Earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "Latest %.1f ps at %s" $latest $latest_pin]
puts [format "RESULT %s registers %d insertion %.1f ps (limit %.0f) skew %.1f ps (limit %.0f, aim %.0f %s)" \
  $corner [llength $arrivals] $latest $latency_limit $skew $skew_limit $skew_aim [expr {$skew <= $skew_aim ? "met" : "missed"}]]
if {$latest > $latency_limit || $skew > $skew_limit} {
  puts "FAIL: clk_core insertion delay or skew over the limit at $corner"
  exit 1
}
puts "PASS: clk_core insertion delay and skew at $corner"
