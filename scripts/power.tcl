# Standard-cell power from netlist activity

foreach file $::env(POWER_LEFS) {
  read_lef $file
}
foreach file $::env(POWER_LIBS) {
  read_liberty $file
}
foreach file $::env(POWER_NETLISTS) {
  read_verilog $file
}
link_design brail_ifu

# Define the clocks at their functional periods, in ps
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Read the parasitics of the top and of every slice, where routed
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  foreach slice [get_cells -filter "ref_name == ifu_slice" *] {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
