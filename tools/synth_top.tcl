# Top synthesis script

set out $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# Read the libraries, standard cells first for their units, then the slice's view once it exists
foreach file [concat $::env(LIB_FILES) $::env(SLICE_LIBS)] {
  read_liberty $file
}
read_lef -tech $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(SLICE_LEF)] {
  read_lef $file
}

# Keep flops to those with a scan twin, and leave scan cells to the layout
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units as modules for the floorplan's fences, optimized across their borders
set_keep_hierarchy -all -across

# Keep the hardened slice as an instance
read_rtl -top brail_ifu -blackbox ifu_slice {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the reset bypass of each domain as written. Optimized across its
# border, the bypass gained a consensus term that let the raw reset pin past
# the synchronizer in functional mode.
set_dont_touch {u_core_reset u_reg_reset}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write the netlist and the reports
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
