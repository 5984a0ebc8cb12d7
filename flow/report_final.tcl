source flow/settings.tcl
source flow/util.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# The slow corner alone, on parasitics extracted from the routed wires.
set ::MODE func
set ::clock_tree_built 1
load_stage $flow_dir/final.odb slow
set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $flow_dir/final_report.spef
read_spef $flow_dir/final_report.spef

set report [open $flow_dir/final_summary.rpt w]
puts $report "slow corner, extracted parasitics, propagated clocks, functional mode"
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
# Each macro's read data into its capture flops, worst path per macro.
set report [open $flow_dir/final_sram.rpt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set paths [find_timing_paths -path_delay max -through [get_pins $name/A_DOUT*] -group_path_count 1]
  foreach path $paths {
    puts $report [format "%-40s %-50s slack %7.3f ns" $name [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $flow_dir/final_ends.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $flow_dir/final_paths.rpt
puts [exec cat $flow_dir/final_summary.rpt]
puts [exec cat $flow_dir/final_sram.rpt]
