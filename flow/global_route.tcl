source flow/settings.tcl
source flow/util.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

set ::MODE flow
load_built_stage $flow_dir/6_cts.odb
set_dont_use $dont_use_cells

# DIODES AT THE MACROS (flow/macro_diodes.tcl), legalized with the rest of the placement.
source flow/macro_diodes.tcl
insert_macro_diodes
detailed_placement
check_placement -verbose
global_connect

# GLOBAL ROUTING
# Metal2 and Metal3 keep room for pin access and the detailed router's detours; Metal4 and
# Metal5 are nearly free. Metal1 carries the rails and cell pins only.
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# Run r11 cleared its overflow in 17 extra iterations; run r13, on too little Metal2, was
# still in them after three hours. Thirty bound a route that does not converge.
global_route -congestion_iterations 30 -congestion_report_file $flow_dir/congestion.rpt -verbose

# An incremental route reroutes only the nets that a repair touched, around every other
# route. Where those have no room it stops with GRT-0116, as the last round of a run with
# the clock non-default rule did (r15, second try). A round that leaves congestion is
# therefore routed again in full, which may move any net; congestion after that fails the stage.
proc end_incremental_route {report} {
  file delete -force $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  if {![file exists $report] || [file size $report] == 0} return
  puts "GRT: congestion after the incremental route ($report), routing again in full"
  set full [file rootname $report]_full.rpt
  file delete -force $full
  global_route -congestion_iterations 30 -congestion_report_file $full -verbose
}

# REPAIR ON GLOBAL-ROUTE PARASITICS
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
end_incremental_route $flow_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
# Setup only: hold repair on global-route parasitics ran at about ten moves a minute on 2,004
# endpoints (run r08), so hold gets its margin at the tree stage instead.
repair_timing -setup -setup_margin $setup_margin -verbose
# Setup repair can leave a net over its capacitance limit (run r10: a flip-flop driving
# 0.48 pF against 0.3), so slew and capacitance are repaired once more.
repair_design
global_route -start_incremental
detailed_placement
end_incremental_route $flow_dir/congestion_repair_timing.rpt

# ANTENNAS
repair_antennas -ratio_margin $antenna_ratio_margin -iterations 5

# REPAIR ON THE FINAL GLOBAL ROUTES
# On run r11 setup repair ended at -0.923 ns, but the stage ended at -2.56 ns: the nets that
# the repair made or resized were routed again incrementally, and the diodes went in, after
# the last estimate (an sg13g2_inv_1 then drove 0.556 pF). Slew, capacitance and setup are
# repaired once more on these routes, keeping the diodes and hold buffers.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
end_incremental_route $flow_dir/congestion_final_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $flow_dir/7_global_route.odb
