source flow/settings.tcl
source flow/util.tcl
source flow/sdc_parasitics.tcl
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
# Placement estimates with the updated RC throughout, so that a split or stripped net is never
# timed on frozen wires to loads it no longer drives. The frozen timing with either rules is in
# the extraction stage's log.
estimate_parasitics -placement
kit_timing_summary "kit ECO after swaps, estimated" {slow fast}

# CLOCK TREES
# The frozen trees are of buf_16 and buf_8, now all buf_4, which leaves a few thousand clock
# nets over the slew. Such a net driven by a buffer or inverter is split between its driver
# and clones of it on the same input net, placed beside it, each taking a cluster of the
# loads. Four buf_4 side by side drive about as much as the buf_16 they stand for and load
# the net above about as much, so the tree keeps its depth and its arrivals stay close to the
# frozen ones. A net driven by a port or a clock gate instead gets a repeater for each far
# quadrant of loads. A net whose driver already sees too much slew at its input waits for the
# round after the net above it is mended.
# The slew limit here is at the slow corner on estimated wires, for the typical corner's.
source flow/kit_eco_clock.tcl
clock_split_rounds 0.20 4
clock_pin_slews "kit ECO clock pins, estimated" 0.20
report_clock_skew
legalize clock

# TIMING REPAIR
# On estimated wires with the updated RC, scaled per corner as in every stage.
# ECO_REPAIR_TNS is the share of violating endpoints that setup repair works on. Repair at
# 30% got through about 70 endpoints a minute on an earlier database, so the default is 20%.
set eco_repair_tns [expr {[info exists ::env(ECO_REPAIR_TNS)] ? $::env(ECO_REPAIR_TNS) : 20}]
estimate_parasitics -placement
kit_timing_summary "kit ECO before repair, estimated" {slow fast}

# A net that joins the pins it joined before keeps its routed wire, so it is timed on the
# frozen wire extracted with the updated rules (flow/kit_eco_extract.tcl), and only the split
# and new nets keep their estimates (flow/spef_drop_nets.py). On r31 every net was estimated
# here: the long wires whose buf_16 and buf_8 drivers the swaps had made buf_4 (place45998,
# about 600 um across its pins, 0.489 pF extracted against a far lower estimate) read as met,
# and the repair rounds then met them on their extracted wires.
set changed_list $eco_dir/kit_eco_changed_nets.txt
set file [open $changed_list w]
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]} {
    puts $file $name
    incr changed
  }
}
close $file
foreach corner {slow fast} {
  set copy $eco_dir/kit_eco_placed_$corner.spef
  puts [exec python3 flow/spef_drop_nets.py $eco_dir/frozen_$corner.spef $changed_list $copy]
  read_spef -corner $corner $copy
}
read_sdc_on_parasitics
kit_timing_summary "kit ECO before repair, $changed changed nets estimated, the others extracted" {slow fast}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $eco_repair_tns -verbose
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2 -verbose
legalize repair
estimate_parasitics -placement
kit_timing_summary "kit ECO after repair, estimated" {slow fast}
clock_pin_slews "kit ECO clock pins after repair, estimated" 0.20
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
