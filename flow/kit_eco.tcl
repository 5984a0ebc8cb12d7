source flow/settings.tcl
source flow/util.tcl
source flow/kit.tcl

set eco_slew_margin 10
set eco_cap_margin 10
set eco_hold_margin 0.02
set eco_max_displacement {40 12}     ;# um, east-west and north-south (three rows)

set ::MODE flow
set ::clock_tree_built 1
kit_load $flow_dir/final.odb {slow fast}
set_dont_use [concat $dont_use_cells $banned_cells]
set block [ord::get_db_block]
set db [ord::get_db]
banned_counts before
remove_fillers

# STATE BEFORE THE ECO
# Every instance's master and placement, and the pin names of every routed net. A net keeps
# its wires through the ECO when it joins the same pins and each changed pin still holds the
# net's Via1 landings (flow/kit_eco_keep.tcl).
source flow/kit_eco_keep.tcl
proc inst_state {inst} {
  lassign [$inst getLocation] x y
  return [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getOrigin]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before_inst [dict create]
foreach inst [$block getInsts] { dict set before_inst [$inst getName] [inst_state $inst] }
set before_net [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { dict set before_net [$net getName] [net_pins $net] }
}

# The Via1 landings of an instance's routed nets, by pin, and how many of those nets would
# lose their wires with another master, origin and orientation.
proc inst_landings {inst} {
  set landings [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    dict set landings $pin [pin_landings [net_metal1_boxes [$net getWire]] [inst_pin_boxes $inst $pin]]
  }
  return $landings
}
proc nets_lost {landings master origin orient} {
  set lost 0
  dict for {pin boxes} $landings {
    if {![landings_kept $boxes [placed_pin_boxes $master $pin $origin $orient]]} { incr lost }
  }
  return $lost
}
proc flipped {orient} { return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient] }
proc origin_at {master x y orient} {
  set ox [expr {$orient in {MY R180} ? $x + [$master getWidth] : $x}]
  set oy [expr {$orient in {MX R180} ? $y + [$master getHeight] : $y}]
  return [list $ox $oy]
}
proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
}

# REPLACEMENT CELLS
# Each banned cell takes the same function at the next drive up, or at the largest allowed
# drive below when there is none above (buf_16 and buf_8 to buf_4, inv_16 and inv_8 to
# inv_4). The pins must match by name; a banned cell without such a twin (the kit has no
# mux4 of drive 2) stops the stage, since it needs a mapping of its own.
proc replacement {name} {
  global banned_cells db
  if {![regexp {^(.*)_(\d+)$} $name -> base drive]} { error "kit ECO: no drive in $name" }
  set above {}
  set below {}
  foreach candidate [lsort -integer {1 2 4 8 16}] {
    set master [$db findMaster ${base}_$candidate]
    if {$master eq "NULL" || "${base}_$candidate" in $banned_cells} continue
    if {$candidate > $drive && $above eq ""} { set above $master }
    if {$candidate < $drive} { set below $master }
  }
  set chosen [expr {$above ne "" ? $above : $below}]
  if {$chosen eq ""} { error "kit ECO: no allowed twin for $name" }
  set old [lsort [lmap mterm [[$db findMaster $name] getMTerms] {$mterm getName}]]
  set new [lsort [lmap mterm [$chosen getMTerms] {$mterm getName}]]
  if {$old ne $new} { error "kit ECO: pins of $name and [$chosen getName] differ" }
  return $chosen
}

# SMALLER TWINS
# A buf_4 or inv_4 fits inside the footprint of the buf_16 or buf_8 that it replaces. Of the
# sites inside it, in the row's orientation or mirrored about the y axis (the site allows
# it), the place that keeps the most routed nets is taken, the leftmost among equals.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set swaps [dict create]
set grown {}
set shrink_kept [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $banned_cells} continue
  set master [replacement $name]
  set growth [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
  dict incr swaps "$name -> [$master getName]"
  if {$growth > 0} {
    lappend grown [list $inst $master]
    continue
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set best {}
  set best_lost 1000
  set landings [inst_landings $inst]
  foreach candidate [list $orient [flipped $orient]] {
    for {set offset 0} {$offset <= -$growth} {incr offset $site_width} {
      set lost [nets_lost $landings $master [origin_at $master [expr {$x + $offset}] $y $candidate] $candidate]
      if {$lost < $best_lost} {
        set best_lost $lost
        set best [list [expr {$x + $offset}] $y $candidate]
      }
    }
  }
  if {![$inst swapMaster $master]} { error "kit ECO: swapMaster failed on [$inst getName]" }
  place_at $inst {*}$best
  dict incr shrink_kept "[$master getName] losing $best_lost nets"
}
dict for {pair count} $swaps { puts [format "kit ECO: swapped %6d %s" $count $pair] }
dict for {key count} [lsort -stride 2 $shrink_kept] { puts [format "kit ECO: %6d %s" $count $key] }

# ROW OCCUPANCY
# Placed cells by row, as sorted spans of sites, after the smaller twins freed their sites.
proc row_spans {} {
  global block
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  # Hard blockages (the keep-out) stand in the rows as spans without a cell.
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    dict for {y list} $spans {
      if {$y >= [$box yMin] && $y < [$box yMax]} { dict lappend spans $y [list [$box xMin] [$box xMax] {}] }
    }
  }
  dict for {y list} $spans { dict set spans $y [lsort -integer -index 0 $list] }
  return $spans
}
set row_limits [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_limits [$box yMin] [list [$box xMin] [$box xMax]]
}
set spans [row_spans]

# Free width to the east and west of the span at an index, within its row segment (rows are
# cut at the macros).
proc row_segment {y x} {
  global row_limits
  foreach segment [dict get $row_limits $y] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x < $x1} { return $segment }
  }
  error "kit ECO: no row at $x $y"
}
proc free_east {list index y} {
  lassign [row_segment $y [lindex $list $index 0]] x0 x1
  set end [lindex $list $index 1]
  if {$index + 1 < [llength $list]} { set x1 [expr {min($x1, [lindex $list $index+1 0])}] }
  return [expr {$x1 - $end}]
}
proc free_west {list index y} {
  lassign [row_segment $y [lindex $list $index 0]] x0 x1
  set start [lindex $list $index 0]
  if {$index > 0} { set x0 [expr {max($x0, [lindex $list $index-1 1])}] }
  return [expr {$start - $x0}]
}

# WIDER FLIP-FLOPS
# The drive-2 flip-flops are one site wider, with every input pin in the same place, so a
# flip-flop that keeps its origin keeps its input nets. In order of preference it grows into
# a free site to the east, shifts the few cells east of it up to the next free site, or moves
# west by its growth, whichever loses the fewest routed nets. The rest are left to the
# detailed placer below. A macro edge or a row end stops a shift.
set chain_limit 4
set flop_place [dict create]
foreach item $grown {
  lassign $item inst master
  set growth [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
  set box [$inst getBBox]
  set y [$box yMin]
  set list [dict get $spans $y]
  set index [lsearch -exact -index 2 $list $inst]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y

  if {$orient in {MY R180}} {
    set choice {}
  } elseif {[free_east $list $index $y] >= $growth} {
    set choice [list east 0 {}]
  } else {
    set choice {}
    set best_lost 1000
    set chain {}
    for {set next [expr {$index + 1}]} {$next < [llength $list] && [llength $chain] < $chain_limit} {incr next} {
      set neighbour [lindex $list $next 2]
      if {$neighbour eq "" || [$neighbour getPlacementStatus] ne "PLACED"} break
      lappend chain $neighbour
      if {[free_east $list $next $y] >= $growth} {
        set lost 0
        foreach cell $chain {
          lassign [$cell getLocation] cx cy
          set lost [expr {$lost + [nets_lost [inst_landings $cell] [$cell getMaster] \
            [origin_at [$cell getMaster] [expr {$cx + $growth}] $cy [$cell getOrient]] [$cell getOrient]]}]
        }
        set choice [list shift $lost $chain]
        set best_lost $lost
        break
      }
    }
    if {[free_west $list $index $y] >= $growth} {
      set lost [nets_lost [inst_landings $inst] $master [origin_at $master [expr {$x - $growth}] $y $orient] $orient]
      if {$lost < $best_lost} { set choice [list west $lost {}] }
    }
  }
  if {![$inst swapMaster $master]} { error "kit ECO: swapMaster failed on [$inst getName]" }
  lassign $choice kind lost chain
  if {$kind eq ""} {
    dict incr flop_place "left to the placer"
    continue
  }
  switch $kind {
    east  { }
    west  { $inst setLocation [expr {$x - $growth}] $y }
    shift {
      foreach cell $chain {
        lassign [$cell getLocation] cx cy
        $cell setLocation [expr {$cx + $growth}] $cy
      }
    }
  }
  dict incr flop_place $kind
  set spans [dict replace $spans $y [lsort -integer -index 0 [lmap span $list {
    set cell [lindex $span 2]
    if {$cell eq ""} {
      set span
    } else {
      set cell_box [$cell getBBox]
      list [$cell_box xMin] [$cell_box xMax] $cell
    }
  }]]]
}
dict for {kind count} $flop_place { puts [format "kit ECO: %6d wider flip-flops placed %s" $count $kind] }
global_connect

# LEGALIZATION
# Cells that are unchanged, or that the stage has already placed legally, are locked, so
# that only what is left (flip-flops without room, repeaters, repair buffers) moves, within
# a short reach. Where that fails (a row full on both sides), the lock is lifted and the
# neighbours shift instead, still within the reach; only then is the reach dropped.
proc in_row {inst} {
  global row_limits site_width
  set box [$inst getBBox]
  if {![dict exists $row_limits [$box yMin]]} { return 0 }
  foreach segment [dict get $row_limits [$box yMin]] {
    lassign $segment x0 x1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && ([$box xMin] - $x0) % $site_width == 0} { return 1 }
  }
  return 0
}
proc legalize {step} {
  global block eco_max_displacement before_inst
  set locked {}
  set overlapping [dict create]
  foreach span [dict values [row_spans]] {
    set end -1
    set last ""
    foreach item $span {
      lassign $item x0 x1 inst
      if {$x0 < $end} { dict set overlapping $inst 1; dict set overlapping $last 1 }
      if {$x1 > $end} { set end $x1; set last $inst }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $overlapping $inst] || ![dict exists $before_inst [$inst getName]]} continue
    if {[dict get $before_inst [$inst getName]] ne [inst_state $inst] && ![in_row $inst]} {
      puts "kit ECO $step: [$inst getName] off the rows at [$inst getLocation] [$inst getOrient]"
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "kit ECO $step: [llength $locked] cells locked, [dict size $overlapping] overlapping"
  set failed [catch {detailed_placement -max_displacement $eco_max_displacement} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {$failed} {
    puts "kit ECO $step: legalization with the other cells locked failed ($message)"
    if {[catch {detailed_placement -max_displacement $eco_max_displacement} message]} {
      puts "kit ECO $step: legalization within $eco_max_displacement um failed ($message); no bound"
      detailed_placement
    }
  }
  check_placement -verbose
  set far 0
  set moved 0
  set reach 0.0
  set limit [expr {[lindex $eco_max_displacement 0] + [lindex $eco_max_displacement 1]}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_inst $name]} continue
    lassign [dict get $before_inst $name] master x y
    lassign [$inst getLocation] nx ny
    if {$nx == $x && $ny == $y} continue
    incr moved
    set distance [microns [expr {abs($nx - $x) + abs($ny - $y)}]]
    if {$distance > $reach} { set reach $distance }
    if {$distance > $limit} { incr far }
  }
  puts "kit ECO $step: $moved cells away from their place, largest move [format %.1f $reach] um, $far beyond $limit um"
}
legalize swaps

# PARASITICS OF THE UPDATED KIT
# Extracted from the frozen routed wires with the updated rules, in a session of its own
# (flow/kit_eco_extract.tcl). Nets keep them through the repair; a net that the repair
# creates has none until the final extraction.
foreach corner {slow fast} { read_spef -corner $corner $eco_dir/frozen_$corner.spef }
kit_timing_summary "kit ECO after swaps" {slow fast}

# CLOCK TREES
# The frozen trees are of buf_16 and buf_8, now all buf_4. A buf_4 meets the clock slew at
# the leaves but not on the trunk nets, which run 400 to 1,200 um to a few buffers. Their
# loads are grouped by quadrant around the driver, and each group farther than the reach
# and at least half as far as the farthest load gets a repeater halfway to its centre, in
# rounds until the slew holds. Branches that need
# no repeater keep the frozen depth, so the arrivals that hold repair balanced stay close.
# A net whose driver already sees too much slew at its input waits for the round after the
# net above it is mended.
# The slew limit here is at the slow corner on estimated wires, for the typical corner's.
set clock_slew_limit 0.20
set clock_repeater_reach 100.0       ;# um from the driver to the farthest load of a group
set clock_repeater_rounds 4
set clock_repeater [$db findMaster sg13g2_buf_4]
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Halfway, or the nearest point on the line to it that no macro covers.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc repeater_site {x0 y0 x1 y1} {
  global macro_boxes halo_pin_edge
  set margin [dbu $halo_pin_edge]
  foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1 0.9} {
    set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
    set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    set free 1
    foreach box $macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 - $margin && $x < $bx1 + $margin && $y > $by0 - $margin && $y < $by1 + $margin} { set free 0; break }
    }
    if {$free} break
  }
  return [list [microns $x] [microns $y]]
}
set repeaters 0
estimate_parasitics -placement
for {set round 1} {$round <= $clock_repeater_rounds} {incr round} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set input [[$driver getInst] findITerm A]
    if {$input ne "NULL" && [get_property [pin_of $input] slew_max] > $clock_slew_limit} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [get_property [pin_of $iterm] slew_max] > $clock_slew_limit} {
        lappend nets [list $net $driver]
        break
      }
    }
  }
  puts "kit ECO clock round $round: [llength $nets] clock nets over $clock_slew_limit ns at a load"
  if {![llength $nets]} break
  set inserted 0
  foreach item $nets {
    lassign $item net driver
    lassign [iterm_xy $driver] dx dy
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [iterm_xy $iterm] x y
      dict lappend groups [expr {$x >= $dx}][expr {$y >= $dy}] [list $iterm $x $y]
    }
    set groups [dict values $groups]
    set extent 0.0
    foreach loads $groups {
      foreach load $loads {
        lassign $load iterm x y
        set extent [expr {max($extent, [microns [expr {abs($x - $dx) + abs($y - $dy)}]])}]
      }
    }
    foreach loads $groups {
      set far 0.0
      set sx 0.0
      set sy 0.0
      foreach load $loads {
        lassign $load iterm x y
        set far [expr {max($far, [microns [expr {abs($x - $dx) + abs($y - $dy)}]])}]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      if {$far <= $clock_repeater_reach || $far < 0.5 * $extent} continue
      set n [llength $loads]
      set location [repeater_site $dx $dy [expr {$sx / $n}] [expr {$sy / $n}]]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $loads {pin_of [lindex $load 0]}] \
        -location $location -buffer_name clkbuf_kit_$repeaters -net_name clknet_kit_$repeaters
      [[lindex $loads 0 0] getNet] setSigType CLOCK
      incr repeaters
      incr inserted
    }
  }
  puts "kit ECO clock round $round: $inserted repeaters"
  if {!$inserted} break
  estimate_parasitics -placement
}
clock_pin_slews "kit ECO clock pins, estimated" $clock_slew_limit
report_clock_skew
legalize clock

# TIMING REPAIR
# On estimated wires with the updated RC, scaled per corner as in every stage. Most nets
# lose their extracted parasitics here anyway (every grown flip-flop's output and every
# swapped buffer's nets), and estimates give the repair's new nets a load as well.
# ECO_REPAIR_TNS is the share of violating endpoints that setup repair works on. On the frozen
# database about 11,000 endpoints fail on these estimates, and repair at 30% got through
# about 70 of them a minute, so the default is 20%.
set eco_repair_tns [expr {[info exists ::env(ECO_REPAIR_TNS)] ? $::env(ECO_REPAIR_TNS) : 20}]
estimate_parasitics -placement
kit_timing_summary "kit ECO before repair, estimated" {slow fast}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $eco_repair_tns -verbose
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2 -verbose
legalize repair
estimate_parasitics -placement
kit_timing_summary "kit ECO after repair, estimated" {slow fast}
clock_pin_slews "kit ECO clock pins after repair, estimated" $clock_slew_limit
banned_counts placed

# NETS TO ROUTE AGAIN
# A net loses its wires when its pins changed, or when a pin of a changed or moved cell no
# longer holds its landings. Power nets are the grid's and stay.
set wired 0
set reasons [dict create pins 0 landing 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set name [$net getName]
  set reason ""
  if {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]} {
    set reason pins
  } else {
    set net_boxes ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set before [dict get $before_inst [$inst getName]]
      if {$before eq [inst_state $inst]} continue
      lassign $before master_name x y orient origin
      if {$net_boxes eq ""} { set net_boxes [net_metal1_boxes $wire] }
      set pin [[$iterm getMTerm] getName]
      set old_boxes [placed_pin_boxes [$db findMaster $master_name] $pin $origin $orient]
      if {![landings_kept [pin_landings $net_boxes $old_boxes] [inst_pin_boxes $inst $pin]]} {
        set reason landing
        break
      }
    }
  }
  if {$reason eq ""} continue
  dict incr reasons $reason
  odb::dbWire_destroy $wire
}
set destroyed [expr {[dict get $reasons pins] + [dict get $reasons landing]}]
puts "kit ECO: $destroyed of $wired routed nets lose their wires ([dict get $reasons pins] with other pins, [dict get $reasons landing] with a landing lost)"
kit_update_tech
write_db $eco_dir/kit_eco_placed.odb
