source flow/settings.tcl
source flow/util.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# Repair times the flow mode: functional clocks with the scan controls free, so that the
# chain paths get hold repair along with the functional ones.
set ::MODE flow
load_stage $flow_dir/5_place.odb
set_dont_use $dont_use_cells
set cts_hold_margin 0.2

# CLOCK TREES
# The kit's fanout limit of 8 binds the tree as well: leaf clusters of 8 at most, and
# buffers every 200 um from the root. SRAM clock pins are sinks of the core tree.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# The SDC is read again with the tree built, so that the port budgets count from the mean
# clock arrival at the registers and every clock is propagated.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

# TIMING REPAIR
# Slew, capacitance and fanout first: repair after placement can leave a long net behind.
repair_design
repair_timing -setup -setup_margin $setup_margin -verbose
# Hold is repaired here only, with the margin that the clock wires lost on global-route
# parasitics in run r08 (0.05 ns here left -0.25 ns there, mostly on the chain paths).
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 15 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $flow_dir/6_cts.odb
