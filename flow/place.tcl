source flow/settings.tcl
source flow/util.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

load_stage $flow_dir/5_1_global_place.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
report_floating_nets -verbose

# SETUP REPAIR
# Sizing and buffering against the placement estimate with ideal clocks; hold waits for the tree.
repair_timing -setup -setup_margin 0.0 -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $flow_dir/5_place.odb
