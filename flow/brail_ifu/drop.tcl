# Brail-IFU early static drop

set ::env(STAGE_DB) $::env(RESULTS_DIR)/3_place.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bumps.tcl]

# Charge each slice with its full-load power
# Until the slice's own power run exists, a slice counts 20 mW of SRAM accessed every cycle and an estimated 15 mW of cells.
set slice_mw [expr {[info exists ::env(SLICE_POWER_MW)] ? $::env(SLICE_POWER_MW) : 35.0}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ifu_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3}]
  }
}
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Feed each rail at its bump points on M9
foreach net {VDD VSS} volts [list $supply 0.0] {
  set sources [open $::env(RESULTS_DIR)/5_drop_$net.src w]
  foreach point $bump_points($net) { puts $sources [format "%.3f, %.3f, 0.5, %.3f" {*}$point $volts] }
  close $sources
  check_power_grid -net $net -dont_require_terminals
  analyze_power_grid -net $net -vsrc $::env(RESULTS_DIR)/5_drop_$net.src -voltage_file $::env(RESULTS_DIR)/5_drop_$net.csv -enable_em
}
report_power
