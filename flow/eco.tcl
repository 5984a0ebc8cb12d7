source flow/settings.tcl
source flow/util.tcl
source flow/sdc_parasitics.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# POST-ROUTE REPAIR
# Global-route parasitics read the long nets short: on run r09 the extracted setup WNS was
# 1.8 ns worse than at global route, on weak cells that drive 0.1 to 0.2 pF. This stage
# repairs slew, capacitance, setup and hold on parasitics extracted from the routed wires,
# legalizes only the cells that it added or resized, and reroutes only the nets that it
# touched. A net that the repair creates carries no wire parasitics until the next extraction.
# The routed report (flow/report_final.tcl) extracts the result.
# Margins: slew and capacitance keep a tenth in hand for the rerouted nets; hold gets a
# small margin on the extracted wires.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_hold_margin 0.02
set eco_max_displacement {60 16}  ;# um, east-west and north-south (four rows)

# One round: ECO_IN (a routed database) to ECO_OUT, on the parasitics that flow/eco_extract.tcl
# wrote from ECO_IN under the prefix ECO_SPEF. flow/eco.sh runs the rounds.
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$flow_dir/8_route.odb"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$flow_dir/9_eco.odb"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$flow_dir/eco_before"}]
set eco_tag [file rootname [file tail $eco_out]]

set ::MODE flow
load_built_stage $eco_in
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Nets keep their extracted parasitics through the repair: with the placement or global-route
# source, the repair commands estimate every net again and the extraction is lost. The
# parasitics come from flow/eco_extract.tcl, run on the same database in a session of its own.
# Without a parasitics source the repair gives the nets it changes no wire at all: on run r17
# it closed at +0.028 ns by its own figures and sign-off read -0.691 ns. Estimating every net
# from its placement first sets that source; the extracted files then replace the estimates of
# the unchanged nets (on r17 final: -1.169 ns estimated, -0.691 ns after reading them).
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner ${eco_spef}_$corner.spef }
read_sdc_on_parasitics
puts "ECO before: setup WNS [format %.3f [sta::worst_slack -max]] TNS [format %.3f [sta::total_negative_slack -max]] hold WNS [format %.3f [sta::worst_slack -min]]"

# What each instance is and where it stands, and which pins each net joins.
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

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# CAPACITANCE ON THE EXTRACTED WIRES
# repair_design passes some nets on its own estimate that the extraction reads over the
# limit: on run r30 four drive-1 cells (two inv_1, two mux2_1) stayed at 0.32 to 0.35 pF
# against 0.30 pF through three rounds. Each output still over its limit here, where the
# nets that repair_design left alone keep their extracted parasitics, takes the next drive
# of its cell's function.
proc next_drive {master} {
  global dont_use_cells
  if {![regexp {^(.*)_(\d+)$} $master -> base drive]} { return "" }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if {$name in $dont_use_cells || ![regexp {_(\d+)$} $name -> candidate]} continue
    if {$candidate > $drive && ($best eq "" || $candidate < $best_drive)} {
      set best $name
      set best_drive $candidate
    }
  }
  return $best
}
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set cap_report [sta::redirect_string_end]
set drive_swaps 0
foreach line [split $cap_report "\n"] {
  if {![regexp {^\s*(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name pin]} continue
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    puts "ECO: $name/$pin over its capacitance limit; no such instance"
    continue
  }
  set master [get_property $cell ref_name]
  set bigger [next_drive $master]
  if {$bigger eq ""} {
    puts "ECO: $name/$pin over its capacitance limit; $master has no larger drive"
    continue
  }
  replace_cell $cell $bigger
  puts "ECO: $name/$pin over its capacitance limit; $master becomes $bigger"
  incr drive_swaps
}

# CLOCK NET FANOUT
# repair_design leaves clock nets alone, and the router's antenna diodes count as loads: on
# run r30 four diodes took a leaf net of the drain's fill clock to 10 loads, over the kit's
# limit of 8. The buffer that drives such a net gets a clone on its own input net, and the
# clone takes the half of the loads farthest from it. The clock is read again afterwards, so
# that the timer takes the clones into the clock network.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}
set clock_clones 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [input_loads $net]
  if {[llength $loads] <= $cts_cluster_size} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    puts "ECO: clock net [$net getName] has [llength $loads] loads and no buffer to clone"
    continue
  }
  set cell [$driver getInst]
  set input_net [[$cell findITerm A] getNet]
  if {[llength [input_loads $input_net]] >= $cts_cluster_size} {
    puts "ECO: clock net [$net getName] has [llength $loads] loads; its input net has no room for a clone"
    continue
  }
  lassign [$cell getLocation] cx cy
  set ranked {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $cx) + abs($y - $cy)}] $x $y $iterm]
  }
  set far [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
  set sx 0
  set sy 0
  foreach entry $far { incr sx [lindex $entry 1]; incr sy [lindex $entry 2] }
  set name "clkbuf_eco_$clock_clones"
  set clone [odb::dbInst_create $block [$cell getMaster] $name]
  set clone_net [odb::dbNet_create $block "clknet_eco_$clock_clones"]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect $input_net
  [$clone findITerm X] connect $clone_net
  $clone setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $clone setPlacementStatus PLACED
  foreach entry $far {
    set iterm [lindex $entry 3]
    $iterm disconnect
    $iterm connect $clone_net
  }
  puts "ECO: clock net [$net getName] had [llength $loads] loads; $name takes [llength $far] of them"
  incr clock_clones
}
if {$clock_clones} {
  foreach sdc $sdc_files { read_sdc $sdc }
}

# SLEW AT MACRO PINS
# repair_design judges a net that it has touched by its placement estimate, so a detoured
# wire into an SRAM keeps its extracted slew: the zone table's A_MEN stayed at 0.85 ns against
# 0.60 ns through the first round of run r19 (0.193 pF on a buf_2). Each macro input still
# over its limit gets a buf_4 of its own, placed just outside the macro's halo.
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
    -location [list [microns $x] [microns $y]] -buffer_name eco_slew_$macro_buffers
  puts "ECO: buffer eco_slew_$macro_buffers for $name"
  incr macro_buffers
}
# PORT REGISTER CLOCKS
# Sign-off holds each register on a port path within 0.5 ns of its clock's mean arrival. On
# run r19 two host registers (u_ingest.packet[21] and [23]) sat 0.534 ns after the mean, behind
# a buf_8 that drives 0.30 pF of clock wire and slows the stage after it. For each port register
# over 0.45 ns, the clock buffer with the slowest output edge on its path becomes a buf_16,
# up to three times. Hold is repaired after this step.
proc clock_path_buffers {pin} {
  set buffers {}
  for {set depth 0} {$depth < 40} {incr depth} {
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
set port_clock_swaps 0
foreach clock {clk_core clk_fmt} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} { lappend arrivals $arrival }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set registers [port_registers $clock]
  puts "ECO: $clock mean clock arrival [format %.3f $mean] ns over [llength $arrivals] registers, [llength $registers] on port paths"
  foreach name $registers {
    set clock_pin "$name/CLK"
    if {[get_pins -quiet $clock_pin] eq ""} continue
    for {set swap 0} {$swap < 3} {incr swap} {
      set late [expr {[get_property [get_pins $clock_pin] arrival_max_rise] - $mean}]
      if {$late <= 0.45} break
      set slowest ""
      set worst 0.0
      foreach cell [clock_path_buffers $clock_pin] {
        if {[get_property [get_cells $cell] ref_name] eq "sg13g2_buf_16"} continue
        set slew [get_property [get_pins $cell/X] slew_max]
        if {$slew > $worst} { set worst $slew; set slowest $cell }
      }
      if {$slowest eq ""} break
      puts "ECO: $clock_pin [format %.3f $late] ns after the mean; $slowest ([format %.3f $worst] ns edge) becomes sg13g2_buf_16"
      replace_cell $slowest sg13g2_buf_16
      incr port_clock_swaps
    }
  }
}

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2 -verbose

# PORT BUFFERS
# Every output port that switches is driven by a buffer of its own. The scan stitch of the
# placement stage joins a chain's last flip-flop to its scan_out port without one where the
# port had no buffer (scan_out[6] on run r19), and a repair may remove one (scan_out[5] and
# [6] on run r17). Such a port gets a new sg13g2_buf_4 at the core edge next to it; the
# legalization below places it and the routing below wires its two nets.
proc buffer_bare_outputs {block} {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set added {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[string match "sg13g2_tie*" $driver_master]} continue
    if {[string match "sg13g2_buf_*" $driver_master] && [llength [$net getITerms]] == 1} continue
    set name "eco_port_[string map {[ _ ] {}} [$bterm getName]]"
    set inst [odb::dbInst_create $block $master $name]
    set port_net [odb::dbNet_create $block "${name}_net"]
    $bterm disconnect
    $bterm connect $port_net
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $port_net
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added [$bterm getName]
  }
  puts "ECO: [llength $added] output ports get a buffer: $added"
}
buffer_bare_outputs $block

# Legalize what the repair added or resized, within a short reach. On run r12 the other
# cells were locked here, and the detailed placer then moved resized cells (one by 297 um) to
# the nearest free sites; the nets that followed them made that run's setup WNS -10.2 ns at
# sign-off. The other cells now stay free to shift, within a reach, and every cell that
# moves has its nets rerouted below. On r09's crowded rows (58.8%) a reach of 20 by 8 um
# left 91 cells without a site (DPL-0036) and one of 60 by 16 um left 20; those are then
# legalized without the bound, and the largest move and the count beyond the reach are
# printed for the record.
if {[catch {detailed_placement -max_displacement $eco_max_displacement} message]} {
  puts "ECO: legalization within $eco_max_displacement um failed ($message); legalizing without the bound"
  detailed_placement
}
check_placement -verbose
set far 0
set reach 0.0
set limit [expr {[lindex $eco_max_displacement 0] + [lindex $eco_max_displacement 1]}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_inst $name]} continue
  lassign [dict get $before_inst $name] master x y
  lassign [$inst getLocation] nx ny
  set distance [expr {[microns [expr {abs($nx - $x) + abs($ny - $y)}]]}]
  if {$distance > $reach} { set reach $distance }
  if {$distance > $limit} { incr far }
}
puts "ECO: largest move [format %.1f $reach] um; $far cells moved more than $limit um"


# Nets whose pins changed or whose cells moved or changed lose their wires.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_inst $name] || [dict get $before_inst $name] ne [inst_state $inst]} {
    dict set moved $name 1
  }
}
set wired 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr wired } }
puts "ECO: $wired nets with wires before the rip-up"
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
puts "ECO: [dict size $moved] instances added, resized or moved; $destroyed routed nets lose their wires"
# Global routing of the nets without wires only: the routed nets stand as blockages. An
# incremental global route (-start_incremental) ran its overflow iterations over the whole
# design for more than half an hour on run r09, where this takes minutes. The few
# overflows that it leaves at the ripped nets are the detailed router's to settle.
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $flow_dir/congestion_$eco_tag.rpt -verbose
global_connect

# DETAILED ROUTING OF THE TOUCHED NETS
detailed_route -output_drc $flow_dir/${eco_tag}_drc.rpt -or_seed 42 -droute_end_iter 64 \
  -drc_report_iter_step 8 -verbose 1
write_db $eco_out

# ANTENNAS
# On run r12 the round after the diodes stopped before routing with DRT-0352 (the
# incremental global routes of the diode nets were congested), and the routed result was
# lost with it. The routed database is therefore written first. The round then runs with
# congestion allowed; if it fails, the round's output keeps the routed result without the diodes,
# and the failure is printed.
if {[check_antennas -report_file $flow_dir/${eco_tag}_antenna_route.rpt]} {
  grt::set_allow_congestion 1
  if {[catch {
    if {[repair_antennas -ratio_margin 0]} {
      detailed_route -output_drc $flow_dir/${eco_tag}_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
    }
    check_antennas -report_file $flow_dir/${eco_tag}_antenna.rpt
    write_db $eco_out
  } message]} {
    puts "ECO: antenna round FAILED ($message); $eco_out holds the routed result without it"
  }
}
