proc read_libraries {{corners {slow fast}}} {
  global lib_files
  set ::loaded_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $lib_files($corner) { read_liberty -corner $corner $lib }
  }
}

# The flow times the functional mode unless MODE says otherwise.
proc read_constraints {} {
  global sdc_files platform_dir
  if {![info exists ::MODE]} {
    set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
  }
  foreach sdc $sdc_files { read_sdc $sdc }
  set_wire_parasitics
}

# The platform's wire RC at each loaded corner, with every wire capacitance scaled by that
# corner's wire_cap_scale (see settings.tcl). Via resistances are taken as they are.
proc set_wire_parasitics {} {
  global platform_dir wire_cap_scale
  set file [open $platform_dir/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  set scaled 0
  foreach line $lines {
    set pattern {^\s*(set_layer_rc -layer \S+|set_wire_rc -signal|set_wire_rc -clock) -resistance (\S+) -capacitance (\S+)\s*$}
    if {[regexp $pattern $line -> command resistance capacitance]} {
      foreach corner $::loaded_corners {
        set scale [dict get $wire_cap_scale $corner]
        {*}$command -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
      }
      incr scaled
    } elseif {[regexp {^\s*set_layer_rc -via \S+ -resistance \S+\s*$} $line]} {
      {*}$line
    } elseif {![regexp {^\s*(#.*)?$} $line]} {
      error "setRC.tcl: line not understood: $line"
    }
  }
  if {$scaled != 7} { error "setRC.tcl: $scaled wire RC lines, expected 7" }
}

proc load_stage {odb {corners {slow fast}}} {
  global thread_count
  set_thread_count $thread_count
  read_libraries $corners
  read_db $odb
  read_constraints
}

# A stage after the clock tree: port budgets count from the mean arrival at the registers.
proc load_built_stage {odb {corners {slow fast}}} {
  set ::clock_tree_built 1
  load_stage $odb $corners
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The one instance of a master whose name matches the pattern.
proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# Die and keep-out corners in DBU.
proc die_box {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc keepout_box {} {
  global keepout_width_fraction keepout_height_fraction
  lassign [die_box] x0 y0 x1 y1
  set width [expr {($x1 - $x0) * $keepout_width_fraction}]
  set height [expr {($y1 - $y0) * $keepout_height_fraction}]
  return [list [expr {round($x1 - $width)}] [expr {round($y1 - $height)}] $x1 $y1]
}

# Edge of the macro that holds its signal pins: N, S, E or W, from the placed shapes.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sums {N 0 S 0 E 0 W 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list N [expr {[$box yMax] - $cy}] S [expr {$cy - [$box yMin]}] \
                   E [expr {[$box xMax] - $cx}] W [expr {$cx - [$box xMin]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    dict incr sums $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0]
}

# The port that clocks a register pin, traced back through buffers, inverters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} { set iterm $input; break }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"
                && [$master findMTerm Q] ne "NULL"}]
}

# The cell that drives a net, looking through buffers; an input port gives its name.
proc source_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} { return [list inst $inst] }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Synchronizer stages: a first stage samples an asynchronous input or a register of the
# other clock, and a second stage samples a first stage. Returns {inst {first|second clock}}.
proc synchronizer_stages {} {
  global async_inputs
  set domain [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst]} { dict set domain $inst [clock_root [$inst findITerm CLK]] }
  }
  set stages [dict create]
  dict for {inst clock} $domain {
    set source [source_of [[$inst findITerm D] getNet]]
    lassign $source kind object
    if {$kind eq "port" && $object in $async_inputs} {
      dict set stages $inst [list first $clock]
    } elseif {$kind eq "inst" && [dict exists $domain $object] && [dict get $domain $object] ne $clock} {
      dict set stages $inst [list first $clock]
    }
  }
  dict for {inst clock} $domain {
    if {[dict exists $stages $inst]} continue
    lassign [source_of [[$inst findITerm D] getNet]] kind object
    if {$kind eq "inst" && [dict exists $stages $object]} {
      dict set stages $inst [list second $clock]
    }
  }
  return $stages
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The net past a chain of single-load buffers, as a port buffer leaves it.
proc through_buffers {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm X] getNet]
  }
}

proc remove_unloaded_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}

proc macro_of {role} {
  global macros
  foreach {name pattern master} $macros {
    if {$name eq $role} { return [find_macro $pattern $master] }
  }
  error "no macro role $role"
}

# Channel A lies west of the spine's east end and north of the spine line, channel B west of
# it and south of the line, and the centre east of it. The three reach the core's edges, so
# that the open floor between row macros counts too.
proc channel_regions {} {
  global spine_upper spine_lower halo_other_edge
  set core [[ord::get_db_block] getCoreArea]
  set upper [[macro_of [lindex $spine_upper 0]] getBBox]
  set lower [[macro_of [lindex $spine_lower 0]] getBBox]
  set spine_line [expr {([$upper yMin] + [$lower yMax]) / 2}]
  set east [$core xMin]
  foreach role [concat $spine_upper $spine_lower] {
    set east [expr {max($east, [[[macro_of $role] getBBox] xMax] + [dbu $halo_other_edge])}]
  }
  return [list \
    channel_A [list [$core xMin] $spine_line $east [$core yMax]] \
    channel_B [list [$core xMin] [$core yMin] $east $spine_line] \
    centre [list $east [$core yMin] [$core xMax] [$core yMax]]]
}

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

# Standard-cell area (by cell centre) and row area inside a box, in square microns.
proc region_density {box} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  set rows 0.0
  foreach row [$block getRows] {
    set r [$row getBBox]
    set rows [expr {$rows + double([overlap $x0 $x1 [$r xMin] [$r xMax]]) * [overlap $y0 $y1 [$r yMin] [$r yMax]]}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set b [$inst getBBox]
    set cx [expr {([$b xMin] + [$b xMax]) / 2}]
    set cy [expr {([$b yMin] + [$b yMax]) / 2}]
    if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
  return [list [expr {$cells / $scale}] [expr {$rows / $scale}]]
}

# Standard-cell area over core area less macros and keep-out, in percent.
proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set b [$inst getBBox]
    if {[$master isBlock]} {
      set free [expr {$free - double([overlap [$core xMin] [$core xMax] [$b xMin] [$b xMax]]) \
                               * [overlap [$core yMin] [$core yMax] [$b yMin] [$b yMax]]}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  lassign [keepout_box] x0 y0 x1 y1
  set free [expr {$free - double([overlap [$core xMin] [$core xMax] $x0 $x1]) * [overlap [$core yMin] [$core yMax] $y0 $y1]}]
  return [expr {100.0 * $cells / $free}]
}

# Registers whose D input a macro output drives directly, each placed in the rows just beyond
# its macro's pin-edge halo, packed west to east in the order of their pins. Returns them.
proc place_capture_flops {} {
  global halo_pin_edge
  set block [ord::get_db_block]
  set row_height [dbu 3.78]
  set site [dbu 0.48]
  set placed {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set edge [pin_edge $macro]
    if {$edge ni {N S}} { error "[$macro getName]: pins on edge $edge, expected N or S" }
    set box [$macro getBBox]
    set flops {}
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [$iterm getBBox]
      set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} continue
        set flop [$load getInst]
        if {![is_register $flop] || $flop in $placed} continue
        lappend flops [list $px $flop]
        lappend placed $flop
      }
    }
    if {![llength $flops]} continue
    # Rows beyond the halo, nearest first.
    set core [$block getCoreArea]
    set core_y0 [$core yMin]
    if {$edge eq "S"} {
      set limit [expr {[$box yMin] - [dbu $halo_pin_edge]}]
      set y [expr {$core_y0 + (($limit - $core_y0) / $row_height - 1) * $row_height}]
      set step [expr {-$row_height}]
    } else {
      set limit [expr {[$box yMax] + [dbu $halo_pin_edge]}]
      set y [expr {$core_y0 + (($limit - $core_y0 + $row_height - 1) / $row_height) * $row_height}]
      set step $row_height
    }
    # As many rows as the flops fill to 60% along the macro's width, every row taking every
    # n-th pin so that each row spans the whole edge; a row that runs past the macro's east
    # end is shifted back west.
    set x_min [$box xMin]
    set x_max [$box xMax]
    set total 0
    foreach entry $flops { incr total [[[lindex $entry 1] getMaster] getWidth] }
    set rows [expr {int(ceil($total / (0.6 * ($x_max - $x_min))))}]
    set sorted [lsort -integer -index 0 $flops]
    for {set r 0} {$r < $rows} {incr r} {
      set next $x_min
      set row_flops {}
      for {set i $r} {$i < [llength $sorted]} {incr i $rows} {
        lassign [lindex $sorted $i] px flop
        set width [[$flop getMaster] getWidth]
        set x [expr {max($next, ($px - $width / 2) / $site * $site)}]
        lappend row_flops [list $flop $x]
        set next [expr {$x + $width}]
      }
      set shift [expr {max(0, ($next - $x_max + $site - 1) / $site * $site)}]
      foreach entry $row_flops {
        lassign $entry flop x
        $flop setLocation [expr {$x - $shift}] [expr {$y + $r * $step}]
      }
    }
    puts "capture flops: [llength $flops] beside [$macro getName] (pins $edge)"
  }
  return $placed
}
