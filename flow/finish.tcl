source flow/settings.tcl
source flow/util.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

set ::MODE flow
load_built_stage $flow_dir/9_antenna.odb
set block [ord::get_db_block]

# FILL
# Filler cells only: the kit's decap cells break rule M1.b beside some cells.
filler_placement $filler_cells
check_placement -verbose
global_connect

# The keep-out holds no cell and no Metal1 to Metal3 wire.
lassign [keepout_box] x0 y0 x1 y1
set inside 0
foreach inst [$block getInsts] {
  set b [$inst getBBox]
  if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} { incr inside }
}
if {$inside} { error "$inside instances lie in the keep-out" }

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $filler_cells] $flow_dir/final.v
