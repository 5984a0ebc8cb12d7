source flow/settings.tcl
source flow/util.tcl
source flow/views_corners.tcl

set_thread_count $thread_count
read_libraries $corner
read_db $::env(VIEW_DB)

# The port budgets of the SDC name the register nearest the mean clock arrival, which is
# found on this corner's extracted wires.
set ::MODE $::env(VIEW_MODE)
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc flow/wsb.sdc
write_sdc -no_timestamp $::env(VIEW_SDC)
