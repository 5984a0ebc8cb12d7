source flow/settings.tcl
source flow/util.tcl
source flow/sdc_parasitics.tcl
source flow/kit.tcl
source flow/kit_eco_clock.tcl

# REPAIR OF THE KIT ECO ON EXTRACTED WIRES
# The ECO's placement stage repairs on placement estimates with the updated RC, and its
# route stage rebuilds the stripped nets. On run r21 the extracted wires then read setup
# -2.215 ns and hold -0.725 ns, with two clock nets over the slew target and nine antenna
# nets. One round here repairs on the wires extracted with the updated rules
# (flow/kit_eco_extract.tcl, a session of its own), splits the clock nets that the typical
# corner's check listed (flow/kit_eco_clock_check.tcl), reroutes only the nets it touched,
# and repairs antennas. flow/kit_eco_repair.sh runs the rounds.
# This follows the frozen flow's post-route repair (flow/eco.tcl), which belongs to the frozen
# design and stays as it was; here the cells are the updated kit's allowed ones, the wires
# are timed with its rules, and the port registers' clocks are not mended with a buf_16,
# which the update bans.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_hold_margin 0.02
# Setup keeps 50 ps in hand: a round repairs the nets it changes on their estimates, and on
# r22 its last rounds closed at 0.000 ns by their own figures.
set eco_setup_margin 0.05
set eco_max_displacement {60 16}  ;# um, east-west and north-south (four rows)

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set eco_spef $::env(ECO_SPEF)
set eco_tag [file rootname [file tail $eco_out]]

set ::MODE flow
set ::clock_tree_built 1
kit_load $eco_in {slow fast}
set_dont_use [concat $dont_use_cells $banned_cells]
set block [ord::get_db_block]
if {[banned_counts input] > 0} { error "kit ECO repair: banned cells in $eco_in" }

# GLOBAL ROUTING OF THE TOUCHED NETS ONLY
# The rounds route again only the nets that they rip up, with the routed nets standing as
# blockages, as the frozen flow's rounds do (flow/eco.tcl). Earlier builds began an
# incremental global route here, before any edit, after the first sizing of repair_timing
# had stopped r22's session with signal 11 in the global router's net callback. On r30's ECO
# that increment stopped the first round: repair_timing failed with GRT-0703 (no segment of
# the routing reaches a pin position) and, with the repair run before any other edit, with
# RSZ-0074 (the global route taken from a routed net in channel B reached 1 of its 2 pins),
# after many makeBufferedNet failures on such routes. Without the increment the repair
# estimates the nets that it changes from their placement, as the frozen rounds do; the
# frozen rounds, where repair_design edits first as here, never stopped in the callback.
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

# READING THE EXTRACTION
# Every net is estimated first, which sets the source for the nets that the repair changes,
# and the extraction of the round's input then replaces the estimates of the nets that the
# round has left as they were. A net whose pins changed (a split or moved clock net, a net
# with a new buffer) is dropped from the copy that is read (flow/spef_drop_nets.py) and keeps
# its estimate: its old extracted wire lacks the branches to its new pins. On r24's repair
# rounds, where such nets kept their old wires, each round closed at +0.03 to +0.08 ns by its
# own figures and the next extraction read setup down to -0.45 ns.
set kit_moved_nets {}
proc kit_changed_nets {} {
  global before_net block kit_moved_nets
  set changed $kit_moved_nets
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]} {
      lappend changed $name
    }
  }
  return [lsort -unique $changed]
}
proc kit_reread_extraction {} {
  global eco_spef eco_dir eco_tag
  set changed [kit_changed_nets]
  set list $eco_dir/${eco_tag}_changed_nets.txt
  set file [open $list w]
  foreach name $changed { puts $file $name }
  close $file
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set copy $eco_dir/${eco_tag}_reread_$corner.spef
    puts [exec python3 flow/spef_drop_nets.py ${eco_spef}_$corner.spef $list $copy]
    read_spef -corner $corner $copy
  }
  read_sdc_on_parasitics
  puts "kit ECO repair: extraction read again; [llength $changed] changed nets on their estimates"
}

# CLOCK NETS OVER THE TARGET
# Each listed net is split between its driver and clones of it, one for each cluster of
# loads, sized so that each aims at three quarters of the 150 ps target at the typical
# corner; a net driven by a port or a clock gate gets repeaters instead (flow/kit_eco_clock.tcl).
# The splits come before the parasitics are read: the split nets and their clones then keep
# their estimates until the next round's extraction.
set clock_limit 0.150
set clock_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clock_added 0
set clock_index 0
set file [open ${eco_spef}_clock_over.txt]
set clock_over [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file
foreach line $clock_over {
  if {![regexp {^(\S+) ([0-9.]+)$} $line -> name slew]} { error "kit ECO repair: unparsed clock line: $line" }
  set net [$block findNet $name]
  # The timer and the database may write a bracket in a name with or without its escape.
  foreach other [list [string map {"\\\[" "\[" "\\\]" "\]"} $name] [string map {"\[" "\\\[" "\]" "\\\]"} $name]] {
    if {$net eq "NULL"} { set net [$block findNet $other] }
  }
  if {$net eq "NULL"} { error "kit ECO repair: clock net $name not in $eco_in" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [iterm_xy $iterm] x y
    lappend loads [list $iterm $x $y]
  }
  set driver [driver_of $net]
  set cell [expr {$driver eq "" ? "" : [$driver getInst]}]
  # A net of one or two loads is slow for its wire, not its load: it gets a repeater halfway
  # to its far loads. On r22 the clk_fmt root's net of two loads stayed at 0.17 to 0.18 ns
  # through two rounds of splits.
  if {$cell ne "" && [llength $loads] > 2 && [regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
    set count [expr {int(ceil($slew / ($clock_cluster_slew * $clock_limit)))}]
    set added [split_clock_net $net $cell $loads $count]
    puts "kit ECO repair: clock net $name ([format %.3f $slew] ns at typ, [llength $loads] loads) split, $added clones"
  } else {
    # A repeater goes halfway to the loads, away from the macros and their halos. Where the
    # wire crosses a macro, clock_site finds no such place and gives the driver's own, where
    # a repeater only adds a stage: on r33's first round clknet_2_0_0_clk_core_regs (809,1200
    # to 798,837 um, over link b1) and clknet_kit_501 (569,818 to 600,1298 um, over link b1
    # and the zone table) got repeaters beside their drivers, the wire stayed on one buf_4,
    # and the next extraction read hold -0.405 ns into the registers behind them. Such a net
    # is left, and the port registers behind it are fed from higher up (below).
    if {$driver ne ""} {
      lassign [iterm_xy $driver] dx dy
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign [cluster_centre $loads] cx cy
    lassign [clock_site $dx $dy $cx $cy] sx sy
    if {$sx == $dx && $sy == $dy} {
      puts "kit ECO repair: clock net $name ([format %.3f $slew] ns at typ) crosses a macro, no site for a repeater; left"
      continue
    }
    set added [repeat_clock_net $net $driver $loads]
    puts "kit ECO repair: clock net $name ([format %.3f $slew] ns at typ) gets $added repeaters"
  }
}
# Clock nets over the fanout limit, which repair_design leaves alone, are split in the same
# way, into as many nets as the limit needs.
set clock_fanout_split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set fanout [net_fanout $net]
  if {$fanout <= $clock_fanout_limit} continue
  set driver [driver_of $net]
  set cell [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$cell eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
    puts "kit ECO repair: clock net [$net getName] has fanout $fanout and no buffer or inverter to split"
    continue
  }
  set added [split_clock_net $net $cell [net_loads $net] [expr {int(ceil($fanout / double($clock_fanout_limit)))}]]
  puts "kit ECO repair: clock net [$net getName] with fanout $fanout split, $added clones"
  incr clock_fanout_split
}
if {[llength $clock_over] || $clock_fanout_split} {
  # As in the placement stage: the constraints are read again so that the clones join the
  # clock network.
  kit_read_constraints
}

# PARASITICS
# As in the frozen flow's repair, with the nets that the splits changed on their estimates.
kit_reread_extraction
kit_timing_summary "kit ECO repair $eco_tag before" {slow fast}

# PORT REGISTER CLOCKS
# Sign-off holds each register on a port path within 0.5 ns of its clock's mean arrival. The
# frozen design met that with a buf_16 on the slowest stage of two late registers' clock
# paths (flow/eco.tcl), which the update bans, and the buf_4 trees of the ECO move the
# branches by different amounts: on r22's first round 16 port registers of clk_core were more
# than 0.40 ns after the mean, the latest by 1.024 ns, behind a buf_4 that drives 0.24 pF of
# clock wire. For each port register more than 0.40 ns late (0.48 ns in the last round), the
# buffer that drives its leaf net is fed from a net higher up its own clock path, skipping the
# fewest stages that bring the leaf to within 0.20 ns of the mean; the whole leaf net, with
# its other registers, moves earlier with it. A buffer above that is left without a load is
# removed. Hold is repaired after this step, and the next round's extraction judges it.
# The leaf is fed through a buf_4 of its own beside the feeder (a tap), so that the long
# wire to the leaf loads the tap and not the feeder's net: in a probe round on r32's ECO,
# eight leaves joined three feeder nets directly, clknet_4_1_1_clk_core_regs went from
# fanout 4 and 0.103 pF to fanout 8 and 0.184 pF of routed wire (+0.23 ns), and every
# register under those feeders was clocked later, which the round, timing the changed clock
# nets on estimates, did not see; its next extraction read setup -0.949 ns and hold
# -0.304 ns where the round's input had read -0.541 and -0.008 ns. The stages skipped must
# then also make up the tap's delay, taken as clock_tap_delay.
proc port_registers {clock} {
  set data_inputs {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {$name ni {clk_core clk_fmt rst_core_n rst_fmt_n} && ![string match scan_* $name]} { lappend data_inputs $port }
  }
  set registers {}
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} { lappend registers [get_name [get_cells -of_objects $pin]] }
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} { lappend data_outputs $port }
  }
  foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} { lappend registers [get_name [get_cells -of_objects $pin]] }
  }
  set clocked {}
  foreach inst [get_cells -of_objects [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"]] {
    dict set clocked [get_name $inst] 1
  }
  set found {}
  foreach name [lsort -unique $registers] {
    if {[dict exists $clocked $name]} { lappend found $name }
  }
  return $found
}
# The buffers on a clock path, from the driver of the pin's net upwards, up to the first cell
# that is no buffer (a clock gate or the port).
proc clock_path_buffers {pin} {
  set buffers {}
  for {set depth 0} {$depth < 60} {incr depth} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![string match "sg13g2_buf_*" [get_property $cell ref_name]]} break
    lappend buffers [get_name $cell]
    set pin "[get_name $cell]/A"
  }
  return $buffers
}
proc input_arrival {buffer} { return [get_property [get_pins $buffer/A] arrival_max_rise] }
proc index_range {from to} {
  set values {}
  for {set i $from} {$i < $to} {incr i} { lappend values $i }
  return $values
}
# A round repairs on the old extraction of the nets that its moves change, and each move
# loads the net it joins (r24's second round found setup at -0.187 ns after the first
# round's 15 moves). The last round is followed by no extraction and repair, so it moves
# only a register that would fail sign-off's 0.5 ns, with 20 ps in hand.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 5}]
set last_round [expr {[regexp {(\d+)\.odb$} $eco_out -> round_number] && $round_number >= $rounds}]
set late_limit [expr {$last_round ? 0.48 : 0.40}]
set port_clock_moves 0
set port_clock_removed 0
set clock_tap_delay 0.25
set tap_plans {}
set tap_loads [dict create]
foreach clock {clk_core clk_fmt} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} { lappend arrivals $arrival }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set late_registers {}
  set port_names($clock) [port_registers $clock]
  foreach name $port_names($clock) {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} continue
    set late [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$late > $late_limit} { lappend late_registers [list $name $late] }
  }
  puts "kit ECO repair: $clock mean clock arrival [format %.3f $mean] ns, [llength $late_registers] port registers more than $late_limit ns after it"
  set moved_leaves [dict create]
  foreach item [lsort -real -decreasing -index 1 $late_registers] {
    lassign $item name late
    set chain [clock_path_buffers $name/CLK]
    if {[llength $chain] < 2} { puts "kit ECO repair: $name/CLK has no buffer above its leaf"; continue }
    set leaf [lindex $chain 0]
    if {[dict exists $moved_leaves $leaf]} continue
    dict set moved_leaves $leaf 1
    set need [expr {$late - 0.20}]
    set start [input_arrival $leaf]
    set chosen [llength $chain]
    for {set k 1} {$k < [llength $chain]} {incr k} {
      if {$start - [input_arrival [lindex $chain $k]] - $clock_tap_delay >= $need} { set chosen $k; break }
    }
    if {$chosen == [llength $chain]} { set chosen [expr {[llength $chain] - 1}] }
    # The tap joins the feeder's input net as one more load, within the fanout limit: the
    # nearest stage up from the chosen one with room, or else the nearest one below it.
    set order [concat [index_range $chosen [llength $chain]] [lreverse [index_range 1 $chosen]]]
    set feeder ""
    foreach k $order {
      set candidate [lindex $chain $k]
      set input_net [get_name [get_nets -of_objects [get_pins $candidate/A]]]
      set planned [expr {[dict exists $tap_loads $input_net] ? [dict get $tap_loads $input_net] : 0}]
      if {[net_fanout [$block findNet $input_net]] + $planned < $clock_fanout_limit} {
        set feeder $candidate
        set chosen $k
        break
      }
    }
    if {$feeder eq ""} {
      puts "kit ECO repair: $name/CLK [format %.3f $late] ns late; no stage above its leaf has room within the fanout limit"
      continue
    }
    set old_net [get_name [get_nets -of_objects [get_pins $leaf/A]]]
    set new_net [get_name [get_nets -of_objects [get_pins $feeder/A]]]
    dict incr tap_loads $new_net
    lappend tap_plans [list $leaf $feeder $old_net $new_net]
    puts [format "kit ECO repair: %s/CLK %.3f ns late; leaf buffer %s to be fed from %s through a tap beside %s, %d stages and %.3f ns skipped" \
      $name $late $leaf $new_net $feeder $chosen [expr {$start - [input_arrival $feeder]}]]
  }
}
# The edits follow the decisions, in three passes: insert_buffer after a connect_pin in the
# same session stops with EST-0104 (inconsistent parasitics state), so every tap is first
# put between the leaf and its old net, beside its feeder, and then moved to the feeder's
# input net; the buffers that this leaves without a load are removed last, so that no net
# that a later tap joins is deleted first.
set taps {}
foreach plan $tap_plans {
  lassign $plan leaf feeder old_net new_net
  lassign [[$block findInst $feeder] getLocation] fx fy
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $leaf/A] -location [list [microns $fx] [microns $fy]] \
    -buffer_name clkbuf_${eco_tag}_tap_$port_clock_moves -net_name clknet_${eco_tag}_tap_$port_clock_moves
  set tap_net [[[$block findInst $leaf] findITerm A] getNet]
  $tap_net setSigType CLOCK
  set tap [[[driver_of $tap_net] getInst] getName]
  lappend taps [list $tap $old_net $new_net]
  puts "kit ECO repair: tap $tap drives [$tap_net getName] to $leaf"
  incr port_clock_moves
}
foreach item $taps {
  lassign $item tap old_net new_net
  disconnect_pin $old_net $tap/A
  connect_pin $new_net $tap/A
}
foreach item $taps {
  lassign $item tap old_net new_net
  # Buffers left without a load, upwards from the leaf's old net.
  set net [$block findNet $old_net]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} break
    set inst [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} break
    set above [[$inst findITerm A] getNet]
    set inst_name [$inst getName]
    set net_name [$net getName]
    disconnect_pin [$above getName] $inst_name/A
    delete_instance $inst_name
    delete_net $net_name
    incr port_clock_removed
    set net $above
  }
}
if {$port_clock_moves} {
  puts "kit ECO repair: $port_clock_moves leaf buffers fed from higher up, $port_clock_removed buffers left without a load removed"
  # The edits leave the estimator's state inconsistent (EST-0104 in the next repair), so
  # every net is estimated again and the extraction read again; the nets that changed keep
  # their estimates until the next round's extraction.
  kit_read_constraints
  kit_reread_extraction
  kit_timing_summary "kit ECO repair $eco_tag after the clock moves" {slow fast}
}

# DELAY CELLS ONLY FOR HOLD
# With buf_8 and buf_16 banned, repair_design mended fanout violations with delay cells: on
# r24 its round 1 put 18 sg13g2_dlygate4sd3_1 in data nets as fanout buffers, two of them in
# series on the setup path that failed sign-off (busy_zone_1q[7] to range_match_q[20],
# 1.14 ns and 0.93 ns). A delay cell's weak drive also makes its estimated delay stray far
# from the extracted one. The delay cells are kept out of repair_design and the setup
# repair, which may then swap those left in data nets for buffers, and are allowed again
# for the hold repair.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
if {[llength $delay_cells] == 0} { error "kit ECO repair: no delay cells in the libraries" }
set_dont_use $delay_cells

# SLEW AT MACRO PINS
# A detoured wire into an SRAM keeps its extracted slew through repair_design, which judges a
# net it has touched by its estimate. Each macro input over its limit on the round's
# extraction gets a buf_4 of its own just outside the macro's halo, as in the frozen flow's
# repair, before repair_design: on r31's ECO the check ran after repair_design, which had
# buffered the same nets on their estimates, so rounds 2 and 3 found no violator while their
# inputs read 9 SRAM inputs over the 0.60 ns limit on the extracted wires (zone table A_ADDR
# up to 1.22 ns, link b1 port B address, enable and select).
proc macro_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set pins {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  set found {}
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} { lappend found $iterm }
  }
  return $found
}
set macro_buffers 0
foreach iterm [macro_slew_violators] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set reach [dbu [expr {$halo_pin_edge + 2.0}]]
  switch [pin_edge $inst] {
    N { set y [expr {[$box yMax] + $reach}] }
    S { set y [expr {[$box yMin] - $reach}] }
    E { set x [expr {[$box xMax] + $reach}] }
    W { set x [expr {[$box xMin] - $reach}] }
  }
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] \
    -location [list [microns $x] [microns $y]] -buffer_name kit_slew_${eco_tag}_$macro_buffers
  puts "kit ECO repair: buffer kit_slew_${eco_tag}_$macro_buffers for $name"
  incr macro_buffers
}

# DRIVERS ON EXTRACTED WIRES
# repair_design mends a slow or overloaded net by buffering it and then judges the new nets
# by their estimates, which read far below their routed wires: on r31's ECO the worst paths
# ran on wires that the frozen design drove with buf_16 and buf_8, now buf_4, and through
# buffers that repair_design had placed on estimates (round 5: fanout69735, a buf_1, drove
# 0.370 pF of extracted wire on the path into desc b1's B_MEN at -1.100 ns). A resized
# driver keeps its net and so its extracted wire. Each driver of a data net over its slew or
# capacitance limit on the extraction therefore first takes the next allowed drive of its
# cell, in up to three steps with the extraction read again after each, and repair_design
# buffers only what sizing leaves.
proc driver_violators {} {
  set pins {}
  foreach kind {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$kind -violators
    foreach line [split [sta::redirect_string_end] "\n"] {
      if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
  }
  set drivers {}
  foreach name [lsort -unique $pins] {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [driver_of $net]
    if {$driver ne ""} { lappend drivers [[$driver getInst] getName] }
  }
  return [lsort -unique $drivers]
}
proc next_drive {master} {
  global banned_cells dont_use_cells
  if {![regexp {^(sg13g2_.*)_(\d+)$} $master -> base drive]} { return "" }
  foreach candidate {2 4 8 16} {
    set name ${base}_$candidate
    if {$candidate <= $drive || $name in $banned_cells} continue
    if {[[ord::get_db] findMaster $name] eq "NULL"} continue
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {!$barred} { return $name }
  }
  return ""
}
set drivers_resized 0
for {set step 1} {$step <= 3} {incr step} {
  set resized 0
  set left 0
  foreach name [driver_violators] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set chosen [next_drive $master]
    if {$chosen eq "" || [string match sg13g2_dlygate* $master]} { incr left; continue }
    replace_cell $name $chosen
    incr resized
  }
  puts "kit ECO repair: step $step on the extraction: $resized drivers take the next drive, $left have none"
  if {$resized == 0} break
  incr drivers_resized $resized
  kit_reread_extraction
}
kit_timing_summary "kit ECO repair $eco_tag after $drivers_resized resized drivers, unchanged nets extracted" {slow fast}

# Buffers below drive 4 are kept out of the round's repairs. repair_design sizes a buffer
# for the net's estimate, and on r32's round 1 it left fanout71950, a buf_1, on a net that
# routed to 0.198 pF (0.948 ns on the path into group_count_q[1][5], round 2's worst at
# -1.124 ns).
set weak_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]
set_dont_use $weak_buffers
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# FANOUT FROM ANTENNA DIODES
# The route stage's antenna repair protects each gate of a long net with diodes beside it, and
# sign-off counts them as loads. repair_design mends most such nets, but on r26's ECO it left
# rebuffer67466, a buf_4 that drove two buf_1 750 and 1,490 um away with four diodes beside
# each (Metal3 and Metal4 at 740 times the gate area against 200), fanout 10 against 8,
# through five rounds. A net still over the limit after repair_design, with diodes among its
# loads, keeps its sink nearest the driver; the other sinks get a buf_4 beside that sink,
# where the wire leaves it for them, and each diode follows the sink nearest to it. The
# diodes are moved, not removed: deleting them in the session stopped the round's antenna
# repair with signal 11 (grt::RepairAntennas::setDiodeLoc).
proc fanout_violators {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set pins {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^\s*(\S+)\s+\d+\s+\d+\s+(-?\d+\s+)?\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}
set diode_nets 0
foreach name [fanout_violators] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK"} continue
  set diodes {}
  set sinks {}
  lassign [iterm_xy $iterm] dx dy
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    lassign [iterm_xy $load] x y
    set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    if {[string match "*antenna*" [[[$load getInst] getMaster] getName]]} {
      lappend diodes [list $pin $x $y]
    } else {
      lappend sinks [list $pin [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
    }
  }
  if {![llength $diodes] || [llength $sinks] < 2} {
    puts "kit ECO repair: $name over its fanout limit after repair_design, [llength $sinks] sinks and [llength $diodes] diodes; left"
    continue
  }
  set sinks [lsort -real -index 1 $sinks]
  lassign [lindex $sinks 0] near - nx ny
  set far [lmap sink [lrange $sinks 1 end] {lindex $sink 0}]
  # insert_buffer adds a number to the name that it is given.
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $far] \
    -location [list [microns $nx] [microns $ny]] -buffer_name kit_fanout_${eco_tag}_$diode_nets
  set far_net [get_name [get_nets -of_objects [get_pins [lindex $far 0]]]]
  set buffer [get_name [get_cells -of_objects [get_pins -of_objects [get_nets $far_net] -filter "direction==output"]]]
  set moved 0
  foreach diode $diodes {
    lassign $diode pin x y
    set nearest ""
    set best ""
    foreach sink $sinks {
      lassign $sink sink_pin - sx sy
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$best eq "" || $distance < $best} { set best $distance; set nearest $sink_pin }
    }
    if {$nearest eq $near} continue
    disconnect_pin [$net getName] $pin
    connect_pin $far_net $pin
    incr moved
  }
  puts "kit ECO repair: $name drove [llength $sinks] sinks and [llength $diodes] antenna diodes; $buffer beside $near takes [llength $far] sinks and $moved diodes"
  incr diode_nets
}


# CAPACITANCE ON EXTRACTED WIRES
# repair_design finds a driver over its capacitance limit on the extracted wire, but mends
# the net by its own estimate of the wire, which can read under the limit, and then leaves
# it: on r22 a buf_1 (place59484) drove 307 fF of extracted wire against 300 fF through
# three rounds, and sign-off failed on it. Each output still over its limit takes the next
# allowed drive of its cell; a cell without one (r24: a delay cell of the hold repair,
# hold65267) gets a buffer for its loads.
proc capacitance_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set pins {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}
# kit_resize_after_buffers: replace_cell leaves the resized cell's nets with parasitics that
# the resizer has not re-estimated, and an insert_buffer after it in the same session stops
# with EST-0104 (inconsistent parasitics state): a round of the rebuild at f2af431 stopped so
# in the weak-driver step after two resizes. Where a step both resizes and buffers, its
# buffers go in first and its resizes follow; the extraction is read again after the step.
set cap_resized 0
set cap_resizes {}
foreach name [capacitance_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} continue
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_(\d+)$} $master -> base drive]} continue
  set chosen ""
  foreach candidate {2 4 8 16} {
    if {$candidate <= $drive || "${base}_$candidate" in $banned_cells} continue
    if {[[ord::get_db] findMaster ${base}_$candidate] eq "NULL"} continue
    set chosen ${base}_$candidate
    break
  }
  if {$chosen eq ""} {
    # No larger allowed drive (a delay cell of the hold repair, or a buf_4): a buf_4 beside
    # the driver takes all its loads, and the driver keeps a short wire to it.
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    lassign [[[ord::get_db_block] findInst [get_name $cell]] getLocation] x y
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [microns $x] [microns $y]] -buffer_name kit_cap_${eco_tag}_$cap_resized} message]} {
      puts "kit ECO repair: $name over its capacitance limit, no larger allowed drive of $master, and no buffer ($message)"
    } else {
      puts "kit ECO repair: $name over its capacitance limit, no larger allowed drive of $master; buffer kit_cap_${eco_tag}_$cap_resized takes its [llength $loads] loads"
      incr cap_resized
    }
    continue
  }
  lappend cap_resizes [list [get_name $cell] $chosen $name $master]
}
# The resizes follow the buffers (see kit_resize_after_buffers).
foreach item $cap_resizes {
  lassign $item cell_name chosen name master
  replace_cell $cell_name $chosen
  puts "kit ECO repair: $name over its capacitance limit; $master becomes $chosen"
  incr cap_resized
}
# remove_buffers, next, is a resizer edit too.
if {[llength $cap_resizes]} { kit_reread_extraction }

# CHAINS OF REBUFFER CELLS
# repair_timing can string buffers one after another on a path that it then fails to mend,
# as sign-off's notes warn. On r30's ECO the placement stage's setup repair, on estimates,
# left 31 rebuffer buf_1 in series between _158493_ and place52951, each driving 3 to 10 fF,
# 3.7 ns of the 13.2 ns path into u_verify.v3_guard_end[1] that the first round read at
# -0.326 ns and could not mend (its passes inserted and took back buffers on it and stayed at
# -0.301 ns). A chain here is a run of at least rebuffer_chain_min buffers named rebuffer*,
# each the only load of the one before; every buffer of such a chain is removed, and its
# input and output nets become one net, rerouted below. A chain is looked for before the
# passes and after each setup repair.
set rebuffer_chain_min 4
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} { return "" }
  return [lindex $loads 0]
}
proc rebuffer_cell {inst} {
  return [expr {[string match rebuffer* [$inst getName]] &&
                [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]}]
}
proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
# The chain's first cell is a rebuffer cell whose input net is not a single-load net driven
# by another rebuffer cell.
proc remove_rebuffer_chains {label} {
  global block rebuffer_chain_min
  set names {}
  set chains 0
  foreach inst [$block getInsts] {
    if {![rebuffer_cell $inst]} continue
    set in [buffer_input $inst]
    if {$in eq "NULL"} continue
    set driver [driver_of $in]
    if {$driver ne "" && [rebuffer_cell [$driver getInst]] && [single_load $in] ne ""} continue
    set chain [list $inst]
    set cell $inst
    while {1} {
      set out [buffer_output $cell]
      if {$out eq "NULL"} break
      set load [single_load $out]
      if {$load eq "" || ![rebuffer_cell [$load getInst]]} break
      set cell [$load getInst]
      lappend chain $cell
    }
    if {[llength $chain] < $rebuffer_chain_min} continue
    incr chains
    puts "kit ECO repair: $label: chain of [llength $chain] rebuffer cells from [[lindex $chain 0] getName] to [[lindex $chain end] getName] removed"
    foreach cell $chain { lappend names [$cell getName] }
  }
  # remove_buffers with no argument strips every buffer, the clock trees too.
  if {[llength $names] == 0} {
    puts "kit ECO repair: $label: no chain of $rebuffer_chain_min or more rebuffer cells"
    return 0
  }
  remove_buffers {*}$names
  puts "kit ECO repair: $label: $chains chains, [llength $names] rebuffer cells removed"
  return [llength $names]
}
remove_rebuffer_chains "before the passes"

# TIMING REPAIR IN PASSES ON THE EXTRACTION
# A move that repair_timing tries and takes back leaves its nets on placement estimates in
# place of their extracted wires. On r24's three-round database the hold repair read
# u_ingest.s2_bypass_entry[7]/SCD at +0.039 ns at slow without changing its net or clock;
# with the extraction read again it was at -0.025 ns, as before, and the next extraction
# found it there too. The rounds had closed at +0.03 ns by their own figures and found setup
# down to -0.19 ns and hold to -0.15 ns at the next extraction. So after each pass every net
# is estimated and the extraction read again (kit_reread_extraction, above): the unchanged
# nets are back on their extracted wires, and the new and changed ones keep their
# estimates. The passes stop when that reading keeps half of each margin,
# or after four; delay cells serve only the hold repair, as above.
# The setup repair only resizes. A buffer, a clone, a removed buffer or a pin swap changes a
# net's pins and so puts it on its estimate: on r31's ECO such moves read as mended in each
# round, and the next extraction found setup at -0.695, -0.455, -0.300 and -1.100 ns on
# rounds 2 to 5 after -0.326 ns on round 1. A resized cell keeps its nets' extracted wires.
proc kit_worst {kind} {
  set worst 1e9
  foreach corner {slow fast} {
    set slack [sta::worst_slack -corner $corner [expr {$kind eq "setup" ? "-max" : "-min"}]]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}
unset_dont_use $delay_cells
kit_reread_extraction
kit_timing_summary "kit ECO repair $eco_tag after repair_design, unchanged nets extracted" {slow fast}

# The hold repair keeps 0.3 ns of setup on the paths it delays. It judges setup on the
# estimates of the nets that the round changes, and on r32's round 1 it put 539 delay cells
# in, three of them (0.65 ns each) on the path into group_count_q[1][5], which the next
# extraction read at -1.124 ns.
set eco_hold_setup_reserve 0.3

# USEFUL SKEW
# Resizing alone stalled r32's rounds at -0.40 ns and r33's first round at -0.64 ns, on
# paths that cross the macros on wires that no allowed drive mends (on r32 a buf_4 on
# 0.416 pF of wire into desc b1's B_ADDR[4]), and buffers or delay cells put in data nets
# are timed on estimates that their routed wires miss. The register or SRAM port that ends
# such a path is clocked later instead, as sign-off's notes advise for useful skew: buf_4
# cells in series on its own clock pin, beside it, as many as its setup need asks, but no
# more than the setup slack of the paths that it launches and the hold slack at its inputs
# allow, each less a margin. The new nets are a few microns long, so their estimates stand
# for their wires, and the leaf net keeps its route to the same place. Port registers,
# which sign-off holds within 0.5 ns of their clock's mean, are left. A clock gate whose
# enable is under the margin is clocked later in the same way, and its whole branch with it:
# the room is then bounded by the launch and hold slack of every register and SRAM port that
# the branch clocks, and by the gate's own inputs (clock_gate_branch, below); a branch that
# reaches a port register or a cell of another kind is left.
set skew_cell sg13g2_buf_4
set skew_step 0.13          ;# ns, a buf_4 on a net of a few microns at the slow corner
set skew_launch_margin 0.10 ;# ns of setup kept on the paths that the later clock launches
set skew_hold_margin 0.10   ;# ns of hold kept at the inputs that it captures
set skew_limit 0.80         ;# ns at most on one clock pin
proc pin_slack {pin kind} {
  set value [get_property $pin $kind]
  if {![string is double -strict $value] || abs($value) > 1e3} { return 1e3 }
  return $value
}
# The registers and SRAMs that a clock gate's branch clocks, through the tree's buffers and
# inverters and through further clock gates, as a list of {odb-instance clock-pin-name}; an
# error names a cell of another kind.
proc clock_gate_branch {gate} {
  set found {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend found [list $inst $pin]
      } elseif {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
        lappend found [list $inst $pin]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend pending [$out getNet] }
        }
      } elseif {[regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match "*antenna*" $master]} {
        continue
      } else {
        error "[$inst getName]/$pin ($master) on the branch of [$gate getName]"
      }
    }
  }
  return $found
}
# Launch and hold bounds of one clocked cell ({odb-instance clock-pin-name}), as {launch
# hold hold-pin}: an SRAM port counts the pins of its port only. An input whose short paths
# the hold repair can delay without taking its setup under the repair's reserve does not
# bound the skew: after a skew of d and the repair, its setup slack is at least its setup
# plus hold slack less the hold margin.
proc clocked_bounds {inst clock_name} {
  global skew_hold_margin eco_hold_setup_reserve
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || $cell eq ""} { error "no timer instance for [$inst getName]" }
  set port [expr {[[$inst getMaster] isBlock] ? [string index $clock_name 0] : "-"}]
  set launch 1e3
  set hold 1e3
  set hold_pin -
  foreach pin [get_pins -of_objects $cell] {
    set own [pin_own_name $pin]
    # A clock gate's GCLK is its branch's clock, which launches nothing.
    if {$own eq $clock_name || $own eq "GCLK"} continue
    if {$port ne "-" && [string index $own 0] ne $port} continue
    switch [get_property $pin direction] {
      output { set launch [expr {min($launch, [pin_slack $pin slack_max])}] }
      input  {
        set pin_hold [pin_slack $pin slack_min]
        if {[pin_slack $pin slack_max] + $pin_hold >= $skew_hold_margin + $eco_hold_setup_reserve} continue
        if {$pin_hold < $hold} { set hold $pin_hold; set hold_pin "[$inst getName]/$own" }
      }
    }
  }
  return [list $launch $hold $hold_pin]
}
set port_register_set [dict create]
foreach clock {clk_core clk_fmt} {
  foreach name $port_names($clock) { dict set port_register_set $name 1 }
}
set skew_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  lappend skew_ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set skew_need [dict create]
set skew_left 0
# A pin's own name, without the escapes that the timer writes into bus indices.
proc pin_own_name {pin} {
  regexp {/([^/]+)$} [get_full_name $pin] -> own
  return [string map {"\\" ""} $own]
}
foreach item $skew_ends {
  lassign $item name slack
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set cell [get_cells -of_objects $pin]
  set full [get_full_name $cell]
  set master [get_property $cell ref_name]
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    set key [list $full [string index [pin_own_name $pin] 0]]
  } elseif {[regexp {^sg13g2_s?df} $master] && ![dict exists $port_register_set [get_name $cell]]} {
    set key [list $full -]
  } elseif {[regexp {^sg13g2_s?lgcp} $master] && [pin_own_name $pin] eq "GATE"} {
    set key [list $full gate]
  } else {
    incr skew_left
    continue
  }
  set need [expr {$eco_setup_margin - $slack}]
  if {![dict exists $skew_need $key] || [dict get $skew_need $key] < $need} { dict set skew_need $key $need }
}
set skew_buffers 0
set skew_pins 0
# Cells whose clock this round already moves, by their own pin or by their gate's: a cell
# takes one skew a round, since each bound was read before any.
set skew_moved [dict create]
dict for {key need} $skew_need {
  lassign $key full port
  set cell [get_cells $full]
  set inst [sta::sta_to_db_inst $cell]
  set clock_name [expr {$port in {- gate} ? "CLK" : "${port}_CLK"}]
  if {[dict exists $skew_moved [$inst getName]/$clock_name]} {
    puts "kit ECO repair: useful skew: $full left, its clock already moves in this round"
    continue
  }
  set clock_pin ""
  foreach pin [get_pins -of_objects $cell] {
    if {[pin_own_name $pin] eq $clock_name} { set clock_pin $pin }
  }
  lassign [clocked_bounds $inst $clock_name] launch hold hold_pin
  if {$port eq "gate"} {
    # The gate's own inputs bound the hold; the branch's cells bound launch and hold.
    if {[catch {clock_gate_branch $inst} branch]} {
      puts "kit ECO repair: useful skew: $full left, its branch reaches $branch"
      continue
    }
    set at_port {}
    foreach entry $branch {
      lassign $entry sink sink_clock
      if {[dict exists $port_register_set [$sink getName]]} { lappend at_port [$sink getName] }
      lassign [clocked_bounds $sink $sink_clock] sink_launch sink_hold sink_hold_pin
      set launch [expr {min($launch, $sink_launch)}]
      if {$sink_hold < $hold} { set hold $sink_hold; set hold_pin $sink_hold_pin }
    }
    if {[llength $at_port]} {
      puts "kit ECO repair: useful skew: $full left, its branch clocks port registers ([lindex $at_port 0] and [expr {[llength $at_port] - 1}] more)"
      continue
    }
    set moved {}
    foreach entry $branch {
      set sink_key [[lindex $entry 0] getName]/[lindex $entry 1]
      if {[dict exists $skew_moved $sink_key]} { lappend moved $sink_key }
    }
    if {[llength $moved]} {
      puts "kit ECO repair: useful skew: $full left, its branch holds [lindex $moved 0], whose clock already moves in this round"
      continue
    }
    puts "kit ECO repair: useful skew: $full clocks [llength $branch] registers and SRAM ports"
  }
  if {$clock_pin eq ""} {
    puts "kit ECO repair: useful skew: no pin $clock_name on $full; left"
    continue
  }
  set room [expr {min($launch - $eco_setup_margin - $skew_launch_margin, $hold - $skew_hold_margin, $skew_limit)}]
  set count [expr {min(int(ceil($need / $skew_step)), int(floor($room / $skew_step)))}]
  if {$count < 1} {
    puts [format "kit ECO repair: useful skew: %s %s needs %.3f ns; launch slack %.3f, hold slack %.3f (%s) leave no room" \
      $full $clock_name $need $launch $hold $hold_pin]
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set box [[$inst findITerm $clock_name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set box [$inst getBBox]
    set reach [dbu [expr {$halo_pin_edge + 2.0}]]
    switch [pin_edge $inst] {
      N { set y [expr {[$box yMax] + $reach}] }
      S { set y [expr {[$box yMin] - $reach}] }
      E { set x [expr {[$box xMax] + $reach}] }
      W { set x [expr {[$box xMin] - $reach}] }
    }
  } else {
    lassign [$inst getLocation] x y
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin -location [list [microns $x] [microns $y]] \
      -buffer_name clkbuf_${eco_tag}_skew_$skew_buffers -net_name clknet_${eco_tag}_skew_$skew_buffers
    [[$inst findITerm $clock_name] getNet] setSigType CLOCK
    incr skew_buffers
  }
  dict set skew_moved [$inst getName]/$clock_name 1
  if {$port eq "gate"} {
    foreach entry $branch { dict set skew_moved [[lindex $entry 0] getName]/[lindex $entry 1] 1 }
  }
  incr skew_pins
  puts [format "kit ECO repair: useful skew: %s %s needs %.3f ns, launch slack %.3f, hold slack %.3f (%s); %d %s" \
    $full $clock_name $need $launch $hold $hold_pin $count $skew_cell]
}
puts "kit ECO repair: useful skew: $skew_buffers buffers on $skew_pins clock pins; $skew_left endpoints under the margin at port registers or other cells left"
if {$skew_buffers} {
  kit_reread_extraction
  kit_timing_summary "kit ECO repair $eco_tag after useful skew, unchanged nets extracted" {slow fast}
}

# WEAK DRIVERS ON SETUP PATHS
# The sizing-only setup repair stops where a stage's driver has no larger allowed drive:
# on r33's third round the worst path (-0.266 ns, into lookup_part_out_q[0][13]) ran through
# a nand4_1 that drove 0.058 pF of routed wire at a 1.07 ns slew (1.075 ns), and the worst
# clock-gate enables through such stages too. Each output on a path under the setup margin
# whose slew is over weak_slew at the slow corner on the extraction takes the next allowed
# drive of its cell; a logic cell or register without one gets a buf_4 beside it that takes
# all its loads, so that the long wire keeps its ends and the cell drives only a short stub.
# A buf_4, the largest buffer that the updated kit allows, over weak_slew drives a long wire
# that only a repeater shortens: on r35's ECO, round 2's worst path (-0.587 ns, host_resp_ready
# into u_ingest.host_desc_ready) ran through wire70146 on 0.349 pF (0.652 ns, 0.542 ns slew)
# and place52834 on 0.418 pF (0.382 ns, then 0.634 ns in the nor3 that its 0.544 ns slew
# drives), which no step mended. Such a buffer's loads are grouped by quadrant around it, as
# a clock net's are (flow/kit_eco_clock.tcl); each group whose farthest load lies more than
# weak_reach away, and at least half as far as the farthest of all, gets a buf_4 halfway to
# it, where no macro or halo lies. Before that, a buffer that lies far off the way from its
# driver to its loads is moved halfway along that way: wire70146 above stood at (811, 1132)
# um, while its driver stood at (121, 1487) and its loads at (220, 841), so that its two
# wires ran 1,925 um where 745 would do. A buffer whose two legs together exceed 1.5 times
# the straight distance plus weak_reach is moved to the first point from halfway outwards
# that no macro or halo covers; its nets go on their estimates (kit_moved_nets) until the
# next round's extraction. Delay cells, clock nets and macros are left.
set weak_slew 0.45
set weak_reach 100.0
proc detour_move {inst} {
  global weak_reach kit_moved_nets weak_moved
  set in_net ""
  set out_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { set in_net [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
  }
  if {$in_net eq "" || $in_net eq "NULL" || $out_net eq "" || $out_net eq "NULL"} { return 0 }
  set driver [driver_of $in_net]
  set loads [net_loads $out_net]
  if {$driver eq "" || ![llength $loads]} { return 0 }
  lassign [iterm_xy $driver] dx dy
  lassign [cluster_centre $loads] cx cy
  set box [$inst getBBox]
  set bx [expr {([$box xMin] + [$box xMax]) / 2}]
  set by [expr {([$box yMin] + [$box yMax]) / 2}]
  set legs [microns [expr {abs($bx - $dx) + abs($by - $dy) + abs($cx - $bx) + abs($cy - $by)}]]
  set straight [microns [expr {abs($cx - $dx) + abs($cy - $dy)}]]
  if {$legs <= 1.5 * $straight + $weak_reach} { return 0 }
  lassign [clock_site $dx $dy $cx $cy] x y
  if {$x == $dx && $y == $dy} { return 0 }
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  lappend kit_moved_nets [$in_net getName] [$out_net getName]
  incr weak_moved
  puts [format "kit ECO repair: buffer %s moved from (%.0f, %.0f) to (%.0f, %.0f) um, halfway from its driver to its loads (%.0f um of wire for %.0f)" \
    [$inst getName] [microns $bx] [microns $by] [microns $x] [microns $y] $legs $straight]
  return 1
}
proc repeat_signal_net {net driver} {
  global weak_reach eco_tag weak_repeated
  lassign [iterm_xy $driver] dx dy
  set loads [net_loads $net]
  set groups [dict create]
  set extent 0.0
  foreach load $loads {
    lassign $load iterm x y
    dict lappend groups [expr {$x >= $dx}][expr {$y >= $dy}] $load
    set extent [expr {max($extent, [microns [expr {abs($x - $dx) + abs($y - $dy)}]])}]
  }
  set added 0
  foreach group [dict values $groups] {
    set far 0.0
    foreach load $group {
      lassign $load iterm x y
      set far [expr {max($far, [microns [expr {abs($x - $dx) + abs($y - $dy)}]])}]
    }
    if {$far <= $weak_reach || $far < 0.5 * $extent} continue
    lassign [cluster_centre $group] cx cy
    lassign [clock_site $dx $dy $cx $cy] x y
    if {$x == $dx && $y == $dy} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $group {pin_of [lindex $load 0]}] \
      -location [list [microns $x] [microns $y]] \
      -buffer_name kit_wire_${eco_tag}_$weak_repeated -net_name net_kit_wire_${eco_tag}_$weak_repeated
    incr weak_repeated
    incr added
  }
  return $added
}
# Up to five paths an endpoint are read: on r35's ECO the second path into host_desc_ready,
# from host_desc_valid, ran through place58089, a buf_4 on 0.452 pF (0.707 ns slew), which
# the worst path alone did not show.
set weak_names {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 5 -slack_max $eco_setup_margin] {
  foreach pin [[$path_end path] pins] { lappend weak_names [get_full_name $pin] }
}
set weak_resized 0
set weak_buffered 0
set weak_repeated 0
set weak_moved 0
set weak_resizes {}
foreach name [lsort -unique $weak_names] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew < $weak_slew} continue
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(dlygate|antenna)} $master]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL"} continue
  if {[regexp {^sg13g2_buf_} $master] && [detour_move $inst]} continue
  if {$master eq "sg13g2_buf_4"} {
    set driver [driver_of $db_net]
    if {$driver eq ""} continue
    set added [repeat_signal_net $db_net $driver]
    if {$added} {
      puts [format "kit ECO repair: long wire of %s (%s, %.3f ns) gets %d buf_4 repeaters" $name $master $slew $added]
    }
    continue
  }
  if {[regexp {^sg13g2_buf_} $master]} continue
  set chosen [next_drive $master]
  if {$chosen ne ""} {
    lappend weak_resizes [list [$inst getName] $chosen $name $master $slew]
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$db_net getName] -location [list [microns $x] [microns $y]] \
    -buffer_name kit_weak_${eco_tag}_$weak_buffered
  incr weak_buffered
  puts [format "kit ECO repair: weak driver %s (%s, %.3f ns) drives a buf_4 beside it for its loads" $name $master $slew]
}
# The resizes follow the buffers (see kit_resize_after_buffers).
foreach item $weak_resizes {
  lassign $item inst_name chosen name master slew
  replace_cell $inst_name $chosen
  incr weak_resized
  puts [format "kit ECO repair: weak driver %s (%s, %.3f ns) becomes %s" $name $master $slew $chosen]
}
puts "kit ECO repair: weak drivers on setup paths: $weak_resized resized, $weak_buffered buffered, $weak_repeated repeaters on long wires, $weak_moved buffers moved"
if {$weak_resized || $weak_buffered || $weak_repeated || $weak_moved} {
  kit_reread_extraction
  kit_timing_summary "kit ECO repair $eco_tag after the weak drivers, unchanged nets extracted" {slow fast}
}
# repair_timing sets the parasitics source to detailed_routing when design_is_routed holds,
# and that source starts the global router's incremental mode in a session that has run no
# global route. A round whose first edit was repair_timing's own resize (every net still
# routed) stopped there with signal 11 in grt::GlobalRouter::addDirtyNet; a round that had
# inserted a cell before it has an unrouted net and kept the placement source. The passes
# estimate every net that they change from its placement (above), so design_is_routed
# answers 0 during their repair_timing calls and is restored after each.
proc kit_repair_timing {args} {
  rename ::design_is_routed ::kit_design_is_routed
  proc ::design_is_routed {args} { return 0 }
  set code [catch {repair_timing {*}$args} result options]
  rename ::design_is_routed {}
  rename ::kit_design_is_routed ::design_is_routed
  return -options $options $result
}
set eco_passes 4
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  if {[kit_worst setup] < $eco_setup_margin} {
    set_dont_use $delay_cells
    kit_repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -verbose
    unset_dont_use $delay_cells
    remove_rebuffer_chains "pass $pass"
  }
  if {[kit_worst hold] < $eco_hold_margin} {
    kit_repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_reserve \
      -max_buffer_percent 2 -verbose
  }
  kit_timing_summary "kit ECO repair $eco_tag pass $pass, as repair_timing left it" {slow fast}
  kit_reread_extraction
  kit_timing_summary "kit ECO repair $eco_tag pass $pass, unchanged nets extracted" {slow fast}
  set setup [kit_worst setup]
  set hold [kit_worst hold]
  if {$setup >= $eco_setup_margin / 2 && $hold >= $eco_hold_margin / 2} {
    puts [format "kit ECO repair: pass %d meets the setup (%.3f ns) and hold (%.3f ns) margins on the extraction" $pass $setup $hold]
    break
  }
  puts [format "kit ECO repair: pass %d leaves setup %.3f ns and hold %.3f ns on the extraction" $pass $setup $hold]
}
# The hold endpoints left, with the setup slack at each, for the record of the round. The
# paths are read out before the pins are queried: a later search frees them.
# A register input left under hold with more than a nanosecond of setup gets a delay cell of
# its own in front of it, as sign-off's notes on ECOs advise for what repair_timing leaves:
# on r24's three-round database repair_timing read u_ingest.s2_bypass_entry[7]/SCD as mended
# in each of four passes while its net stayed as it was, and the extraction kept it at
# -0.025 ns.
set hold_cell sg13g2_dlygate4sd1_1
set hold_pins [dict create]
foreach corner {slow fast} {
  set left {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    lappend left [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach item $left {
    lassign $item name slack
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports $name] }
    set setup [get_property $object slack_max]
    if {[incr printed($corner)] <= 15} {
      puts [format "kit ECO repair: hold left at %s %-70s hold %7.3f setup %7.3f" $corner $name $slack $setup]
    }
    if {[get_pins -quiet $name] ne "" && $setup > 1.0} { dict set hold_pins $name $slack }
  }
  puts "kit ECO repair: [llength $left] hold endpoints left at $corner"
}
set hold_added 0
dict for {name slack} $hold_pins {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getLocation] x y
  if {[catch {insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $name] \
      -location [list [microns $x] [microns $y]] -buffer_name kit_hold_${eco_tag}_$hold_added} message]} {
    puts "kit ECO repair: no $hold_cell for $name ($message)"
    continue
  }
  puts [format "kit ECO repair: %s (hold %.3f ns) gets %s kit_hold_%s_%d" $name $slack $hold_cell $eco_tag $hold_added]
  incr hold_added
}
if {$hold_added} {
  kit_reread_extraction
  kit_timing_summary "kit ECO repair $eco_tag after $hold_added delay cells, unchanged nets extracted" {slow fast}
}

# Legalize what the round added or resized within a short reach. The cells that the round
# left as they were are LOCKED meanwhile, and PLACED again after: on r24 rounds 2 and 3
# legalization shifted some 200 unchanged neighbours of a few dozen edits, whose nets were
# then rerouted away from the extracted wires that the round had timed them on. Should the
# new cells find no room that way, the unchanged cells are freed and may shift, and every
# cell that moves has its nets rerouted below.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq [inst_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "kit ECO repair: [llength $locked] unchanged cells locked for legalization"
set legalized [expr {![catch {detailed_placement -max_displacement $eco_max_displacement} message]}]
foreach inst $locked { $inst setPlacementStatus PLACED }
if {!$legalized} {
  puts "kit ECO repair: legalization around the locked cells failed ($message); the unchanged cells may shift"
  if {[catch {detailed_placement -max_displacement $eco_max_displacement} message]} {
    puts "kit ECO repair: legalization within $eco_max_displacement um failed ($message); legalizing without the bound"
    detailed_placement
  }
}
check_placement -verbose
if {[banned_counts output] > 0} { error "kit ECO repair: the round placed banned cells" }

# Nets whose pins changed or whose cells moved or changed lose their wires.
set moved [dict create]
set far 0
set reach 0.0
set limit [expr {[lindex $eco_max_displacement 0] + [lindex $eco_max_displacement 1]}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_inst $name]} { dict set moved $name 1; continue }
  set before [dict get $before_inst $name]
  if {$before eq [inst_state $inst]} continue
  dict set moved $name 1
  lassign $before master x y
  lassign [$inst getLocation] nx ny
  set distance [microns [expr {abs($nx - $x) + abs($ny - $y)}]]
  if {$distance > $reach} { set reach $distance }
  if {$distance > $limit} { incr far }
}
puts "kit ECO repair: largest move [format %.1f $reach] um; $far cells moved more than $limit um"
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  set touched [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} { set touched 1; break }
    }
  }
  if {$touched} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "kit ECO repair: [dict size $moved] instances added, resized or moved; $destroyed routed nets lose their wires"

# ROUTING OF THE TOUCHED NETS
# Global routing of the nets without wires only; the routed nets stand as blockages.
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $eco_dir/${eco_tag}_congestion.rpt -verbose
global_connect
detailed_route -output_drc $eco_dir/${eco_tag}_drc.rpt -or_seed 42 -droute_end_iter 64 \
  -drc_report_iter_step 8 -verbose 1
kit_update_tech
write_db $eco_out

# ANTENNAS
# The routed result is written first, so that a failed antenna round leaves it (see the
# route stage, flow/kit_eco_route.tcl).
if {[check_antennas -report_file $eco_dir/${eco_tag}_antenna_route.rpt]} {
  grt::set_allow_congestion 1
  if {[catch {
    if {[repair_antennas -ratio_margin 0]} {
      detailed_route -output_drc $eco_dir/${eco_tag}_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
    }
    check_antennas -report_file $eco_dir/${eco_tag}_antenna.rpt
    kit_update_tech
    write_db $eco_out
  } message]} {
    puts "kit ECO repair: antenna round FAILED ($message); $eco_out holds the routed result without it"
  }
}
