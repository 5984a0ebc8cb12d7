source flow/settings.tcl
source flow/util.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

load_stage $flow_dir/4_pdn.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# The global-route layer adjustments are left to the routing stage: read here, they made the
# placer inflate cells by a fifth and pack to 93% (run r07).
set_routing_layers -signal $route_layers

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so the scan controls get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name input_$port -net_name ${port}_buffered
}

# SRAM CAPTURE FLOPS
# Every SRAM read is captured in a flop with no logic in front of it (plan, section
# Memories). Left to the placer, such flops drifted toward their loads: on r26 the worst
# setup path, u_link_ram_0 B_DOUT[24] into link_b_q, ran through two wire buffers (0.46 ns)
# to a flop far from the pin. Each capture flop is put in the first rows beyond its macro's
# pin-edge halo, in pin order, and held there through global placement so that the rest of
# the logic is placed around it; detailed placement then legalizes it.
set capture_flops [place_capture_flops]
foreach inst $capture_flops { $inst setPlacementStatus FIRM }
puts "capture flops: [llength $capture_flops] held beside their macros' pins"

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
foreach inst $capture_flops { $inst setPlacementStatus PLACED }

# SCAN STITCHING
# Chains follow a serpentine over horizontal bands of the placed design, and each clock's
# sequence is cut into equal chains. A chain holds one clock only, so needs no lockup latch.
set scan_masters [dict values $scan_cells]
set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [$inst getLocation] x y
  set band [expr {int([microns $y] / $scan_band_height)}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend members [clock_root [$inst findITerm CLK]] [list $band $key $inst]
}

set chain 0
foreach {clock count} $scan_chains {
  if {![dict exists $members $clock]} { error "no scan flip-flops on $clock" }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $members $clock]]] {
    lappend ordered [lindex $entry 2]
  }
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set flops [lrange $ordered $first $last]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set net [through_buffers $net]
    foreach flop $flops {
      [$flop findITerm SCD] connect $net
      set net [[$flop findITerm Q] getNet]
    }

    # The RTL ties the chain output low. The tie gives way to the last flip-flop, ahead of
    # the port buffer if there is one.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set driver [driver_of [$scan_out getNet]]
    if {[string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $net
    } else {
      set tie_net [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $net
    }
    remove_unloaded_ties $tie_net
    puts "chain $chain: $clock, [llength $flops] flip-flops, [[lindex $flops 0] getName]\
      to [[lindex $flops end] getName]"
    incr chain
  }
}

# The scan inputs had no load when the ports were buffered.
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} continue
  set net [$bterm getNet]
  if {[through_buffers $net] ne $net} continue
  set box [$bterm getBBox]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
    -location [list [microns [$box xMin]] [microns [expr {[$box yMin] - [dbu 20]}]]] \
    -buffer_name input_[string map {[ _ ] {}} [$bterm getName]]
}

global_connect

write_db $flow_dir/5_1_global_place.odb
