source flow/settings.tcl
source flow/util.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

load_stage $flow_dir/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SYNCHRONIZERS
# Both stages of every synchronizer stay plain flip-flops and out of the chains, so that
# no chain can end on a first stage and no scan mux sits in front of one.
set stages [synchronizer_stages]
puts "synchronizer flip-flops kept out of scan: [dict size $stages]"
dict for {inst stage} $stages {
  puts "  [lindex $stage 0] stage ([lindex $stage 1]) [$inst getName]"
}

# SCAN REPLACEMENT
# OpenROAD's scan_replace swaps every flip-flop, synchronizers included, so the swap is done
# here by re-creating each register on its scan twin under the same name.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set kept [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_cells $name]} {
    if {[is_register $inst] && ![dict exists $stages $inst] && [lsearch [dict values $scan_cells] $name] < 0} {
      dict incr kept $name
    }
    continue
  }
  if {[dict exists $stages $inst]} continue
  set scan_master [$db findMaster [dict get $scan_cells $name]]
  set instance_name [$inst getName]
  $inst rename ${instance_name}_plain
  set scan_inst [odb::dbInst_create $block $scan_master $instance_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr replaced
}
puts "scan flip-flops: $replaced"
if {[dict size $kept]} {
  error "registers without a scan twin: $kept"
}

write_db $flow_dir/3_scan_replace.odb
