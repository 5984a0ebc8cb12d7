source flow/settings.tcl
source flow/util.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# The slow corner alone, so that every figure below is the sign-off corner's.
load_stage $flow_dir/5_place.odb slow
set block [ord::get_db_block]
estimate_parasitics -placement

# TIMING
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in [dict values $scan_cells]} { incr scan_flops }
  if {[string match "sg13g2_*lgcp*" $name]} { incr clock_gates }
}
set report [open $flow_dir/place_timing.rpt w]
puts $report "slow corner, placement parasitics, ideal clocks"
puts $report "scan flip-flops $scan_flops, clock gates $clock_gates"
puts $report "setup WNS [format %.3f [sta::worst_slack -max]] ns"
puts $report "setup TNS [format %.3f [sta::total_negative_slack -max]] ns"
puts $report "hold WNS [format %.3f [sta::worst_slack -min]] ns"
puts $report "setup violating endpoints [sta::endpoint_violation_count max]"
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $flow_dir/place_timing.rpt
puts [exec head -6 $flow_dir/place_timing.rpt]

# DENSITY
set report [open $flow_dir/place_density.rpt w]
puts $report [format "%-10s %12s %12s %8s" region cells_um2 rows_um2 density]
dict for {region box} [channel_regions] {
  lassign [region_density $box] cells rows
  puts $report [format "%-10s %12.0f %12.0f %7.1f%%" $region $cells $rows [expr {100 * $cells / $rows}]]
}
puts $report [format "utilization %.1f%% (cells over core less macros and keep-out)" [utilization]]
close $report
puts [exec cat $flow_dir/place_density.rpt]

# PICTURE
# Boxes for the drawing script, one per line: kind x0 y0 x1 y1 in microns.
set shapes [open $flow_dir/place_shapes.txt w]
proc box_line {kind box} {
  return "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
puts $shapes [box_line die [$block getDieArea]]
puts $shapes [box_line core [$block getCoreArea]]
puts $shapes "keepout [lmap value [keepout_box] {microns $value}]"
dict for {region box} [channel_regions] {
  puts $shapes "region [lmap value $box {microns $value}] $region"
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { puts $shapes [box_line soft [$blockage getBBox]] }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    puts $shapes "[box_line macro [$inst getBBox]] [$inst getName] [pin_edge $inst]"
  } elseif {$name in [dict values $scan_cells]} {
    puts $shapes [box_line scan [$inst getBBox]]
  } elseif {[is_register $inst]} {
    puts $shapes [box_line flop [$inst getBBox]]
  } elseif {[string match "sg13g2_*lgcp*" $name]} {
    puts $shapes [box_line gate [$inst getBBox]]
  } else {
    puts $shapes [box_line logic [$inst getBBox]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $shapes [box_line pin [$bterm getBBox]]
}
close $shapes
