# Flat timing of the top and its eight slices

# Each session times one mode at one corner, as sign-off does, and exits 1 on a setup or hold miss.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_out $::env(TOP_SIGNOFF)
set slice_out $::env(SLICE_SIGNOFF)
set platform $::env(PLATFORM_DIR)
puts "Flat timing of brail_ifu, mode $mode, corner $corner"

# Read the cells of the corner, RVT, LVT and SLVT, and the SRAM views
foreach group {INVBUF SIMPLE AO OA SEQ} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] { read_liberty $lib }
  }
}
set srams {fakeram_256x128 fakeram_32x46 fakeregfile_128x64}
foreach sram $srams { read_liberty $platform/lib/NLDM/$sram.lib }

# Link the final netlists of both levels
read_verilog $slice_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design brail_ifu
set slices [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == ifu_slice"] { get_full_name $cell }]]
puts "Linked [llength [get_cells -hierarchical *]] instances with [llength $slices] slices"
if {[llength $slices] != 8} {
  puts "FAIL: expected 8 slices"
  exit 1
}

# Read the extracted parasitics of the top and of each slice in its place
read_spef $top_out/parasitics/$corner.spef
foreach slice $slices {
  read_spef -path $slice $slice_out/parasitics/$corner.spef
}

# Constrain the top in this mode
# The SRAM views exist only at the typical corner, so their delays keep the slice's 10% derate.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/brail_ifu_$mode.sdc
set_propagated_clock [all_clocks]
set sram_cells [get_lib_cells [lmap sram $srams { format */%s $sram }]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Report the worst paths each way, and the ten worst setup endpoints of each clock
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
foreach clock {clk_core clk_reg} {
  puts "Worst ten setup endpoints of $clock"
  report_checks -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "RESULT mode %s corner %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f)" $mode $corner $setup $setup_tns $hold $hold_tns]

# Fail on a miss either way
if {$setup < 0 || $hold < 0} {
  puts "FAIL: flat timing misses in $mode at $corner"
  exit 1
}
puts "PASS: flat timing of $mode at $corner"
