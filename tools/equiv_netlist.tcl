# Netlist for the equivalence check

# Drop the scan outputs, which the RTL ties low and the layout drives from the chains
read_db $::env(RESULTS_DIR)/placed.odb
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_DIR)/in/netlist.v
