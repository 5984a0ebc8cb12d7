source flow/settings.tcl
source flow/util.tcl
source flow/sdc_parasitics.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# The slow corner alone, on parasitics extracted from the routed wires. The kit's extraction
# rules are nominal; as sign-off does, the slow corner takes 1.12 times the capacitance.
set ::MODE func
set ::clock_tree_built 1
load_stage $flow_dir/final.odb slow
set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow_dir/final_report.spef
read_spef $flow_dir/final_report.spef
read_sdc_on_parasitics

set report [open $flow_dir/final_summary.rpt w]
puts $report "slow corner, extracted parasitics times 1.12, propagated clocks, functional mode"
puts $report "setup WNS [format %.3f [sta::worst_slack -max]] ns"
puts $report "setup TNS [format %.3f [sta::total_negative_slack -max]] ns"
puts $report "setup violating endpoints [sta::endpoint_violation_count max]"
puts $report "hold WNS [format %.3f [sta::worst_slack -min]] ns (slow corner)"

# DENSITY AND UTILIZATION
dict for {region box} [channel_regions] {
  lassign [region_density $box] cells rows
  puts $report [format "%-10s %12.0f %12.0f %7.1f%%" $region $cells $rows [expr {100 * $cells / $rows}]]
}
puts $report [format "utilization %.1f%% (cells over core less macros and keep-out)" [utilization]]
close $report

# SRAM READ PATHS
# Each macro's read data into its capture flops, worst path per macro and read port. The
# dual-port macros are read on port B.
set report [open $flow_dir/final_sram.rpt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach port {A B} {
    set pins [get_pins -quiet $name/${port}_DOUT*]
    if {![llength $pins]} continue
    set paths [find_timing_paths -path_delay max -through $pins -group_path_count 1]
    foreach path $paths {
      puts $report [format "%-40s %s %-50s slack %7.3f ns" $name $port \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $flow_dir/final_ends.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $flow_dir/final_paths.rpt
puts [exec cat $flow_dir/final_summary.rpt]
puts [exec cat $flow_dir/final_sram.rpt]
