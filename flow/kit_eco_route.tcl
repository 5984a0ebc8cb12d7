source flow/settings.tcl
source flow/util.tcl
source flow/kit.tcl

# The detailed router's search-and-repair passes are capped so that the stage ends; the
# violations left, if any, are in kit_eco_drc.rpt.
set route_end_iteration [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 64}]

set ::MODE flow
set ::clock_tree_built 1
kit_load $eco_dir/kit_eco_placed.odb {slow fast}
set block [ord::get_db_block]

# GLOBAL ROUTING OF THE STRIPPED NETS
# As in the post-route repair (flow/eco.tcl): the nets that kept their wires stand as
# blockages, and only the stripped ones are routed. The layer adjustments are the ones the
# frozen database was routed with.
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $eco_dir/kit_eco_congestion.rpt -verbose
global_connect

# DETAILED ROUTING
detailed_route -output_drc $eco_dir/kit_eco_drc.rpt -or_seed 42 -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 8 -verbose 1
kit_update_tech
write_db $eco_dir/kit_eco_routed.odb

# ANTENNAS
# The routed database is written first: a failed antenna round (DRT-0352 on congested
# guides, as in run r12) then leaves the routed result, and the failure is printed.
if {[check_antennas -report_file $eco_dir/kit_eco_antenna_route.rpt]} {
  grt::set_allow_congestion 1
  if {[catch {
    if {[repair_antennas -ratio_margin 0]} {
      detailed_route -output_drc $eco_dir/kit_eco_drc.rpt -or_seed 42 -droute_end_iter $route_end_iteration -verbose 1
    }
    check_antennas -report_file $eco_dir/kit_eco_antenna.rpt
    kit_update_tech
    write_db $eco_dir/kit_eco_routed.odb
  } message]} {
    puts "kit ECO: antenna round FAILED ($message); kit_eco_routed.odb holds the routed result without it"
  }
}
