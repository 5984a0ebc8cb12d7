source flow/settings.tcl
source flow/util.tcl
source flow/clock_trunk.tcl
set ::MODE flow
load_stage $::env(PLACED_DB)
set_dont_use $dont_use_cells
set cts_tree_buffers {sg13g2_buf_8}
set cts [open flow/cts.tcl]; set text [read $cts]; close $cts
set start [string first "proc move_gates_to_registers" $text]
set end [string first "move_gates_to_registers\ndetailed_placement" $text]
eval [string range $text $start [expr {$end - 1}]]
move_gates_to_registers
detailed_placement
set taps [build_clock_trunk clk_core]
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk_core_trunk_* [$inst getName]] || [string match clk_core_htree* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set fmt_net [[[ord::get_db_block] findBTerm clk_fmt] getNet]
set nets [concat $taps [list [$fmt_net getName]] [gated_clock_nets]]
puts "CTS: [llength $nets] nets for the tree builder"
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_tree_buffers \
  -root_buf $cts_root_buffer \
  -repair_clock_nets \
  -apply_ndr none \
  -clk_nets [join $nets " "]
detailed_placement
write_db $::env(TREE_DB)
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
