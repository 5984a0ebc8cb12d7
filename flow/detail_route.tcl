source flow/settings.tcl
source flow/util.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

set ::MODE flow
load_built_stage $flow_dir/7_global_route.odb
if {![grt::have_routes]} { error "7_global_route.odb holds no global routes" }

# DETAILED ROUTING
# Fixed seed and thread count, so that a rerun repeats.
set_routing_layers -signal $route_layers -clock $route_layers
detailed_route -output_drc $flow_dir/route_drc.rpt -or_seed 42 -droute_end_iter 64 \
  -drc_report_iter_step 8 -verbose 1

# Antenna repair after routing costs one more routing round at most.
if {[check_antennas -report_file $flow_dir/antenna_route.rpt]} {
  if {[repair_antennas -ratio_margin 0]} {
    detailed_route -output_drc $flow_dir/route_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
  }
}
check_antennas -report_file $flow_dir/antenna.rpt
write_db $flow_dir/8_route.odb
