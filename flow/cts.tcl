source flow/settings.tcl
source flow/util.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# Repair times the flow mode: functional clocks with the scan controls free, so that the
# chain paths get hold repair along with the functional ones.
set ::MODE flow
load_stage $flow_dir/5_place.odb
set_dont_use $dont_use_cells
# Hold margin at the tree stage. At 0.2 ns, r13 brought 13,977 endpoints into repair and
# inserted 13,353 hold buffers (+6.7% area), though only 615 endpoints missed hold with no
# margin; at 0.1 ns the same stage inserted 2,839 and ended at -0.99 ns setup instead of
# -1.16 ns. The post-route repair fixes hold on extracted wires (run r12: 67 buffers).
set cts_hold_margin 0.1

# CLOCK TREES
# The kit's fanout limit of 8 binds the tree as well: leaf clusters of 8 at most, and
# buffers every 200 um from the root. SRAM clock pins are sinks of the core tree.
# No non-default routing rule: the tree builder gave the root net of each of its 1,230
# trees one (2,520 nets, each gated branch's root among them), and 136 of the 323
# violations where r11's detailed routing stalled were on clock nets, in the windows where
# the per-zone clock gates stand.
# Tree buffers sg13g2_buf_8 only, the root sg13g2_buf_16: given both, the tree builder used
# buf_16 (45.4 um2, against 23.6) throughout, for leaves of at most 8 registers; r13's
# tree put 3,946 um2 of clock buffers among the 15,463 um2 of cells in its densest 125 um
# window.
set cts_tree_buffers {sg13g2_buf_8}

# CLOCK GATES AT THEIR REGISTERS
# Global placement leaves a clock gate near the driver of its enable, a median 145 um and up
# to 1,546 um from the registers that it clocks (r16), so its gated branch is a long net
# below the gate. Each gate moves to the centroid of its registers before the tree is built.
proc move_gates_to_registers {} {
  set block [ord::get_db_block]
  set moved 0
  set followers 0
  set total 0.0
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_*lgcp*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
    if {$sinks == 0} continue
    lassign [$inst getLocation] x y
    set new_x [expr {$sum_x / $sinks}]
    set new_y [expr {$sum_y / $sinks}]
    set total [expr {$total + abs($new_x - $x) + abs($new_y - $y)}]
    $inst setLocation $new_x $new_y
    incr moved

    # An enable driver that serves this gate alone goes with it. A register stays, since
    # the word lines are registered centrally so that the decision ends there.
    set enable [[$inst findITerm GATE] getNet]
    if {$enable eq "NULL" || [llength [$enable getITerms]] != 2} continue
    set driver [[$enable getFirstOutput] getInst]
    if {[$driver getPlacementStatus] ne "PLACED" || [is_register $driver]} continue
    $driver setLocation $new_x $new_y
    incr followers
  }
  puts "CTS: $followers enable drivers moved with their gates"
  puts [format "CTS: %d clock gates moved to their registers, %.1f um on average" $moved \
    [expr {$moved ? [microns $total] / $moved : 0}]]
}
move_gates_to_registers

# RESET SYNCHRONIZER OF CLK_FMT
# The placer leaves u_fmt_rst.u_sync beside rst_fmt_n on the north edge, about 900 um west of
# every other clk_fmt register. On r24 the tree builder clustered each of its two flops into a
# leaf beside the bridge and buffered both leaves as long wires, and the six other registers
# on them got buffers of their own below: clk_fmt spread 0.384 ns, and 0.107 ns without those
# eight. The synchronizer and its tie cells move to the centroid of the domain's other
# registers. Its input is the asynchronous reset, timed only by its max delay.
proc move_to_domain {prefix clock} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock]] -filter "is_clock==1"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match $prefix* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} { error "move_to_domain: no $clock register outside $prefix" }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    $inst setLocation $x $y
    incr moved
  }
  if {$moved == 0} { error "move_to_domain: no instance $prefix*" }
  puts [format "CTS: %d cells of %s moved to %.1f %.1f um, the centroid of %d %s registers" \
    $moved $prefix [microns $x] [microns $y] $count $clock]
}
move_to_domain u_fmt_rst.u_sync. clk_fmt
detailed_placement

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_tree_buffers \
  -root_buf $cts_root_buffer \
  -repair_clock_nets \
  -apply_ndr none

# REGISTERS ON TRUNK NETS
# The tree builder hangs a few registers straight on trunk nets that run to the next level's
# buffers. On run r09, 13 register clock pins on such nets (clknet_7_*, up to 520 um long)
# had 655 ps of slew at the typical corner, against a limit of 150. Each such register gets
# a buffer of its own beside it, as the leaf buffers on the same net have.
proc buffer_trunk_registers {} {
  global cts_buffers
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $cts_buffers} { incr buffers }
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} { lappend registers $inst }
    }
    if {$buffers == 0 || [llength $registers] == 0} continue
    foreach inst $registers {
      lassign [$inst getLocation] x y
      set name [$inst getName]
      insert_buffer -buffer_cell [lindex $cts_buffers 0] \
        -load_pins [get_pins "$name/CLK"] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name clkbuf_trunk_$count -net_name clknet_trunk_$count
      incr count
    }
  }
  puts "CTS: $count registers on trunk nets got a buffer of their own"
}
buffer_trunk_registers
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
# Hold is repaired here and after routing only. A margin of 0.05 ns here left -0.25 ns on
# global-route parasitics in run r08, mostly on the chain paths; what the margin above
# leaves is for the post-route repair.
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 15 -verbose
detailed_placement
# On run r11 setup repair ended at -0.958 ns, and legalizing the 13,348 hold buffers moved
# cells by 3.7 um on average and up to 239 um, which left -2.54 ns. Setup is therefore
# repaired once more on the legal placement, keeping the hold buffers (no buffer removal).
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $flow_dir/6_cts.odb
