# Brail-IFU top constraints for its timing views

# Read the functional constraints without the input drivers
# The timing model would count the driving cell's delay into every arc, and the chip's own cells drive the ports.
set functional [open [file join [file dirname [info script]] brail_ifu_func.sdc]]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $functional] ""]
close $functional
eval $constraints
