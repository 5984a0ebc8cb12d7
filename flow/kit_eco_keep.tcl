# PIN SHAPES AND ACCESS VIAS
# The routed block reaches every standard-cell pin by a Via1 from Metal2, and no signal wire
# runs on Metal1. A net therefore keeps its wires through a swap or a move when each of its
# Via1 landings on a changed pin still lies wholly on Metal1 of the same pin after it.

# Metal1 boxes of a master's pin, placed at an origin and orientation.
proc placed_pin_boxes {master pin_name origin orient} {
  lassign $origin ox oy
  set boxes {}
  set mterm [$master findMTerm $pin_name]
  if {$mterm eq "NULL"} { return {} }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch $orient {
        R0   { lappend boxes [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
        MX   { lappend boxes [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]] }
        MY   { lappend boxes [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]] }
        R180 { lappend boxes [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]] }
        default { error "kit ECO: orientation $orient of a standard cell" }
      }
    }
  }
  return $boxes
}

proc inst_pin_boxes {inst pin_name} {
  return [placed_pin_boxes [$inst getMaster] $pin_name [$inst getOrigin] [$inst getOrient]]
}

# Metal1 boxes of a routed net: the lower enclosures of its Via1 cuts and any Metal1 segment.
proc net_metal1_boxes {wire} {
  global keep_path_itr keep_path keep_path_shape
  if {![info exists keep_path_itr]} {
    set keep_path_itr [odb::new_dbWirePathItr]
    set keep_path [odb::new_dbWirePath]
    set keep_path_shape [odb::new_dbWirePathShape]
  }
  set boxes {}
  $keep_path_itr begin $wire
  while {[$keep_path_itr getNextPath $keep_path]} {
    while {[$keep_path_itr getNextShape $keep_path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $keep_path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] vx vy
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} continue
          lappend boxes [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        }
      } elseif {[[$shape getTechLayer] getName] eq "Metal1"} {
        set box [$shape getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# A box lies within a union of boxes when every cell of the grid that their edges cut it into
# has its centre in one of them.
proc box_covered {box boxes} {
  lassign $box x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} { return 1 }
    foreach x [list $ox0 $ox1] { if {$x > $x0 && $x < $x1} { lappend xs $x } }
    foreach y [list $oy0 $oy1] { if {$y > $y0 && $y < $y1} { lappend ys $y } }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set inside 0
      foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$cx > $ox0 && $cx < $ox1 && $cy > $oy0 && $cy < $oy1} { set inside 1; break }
      }
      if {!$inside} { return 0 }
    }
  }
  return 1
}

# The landings of a net on one pin, given the pin's Metal1 boxes.
proc pin_landings {net_boxes pin_boxes} {
  set landings {}
  foreach box $net_boxes {
    foreach pin $pin_boxes {
      if {[boxes_touch $box $pin]} { lappend landings $box; break }
    }
  }
  return $landings
}

# True when every old landing lies on the new pin, and there is at least one.
proc landings_kept {landings pin_boxes} {
  if {![llength $landings]} { return 0 }
  foreach box $landings {
    if {![box_covered $box $pin_boxes]} { return 0 }
  }
  return 1
}
