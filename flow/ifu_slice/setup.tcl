# Layout stage setup

set results $::env(RESULTS_DIR)

# Route signals on M2 to M6 and clocks on M4 to M6, so that M7 stays free for the top
set signal_layers M2-M6
set clock_layers M4-M6

# Read the libraries of the corner, the slow one unless a view asks for another, and the SRAM views
foreach file [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}

# Open the previous stage, or the netlist for the first one
proc open_stage {previous {constraints constraints/ifu_slice_flow.sdc}} {
  if {$previous ne ""} {
    read_db $::results/$previous.odb
  } else {
    read_lef $::env(TECH_LEF)
    foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $file
    }
    read_verilog $::results/synth.v
    link_design ifu_slice
  }
  read_sdc $constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  if {$previous ne ""} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
  }
}

# Stop on any supply pin that is on no net
proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
