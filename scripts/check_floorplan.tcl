source flow/settings.tcl
source flow/util.tcl
set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/flow/5_place.odb"}]

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failed 0

proc report {name ok detail} {
  global failed
  puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { set failed 1 }
}

# A check that stops with an error fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} { report $name 0 "did not run: $message" }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Loads of a net, looking through buffers and the hold repair's delay cells (input A, output
# X): {port NAME} and {pin ITERM} entries.
proc fanout_through_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# UTILIZATION
# The outline is sized for 53% once routed. The frozen RTL grew by 18% from placement to
# the final database on r26 (43.3% placed, 51.1% routed on the former outline), so the
# placed range is the routed one divided by 1.18.
set utilization_range_routed {51.5 54.5}
set utilization_range_placed {43.6 46.2}

check utilization {
  # A database with a clock tree is held to the routed range, one without to the placed one.
  set built 0
  foreach inst [$block getInsts] {
    if {[string match "clkbuf_*" [$inst getName]]} { set built 1; break }
  }
  set stage [expr {$built ? "routed" : "placed"}]
  lassign [set utilization_range_$stage] low high
  set value [utilization]
  report utilization [expr {$value >= $low && $value <= $high}] \
    [format "%.1f%% of core less macros and keep-out (%s), allowed %.1f%% to %.1f%%" $value $stage $low $high]
}

# KEEP-OUT
check keepout_cells {
  lassign [keepout_box] x0 y0 x1 y1
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} { lappend inside [$inst getName] }
  }
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} { incr rows }
  }
  report keepout_cells [expr {![llength $inside] && !$rows}] \
    "[llength $inside] instances and $rows rows in the keep-out [lrange $inside 0 4]"
}

check keepout_routing {
  lassign [keepout_box] x0 y0 x1 y1
  set missing {}
  foreach layer $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne $layer} continue
      if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        set covered 1
      }
    }
    if {!$covered} { lappend missing $layer }
  }
  report keepout_routing [expr {![llength $missing]}] \
    "routing blockage over the keep-out on $keepout_layers, missing on: $missing"
}

# PINS
check pin_sides {
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set keepout_x0 [lindex [keepout_box] 0]
  set keepout_y0 [lindex [keepout_box] 1]
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side ""
    if {[$box xMin] == $die_x0} { set side west }
    if {[$box xMax] == $die_x1} { set side east }
    if {[$box yMax] == $die_y1} { set side north }
    if {[$box yMin] == $die_y0} { set side south }
    set expected ""
    foreach {patterns edge} [list $host_pins west $fmt_pins east $north_pins north] {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set expected $edge }
      }
    }
    set ok [expr {$expected ne "" && $side eq $expected}]
    if {$side eq "north" && [$box xMax] > $keepout_x0} { set ok 0 }
    if {$side eq "east" && [$box yMax] > $keepout_y0} { set ok 0 }
    if {!$ok} { lappend wrong "$name:$side" }
    incr count
  }
  report pin_sides [expr {![llength $wrong]}] \
    "$count pins, host_ west, fmt_ east below the keep-out, clocks resets scan north of the core\
     west of the keep-out; wrong: [lrange $wrong 0 5]"
}

# MACROS
# The strip just beyond the pin-edge halo must hold rows, that is, face a channel.
check macro_pin_edges {
  set wrong {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    set reach [dbu [expr {$halo_pin_edge + 20}]]
    set near [dbu $halo_pin_edge]
    switch $edge {
      N { set strip [list [$box xMin] [expr {[$box yMax] + $near}] [$box xMax] [expr {[$box yMax] + $reach}]] }
      S { set strip [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [expr {[$box yMin] - $near}]] }
      E { set strip [list [expr {[$box xMax] + $near}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
      W { set strip [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMin] - $near}] [$box yMax]] }
    }
    lassign [region_density $strip] cells rows
    lassign $strip x0 y0 x1 y1
    set strip_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
    if {$rows < 0.5 * $strip_area} { lappend wrong "[$inst getName]:[$inst getOrient]:$edge" }
  }
  report macro_pin_edges [expr {$count == 9 && ![llength $wrong]}] \
    "$count macros, pin edge facing rows beyond the halo; wrong: $wrong"
}

# SCAN
check scan_chains {
  set stages [synchronizer_stages]
  set scan_masters [dict values $scan_cells]
  set expected {}
  foreach {clock count} $scan_chains { lappend expected {*}[lrepeat $count $clock] }
  set problems {}
  set stitched 0
  set lengths {}
  for {set chain 0} {$chain < [llength $expected]} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend problems "scan_in\[$chain\] missing"; continue }
    set loads [fanout_through_buffers [$port getNet]]
    set clocks {}
    set length 0
    set last ""
    set end ""
    while {1} {
      set next ""
      foreach load $loads {
        lassign $load kind object
        if {$kind eq "port"} {
          set end $object
        } elseif {[[$object getMTerm] getName] eq "SCD"} {
          set next [$object getInst]
        }
      }
      if {$next eq ""} break
      if {$length > 100000} { lappend problems "chain $chain loops"; break }
      if {[[$next getMaster] getName] ni $scan_masters} { lappend problems "chain $chain meets [$next getName]" }
      dict set clocks [clock_root [$next findITerm CLK]] 1
      incr length
      set last $next
      set loads [fanout_through_buffers [[$next findITerm Q] getNet]]
    }
    incr stitched $length
    lappend lengths $length
    if {$end ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends at '$end'" }
    if {[dict keys $clocks] ne [list [lindex $expected $chain]]} {
      lappend problems "chain $chain clocks [dict keys $clocks]"
    }
    if {$last ne "" && [dict exists $stages $last] && [lindex [dict get $stages $last] 0] eq "first"} {
      lappend problems "chain $chain ends on synchronizer [$last getName]"
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr scan_flops }
  }
  if {$stitched != $scan_flops} { lappend problems "$stitched of $scan_flops scan flip-flops in chains" }
  dict for {inst stage} $stages {
    if {[[$inst getMaster] getName] in $scan_masters} { lappend problems "synchronizer [$inst getName] is a scan flip-flop" }
  }
  report scan_chains [expr {![llength $problems]}] \
    "[llength $lengths] chains ([join $lengths { }] flip-flops), expected $scan_chains; [lrange $problems 0 5]"
}

# ROUTING LAYERS
check routing_layers {
  set top [$tech findRoutingLayer [$block getMaxRoutingLayer]]
  set top_name [expr {$top eq "NULL" ? "none" : [$top getName]}]
  set allowed [lindex $signal_layers end]
  set top_level [[$tech findLayer $allowed] getRoutingLevel]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
      }
    }
  }
  set topmetal2 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getName] eq "TopMetal2"} { incr topmetal2 }
      }
    }
  }
  report routing_layers [expr {$top_name eq $allowed && ![llength $high] && !$topmetal2}] \
    "signal top layer $top_name (allowed $allowed), [llength $high] pins above it, $topmetal2 TopMetal2 shapes"
}

# CHANNEL DENSITY
check channel_density {
  set parts {}
  dict for {region box} [channel_regions] {
    lassign [region_density $box] cells rows
    lappend parts [format "%s %.1f%%" $region [expr {100 * $cells / $rows}]]
  }
  puts [format "%-4s %-16s %s" INFO channel_density "[join $parts {, }] (target about $channel_density_target%)"]
}

puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
