# Top layout hooks

# Leave the crosstalk model out of the layout's timing
# Sign-off times without it, and on the route estimates of the top it had repair buffer some 24,000 nets into and over
# the slices and overflow the spine.
proc flow_hook_constraints {} {
  set_signoff_aim -placed
}

# Bound the tree's skew
# The tree builder otherwise spends skew on the data paths.
set ::clock_tree_options {-max_skew 20}

# Let setup repair copy the late reset registers
# One re-registered core reset reaches every unit of the top across the L, and copies near their loads shorten it.
set ::repair_setup_options {-copy_registers reset}

# Read the cells that a new netlist changes, in a trial that is taken back
# The netlist change pairs the layout's cells with the netlist's by name and function. It also turns the scan flops
# back into the netlist's plain ones, which the caller leaves out, so none of its edits is kept here.
proc flow_hook_netlist_trial {netlist census} {
  begin_trial
  update_netlist -top brail_ifu $netlist
  set after [$census]
  end_trial -undo
  return $after
}
