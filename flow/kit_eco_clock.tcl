# CLOCK NET SPLITTING
set clock_repeater_reach 100.0       ;# um from a port or gate to the farthest load of a quadrant
set clock_cluster_slew 0.75          ;# share of the limit that each clone aims at
set clock_fanout_limit 8             ;# the kit's fanout limit, which binds clock nets too

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point between two others, from halfway outwards, that no macro or its halo covers.
proc clock_site {x0 y0 x1 y1} {
  global clock_macro_boxes halo_pin_edge
  set margin [dbu $halo_pin_edge]
  foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1 0.9 0.0} {
    set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
    set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    set free 1
    foreach box $clock_macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 - $margin && $x < $bx1 + $margin && $y > $by0 - $margin && $y < $by1 + $margin} { set free 0; break }
    }
    if {$free} break
  }
  return [list $x $y]
}

# Loads as {iterm x y}, cut at the median of the longer side until there are as many
# clusters as asked for.
proc clock_clusters {loads count} {
  set clusters [list $loads]
  while {[llength $clusters] < $count} {
    set largest 0
    for {set i 1} {$i < [llength $clusters]} {incr i} {
      if {[llength [lindex $clusters $i]] > [llength [lindex $clusters $largest]]} { set largest $i }
    }
    set cluster [lindex $clusters $largest]
    if {[llength $cluster] < 2} break
    set xs [lmap load $cluster {lindex $load 1}]
    set ys [lmap load $cluster {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $cluster]
    set half [expr {[llength $sorted] / 2}]
    set clusters [lreplace $clusters $largest $largest [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
  }
  return $clusters
}

# The next index that names no instance or net yet.
proc clock_free_index {} {
  global block clock_added clock_index
  while {[$block findInst clkbuf_kit_$clock_index] ne "NULL" || [$block findNet clknet_kit_$clock_index] ne "NULL"} {
    incr clock_index
  }
  return $clock_index
}

proc cluster_centre {cluster} {
  set sx 0.0
  set sy 0.0
  foreach load $cluster {
    set sx [expr {$sx + [lindex $load 1]}]
    set sy [expr {$sy + [lindex $load 2]}]
  }
  return [list [expr {round($sx / [llength $cluster])}] [expr {round($sy / [llength $cluster])}]]
}

# Clock nets with a load over the limit whose driver input is within it.
proc clock_nets_over {limit} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
      if {![llength [$net getBTerms]]} continue
    } else {
      set input [[$driver getInst] findITerm A]
      if {$input ne "NULL" && [get_property [pin_of $input] slew_max] > $limit} continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
    }
    if {$worst > $limit} { lappend nets [list $net $driver $worst] }
  }
  return $nets
}

proc clock_split_rounds {limit rounds} {
  global block clock_macro_boxes clock_repeater_reach clock_cluster_slew clock_added clock_index
  set clock_macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set clock_added 0
  set clock_index 0
  estimate_parasitics -placement
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [clock_nets_over $limit]
    puts "kit ECO clock round $round: [llength $nets] clock nets over $limit ns at a load"
    if {![llength $nets]} break
    # Repeaters go in first: insert_buffer after clones made through odb, with no estimate
    # between them, stops with EST-0104.
    set clones 0
    set repeaters 0
    set splits {}
    foreach item $nets {
      lassign $item net driver worst
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [iterm_xy $iterm] x y
        lappend loads [list $iterm $x $y]
      }
      set cell [expr {$driver eq "" ? "" : [$driver getInst]}]
      if {$cell ne "" && [regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
        lappend splits [list $net $cell $loads [expr {int(ceil($worst / ($clock_cluster_slew * $limit)))}]]
      } else {
        incr repeaters [repeat_clock_net $net $driver $loads]
      }
    }
    foreach split $splits { incr clones [split_clock_net {*}$split] }
    puts "kit ECO clock round $round: $clones clones, $repeaters repeaters"
    if {!$clones && !$repeaters} break
    # The constraints are read again, or the timer leaves the clones out of the clock network
    # (their outputs read no slew) and the rounds diverge, 733 nets over in the first round and
    # 3,536 in the fourth on r17.
    kit_read_constraints
    estimate_parasitics -placement
  }
  puts "kit ECO clock: $clock_added cells added"
}

# Loads of a net: its input pins and its output ports.
proc net_fanout {net} {
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { incr fanout }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr fanout }
  }
  return $fanout
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [iterm_xy $iterm] x y
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

# The driver keeps the cluster nearest to it; each other cluster gets a clone of the driver.
# The clones load the driver's input net, which stays within the fanout limit: on r26's ECO
# a clone of clkbuf_5_16__f_clk_fmt_regs made its input net's ninth load, and sign-off's
# fanout check fails on that. A net without room for the clones has its own driver split
# first, when that is a buffer or inverter, so that the half with this driver has room;
# otherwise the clones are as many as the room allows. The loads are read again from the
# net, since an earlier split in the same round may have taken some of them.
proc split_clock_net {net cell loads count {depth 0}} {
  global block clock_added clock_index clock_fanout_limit
  set current {}
  foreach load $loads {
    set load_net [[lindex $load 0] getNet]
    if {$load_net ne "NULL" && [$load_net getId] == [$net getId]} { lappend current $load }
  }
  set loads $current
  set count [expr {min(max($count, 2), 8, [llength $loads])}]
  if {$count < 2} { return 0 }
  set added 0
  set input_net [[$cell findITerm A] getNet]
  set room [expr {$clock_fanout_limit - [net_fanout $input_net]}]
  if {$room < $count - 1 && $depth < 4} {
    set parent [driver_of $input_net]
    if {$parent ne "" && [regexp {^sg13g2_(buf|inv)_} [[[$parent getInst] getMaster] getName]]} {
      set parent_loads [net_loads $input_net]
      set parent_count [expr {int(ceil(([llength $parent_loads] + $count - 1) / double($clock_fanout_limit)))}]
      incr added [split_clock_net $input_net [$parent getInst] $parent_loads $parent_count [expr {$depth + 1}]]
      set input_net [[$cell findITerm A] getNet]
      set room [expr {$clock_fanout_limit - [net_fanout $input_net]}]
    }
  }
  if {$count - 1 > $room} {
    set wanted $count
    set count [expr {1 + max($room, 0)}]
    if {$count < 2} {
      puts "kit ECO clock: [$net getName] not split; its input net [$input_net getName] has no room within the fanout limit"
      return $added
    }
    puts "kit ECO clock: [$net getName] split in $count, not $wanted, as the room on [$input_net getName] allows"
  }
  set clusters [clock_clusters $loads $count]
  lassign [iterm_xy [$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]]] dx dy
  set nearest 0
  set best ""
  for {set i 0} {$i < [llength $clusters]} {incr i} {
    lassign [cluster_centre [lindex $clusters $i]] cx cy
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$best eq "" || $distance < $best} { set best $distance; set nearest $i }
  }
  set output [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]
  for {set i 0} {$i < [llength $clusters]} {incr i} {
    if {$i == $nearest} continue
    set cluster [lindex $clusters $i]
    set index [clock_free_index]
    make_instance clkbuf_kit_$index [lindex [get_lib_cells */[[$cell getMaster] getName]] 0]
    set clone [$block findInst clkbuf_kit_$index]
    set clone_net [odb::dbNet_create $block clknet_kit_$index]
    $clone_net setSigType CLOCK
    connect_pin [$input_net getName] clkbuf_kit_$index/A
    connect_pin clknet_kit_$index clkbuf_kit_$index/$output
    foreach load $cluster {
      set iterm [lindex $load 0]
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      disconnect_pin [$net getName] $pin
      connect_pin clknet_kit_$index $pin
    }
    lassign [$cell getLocation] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clock_added
    incr added
  }
  return $added
}

# A repeater halfway to each quadrant of loads farther than the reach and at least half as
# far as the farthest load.
proc repeat_clock_net {net driver loads} {
  global clock_repeater_reach clock_added clock_index
  if {$driver ne ""} {
    lassign [iterm_xy $driver] dx dy
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set groups [dict create]
  foreach load $loads {
    lassign $load iterm x y
    dict lappend groups [expr {$x >= $dx}][expr {$y >= $dy}] $load
  }
  set extent 0.0
  foreach load $loads {
    lassign $load iterm x y
    set extent [expr {max($extent, [microns [expr {abs($x - $dx) + abs($y - $dy)}]])}]
  }
  set added 0
  foreach group [dict values $groups] {
    set far 0.0
    foreach load $group {
      lassign $load iterm x y
      set far [expr {max($far, [microns [expr {abs($x - $dx) + abs($y - $dy)}]])}]
    }
    if {$far <= $clock_repeater_reach || $far < 0.5 * $extent} continue
    lassign [cluster_centre $group] cx cy
    lassign [clock_site $dx $dy $cx $cy] x y
    set index [clock_free_index]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $group {pin_of [lindex $load 0]}] \
      -location [list [microns $x] [microns $y]] \
      -buffer_name clkbuf_kit_$index -net_name clknet_kit_$index
    [[lindex $group 0 0] getNet] setSigType CLOCK
    incr clock_added
    incr added
  }
  return $added
}
