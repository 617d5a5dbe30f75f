# Constraints of the timing views: the hand-off copy of the functional set without the ports' driving cell and load.
# write_timing_model counts both into every arc, the load as a floor under each output table's own load axis.

set channel [open $::env(BUILD)/views/fme_func.sdc]
set constraints [regsub -all -line {^(set_driving_cell|set_load) .*$} [read $channel] ""]
close $channel
eval $constraints
