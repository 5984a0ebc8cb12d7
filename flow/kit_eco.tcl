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
# A net keeps its wires when every pin it joins keeps its shape and place. A flip-flop that
# grows to drive 2 in place keeps its input pins, so only its output net is routed again.
proc inst_state {inst} {
  lassign [$inst getLocation] x y
  return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before_inst [dict create]
foreach inst [$block getInsts] { dict set before_inst [$inst getName] [inst_state $inst] }
set before_net [dict create]
foreach net [$block getNets] { dict set before_net [$net getName] [net_pins $net] }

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

# SWAPS
# Rows hold only R0 and MX cells, so a wider twin at the same origin keeps every pin but the
# output where it was and grows by whole sites to the east. In R180 or MY it would grow west,
# and the origin moves by the growth to keep the pins.
set swaps [dict create]
set grown {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $banned_cells} continue
  set master [replacement $name]
  set growth [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
  lassign [$inst getLocation] x y
  if {![$inst swapMaster $master]} { error "kit ECO: swapMaster failed on [$inst getName]" }
  if {[$inst getOrient] in {R180 MY}} { $inst setLocation [expr {$x - $growth}] $y }
  if {$growth > 0} { lappend grown $inst }
  dict incr swaps "$name -> [$master getName]"
}
dict for {pair count} $swaps { puts [format "kit ECO: swapped %6d %s" $count $pair] }
global_connect

# LEGALIZATION
# Unchanged cells are locked, so only the grown flip-flops move, within a short reach. Where
# that fails (a row full on both sides), the lock is lifted and the neighbours shift instead,
# still within the reach; only then is the reach dropped. Every cell that moves has its nets
# routed again below.
proc legalize {step} {
  global block eco_max_displacement before_inst
  set locked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq [inst_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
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
set wired 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set name [$net getName]
  if {[dict exists $before_net $name] && [dict get $before_net $name] eq [net_pins $net]} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "kit ECO: $destroyed of $wired routed nets lose their wires"
kit_update_tech
write_db $eco_dir/kit_eco_placed.odb
