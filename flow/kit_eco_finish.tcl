source flow/settings.tcl
source flow/util.tcl
source flow/kit.tcl

set ::MODE flow
set ::clock_tree_built 1
kit_load $eco_dir/kit_eco_hold.odb {slow fast}

# FILL AND VIEWS
filler_placement $filler_cells
check_placement -verbose
global_connect
if {[banned_counts after]} { error "kit ECO: banned cells left in the database" }
kit_update_tech
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $filler_cells] $eco_dir/final.v
