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
