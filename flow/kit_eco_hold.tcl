source flow/settings.tcl
source flow/util.tcl
source flow/sdc_parasitics.tcl
source flow/kit.tcl

# HOLD MARGIN AFTER THE REPAIR ROUNDS
# The rounds stop once the extraction reads hold at 0 or more; they repair hold to 0.02 ns
# (eco_hold_margin in flow/kit_eco_repair.tcl). Sign-off reads some hold paths lower. On r27
# the flow's extraction read u_ingest.s3_entry[20]/D at +0.0176 ns at the fast corner and
# sign-off read -0.0002 ns. That path's capture clock arrives 0.5 ns after its launch
# clock, through clock leaves that the rounds moved, and sign-off's delays on both clock
# paths run about 4% over the flow's, so the later capture gains 18 ps more than the launch.
# This stage runs on the repaired database after a fresh extraction
# (flow/kit_eco_extract.tcl, a session of its own). Each register input under the rounds'
# hold margin at either corner, with more than 0.5 ns of setup, gets a delay cell of its own
# beside its register, as the rounds' last step does for inputs under 0 (sign-off's notes
# on ECOs). The edits are legalized with the other cells locked, and only the touched nets
# are routed again, as in a round. With no input under the margin, the database is
# written as it was.
set hold_fix_margin 0.02
set hold_fix_setup 0.5
set hold_cell sg13g2_dlygate4sd1_1
set eco_max_displacement {60 16}

set eco_in $eco_dir/kit_eco_repaired.odb
set eco_out $eco_dir/kit_eco_hold.odb
set eco_spef $::env(ECO_SPEF)

set ::MODE flow
set ::clock_tree_built 1
kit_load $eco_in {slow fast}
set_dont_use [concat $dont_use_cells $banned_cells]
set block [ord::get_db_block]
if {[banned_counts input] > 0} { error "kit ECO hold: banned cells in $eco_in" }
foreach corner {slow fast} { read_spef -corner $corner ${eco_spef}_$corner.spef }
read_sdc_on_parasitics
kit_timing_summary "kit ECO hold stage input" {slow fast}

set pins [dict create]
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_fix_margin] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[get_pins -quiet $name] eq ""} {
      puts [format "kit ECO hold: %s at %s, hold %.4f ns, is a port; left" $name $corner $slack]
      continue
    }
    if {![dict exists $pins $name] || [dict get $pins $name] > $slack} { dict set pins $name $slack }
  }
}
puts "kit ECO hold: [dict size $pins] register inputs under $hold_fix_margin ns of hold"

# As in the rounds (flow/kit_eco_repair.tcl): no incremental global route; the nets that
# lose their wires below are routed again with the routed nets standing as blockages.
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc inst_state {inst} {
  lassign [$inst getLocation] x y
  return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before_inst [dict create]
foreach inst [$block getInsts] { dict set before_inst [$inst getName] [inst_state $inst] }
set before_net [dict create]
foreach net [$block getNets] { dict set before_net [$net getName] [net_pins $net] }

set added 0
dict for {name slack} $pins {
  set setup [get_property [get_pins $name] slack_max]
  if {$setup <= $hold_fix_setup} {
    puts [format "kit ECO hold: %s hold %.4f ns, setup %.3f ns; left, too little setup" $name $slack $setup]
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getLocation] x y
  insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $name] \
    -location [list [microns $x] [microns $y]] -buffer_name kit_hold_fix_$added
  puts [format "kit ECO hold: %s hold %.4f ns, setup %.3f ns; gets a %s" $name $slack $setup $hold_cell]
  incr added
}

# SETUP LEFT BY THE ROUNDS
# A register input still under 0 ns of setup on the fresh extraction gets one buf_4 on its
# register's clock pin, beside it, and keeps it only if, timed again with the changed nets
# on their estimates, every input of that register then meets setup and keeps the hold
# margin at both corners and every path that it launches still meets setup; otherwise the
# buffer is taken out again. The rounds skew in steps of a buf_4 with 0.10 ns of hold in
# hand, on predicted figures; this stage measures instead. On r33 the rounds left two
# lookup registers at -0.023 and -0.006 ns whose D inputs had 0.14 to 0.18 ns of hold, and
# the next round found nothing to take.
set skew_cell sg13g2_buf_4
set setup_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  lappend setup_ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set skews {}
foreach item $setup_ends {
  lassign $item name slack
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { puts [format "kit ECO hold: %s setup %.4f ns is a port; left" $name $slack]; continue }
  set cell [get_cells -of_objects $pin]
  set full [get_full_name $cell]
  if {![regexp {^sg13g2_s?df} [get_property $cell ref_name]] || [lsearch -exact -index 0 $skews $full] >= 0} {
    puts [format "kit ECO hold: %s setup %.4f ns; not a register's, or its register has a buffer already; left" $name $slack]
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $skew_cell -load_pins [get_pins $full/CLK] -location [list [microns $x] [microns $y]] \
    -buffer_name kit_setup_skew_[llength $skews]
  set clock_net [[$inst findITerm CLK] getNet]
  $clock_net setSigType CLOCK
  lappend skews [list $full [[[driver_of $clock_net] getInst] getName] $slack]
}
proc kit_hold_retime {label} {
  global block before_net eco_dir eco_spef
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]} { lappend changed $name }
  }
  set list $eco_dir/kit_eco_hold_changed_nets.txt
  set file [open $list w]
  foreach name $changed { puts $file $name }
  close $file
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set copy $eco_dir/kit_eco_hold_reread_$corner.spef
    puts [exec python3 flow/spef_drop_nets.py ${eco_spef}_$corner.spef $list $copy]
    read_spef -corner $corner $copy
  }
  read_sdc_on_parasitics
  kit_timing_summary "kit ECO hold stage $label, [llength $changed] changed nets estimated" {slow fast}
}
if {[llength $skews]} {
  kit_hold_retime "after [llength $skews] clock-pin buffers"
  set kept 0
  foreach item $skews {
    lassign $item full buffer before
    set setup 1e3
    set hold 1e3
    foreach pin [get_pins -of_objects [get_cells $full]] {
      set direction [get_property $pin direction]
      if {[get_property $pin is_clock]} continue
      foreach {kind var} {slack_max setup slack_min hold} {
        if {$kind eq "slack_min" && $direction ne "input"} continue
        set value [get_property $pin $kind]
        if {[string is double -strict $value] && abs($value) < 1e3} { set $var [expr {min([set $var], $value)}] }
      }
    }
    if {$setup >= 0 && $hold >= $hold_fix_margin} {
      puts [format "kit ECO hold: %s setup %.4f ns; %s on its clock pin kept (setup now %.4f ns, hold %.4f ns)" \
        $full $before $buffer $setup $hold]
      incr kept
      continue
    }
    # Taken out again: the clock pin goes back to the buffer's input net.
    set db_buffer [$block findInst $buffer]
    set in_net [[$db_buffer findITerm A] getNet]
    set out_net [[$db_buffer findITerm X] getNet]
    set clock_iterm [[sta::sta_to_db_inst [get_cells $full]] findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $in_net
    [$db_buffer findITerm A] disconnect
    odb::dbInst_destroy $db_buffer
    odb::dbNet_destroy $out_net
    puts [format "kit ECO hold: %s setup %.4f ns; a clock-pin buffer would leave setup %.4f ns, hold %.4f ns; taken out" \
      $full $before $setup $hold]
  }
  incr added $kept
  puts "kit ECO hold: $kept of [llength $skews] clock-pin buffers kept"
}

if {$added} {
  # Timing with the new and changed nets on estimates and the others on the extraction.
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]} { lappend changed $name }
  }
  set list $eco_dir/kit_eco_hold_changed_nets.txt
  set file [open $list w]
  foreach name $changed { puts $file $name }
  close $file
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set copy $eco_dir/kit_eco_hold_reread_$corner.spef
    puts [exec python3 flow/spef_drop_nets.py ${eco_spef}_$corner.spef $list $copy]
    read_spef -corner $corner $copy
  }
  read_sdc_on_parasitics
  kit_timing_summary "kit ECO hold stage after $added delay cells, [llength $changed] changed nets estimated" {slow fast}
  dict for {name slack} $pins {
    puts [format "kit ECO hold: %s now hold %.4f ns, setup %.3f ns (worst corners)" $name \
      [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
  }

  # Legalization with the unchanged cells locked, as in the rounds.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq [inst_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set legalized [expr {![catch {detailed_placement -max_displacement $eco_max_displacement} message]}]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {!$legalized} { error "kit ECO hold: legalization around the locked cells failed ($message)" }
  check_placement -verbose

  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    set touched [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $before_inst [$inst getName]] || [dict get $before_inst [$inst getName]] ne [inst_state $inst]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "kit ECO hold: $destroyed routed nets lose their wires"
}

if {$added} {
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $eco_dir/kit_eco_hold_congestion.rpt -verbose
}
global_connect
if {$added} {
  detailed_route -output_drc $eco_dir/kit_eco_hold_drc.rpt -or_seed 42 -droute_end_iter 64 \
    -drc_report_iter_step 8 -verbose 1
}
kit_update_tech
write_db $eco_out

# ANTENNAS, as in the rounds.
if {$added && [check_antennas -report_file $eco_dir/kit_eco_hold_antenna_route.rpt]} {
  grt::set_allow_congestion 1
  if {[catch {
    if {[repair_antennas -ratio_margin 0]} {
      detailed_route -output_drc $eco_dir/kit_eco_hold_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
    }
    check_antennas -report_file $eco_dir/kit_eco_hold_antenna.rpt
    kit_update_tech
    write_db $eco_out
  } message]} {
    puts "kit ECO hold: antenna round FAILED ($message); $eco_out holds the routed result without it"
  }
}
