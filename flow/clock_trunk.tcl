# UPPER CLOCK TREE OF CLK_CORE
# The tree builder makes a binary tree of sg13g2_buf_8 every 200 um from one root, so a
# register sits 11 to 13 buffers below the root, and it drives the root over the whole way
# from the north pin: on r17's placement the register arrivals came out at 3.68 to 4.20 ns,
# with 0.58 ns in the unbuffered wire from the pin and ten latency-balancing buffers.
# We build the upper tree ourselves instead: a trunk of sg13g2_buf_16 from the pin to the
# die's centre, and an H-tree of sg13g2_buf_16 to one tap in each cell of a grid over the
# core. Each sink is moved to the tap of its cell, and the tree builder then works below the
# taps only.
set trunk_buffer sg13g2_buf_16
set trunk_segment 400.0              ;# um between trunk buffers
set tap_columns 4
set tap_rows 4

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

proc place_clock_buffer {name x y input} {
  global trunk_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $trunk_buffer]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# A node of the H-tree over the cells from (c0, r0) to (c1, r1), inclusive. It splits the
# longer side in two, places a buffer at the centre of its cells, and returns the nets of
# the taps below it as a dict of cell to net.
proc build_htree {input c0 r0 c1 r1 name} {
  global tap_x tap_y
  set x [expr {([lindex $tap_x $c0] + [lindex $tap_x $c1]) / 2.0}]
  set y [expr {([lindex $tap_y $r0] + [lindex $tap_y $r1]) / 2.0}]
  set net [place_clock_buffer $name $x $y $input]
  if {$c0 == $c1 && $r0 == $r1} { return [dict create "$c0 $r0" $net] }
  if {$c1 - $c0 >= $r1 - $r0} {
    set split [expr {($c0 + $c1) / 2}]
    set taps [build_htree $net $c0 $r0 $split $r1 ${name}_0]
    return [dict merge $taps [build_htree $net [expr {$split + 1}] $r0 $c1 $r1 ${name}_1]]
  }
  set split [expr {($r0 + $r1) / 2}]
  set taps [build_htree $net $c0 $r0 $c1 $split ${name}_0]
  return [dict merge $taps [build_htree $net $c0 [expr {$split + 1}] $c1 $r1 ${name}_1]]
}

proc build_clock_trunk {port} {
  global tap_columns tap_rows tap_x tap_y trunk_segment
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set sinks [clock_sinks $net]
  set core [$block getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set width [expr {[microns [$core xMax]] - $x0}]
  set height [expr {[microns [$core yMax]] - $y0}]
  set tap_x {}
  for {set c 0} {$c < $tap_columns} {incr c} { lappend tap_x [expr {$x0 + ($c + 0.5) * $width / $tap_columns}] }
  set tap_y {}
  for {set r 0} {$r < $tap_rows} {incr r} { lappend tap_y [expr {$y0 + ($r + 0.5) * $height / $tap_rows}] }

  # Trunk from the pin to the centre, one buffer every trunk_segment.
  set pin [[[$block findBTerm $port] getBPins] getBBox]
  set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set pin_y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set centre_x [expr {$x0 + $width / 2.0}]
  set centre_y [expr {$y0 + $height / 2.0}]
  set length [expr {abs($pin_x - $centre_x) + abs($pin_y - $centre_y)}]
  set segments [expr {max(1, int(ceil($length / $trunk_segment)))}]
  foreach sink $sinks { $sink disconnect }
  set feed $net
  for {set i 0} {$i < $segments} {incr i} {
    set f [expr {double($i) / $segments}]
    set feed [place_clock_buffer ${port}_trunk_$i [expr {$pin_x + $f * ($centre_x - $pin_x)}] \
      [expr {$pin_y + $f * ($centre_y - $pin_y) - ($i == 0 ? 20.0 : 0.0)}] $feed]
  }

  # H-tree and taps; each sink joins the tap of its grid cell.
  set taps [build_htree $feed 0 0 [expr {$tap_columns - 1}] [expr {$tap_rows - 1}] ${port}_htree]
  set counts [dict create]
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sx sy
    set c [expr {min($tap_columns - 1, max(0, int(([microns $sx] - $x0) / $width * $tap_columns)))}]
    set r [expr {min($tap_rows - 1, max(0, int(([microns $sy] - $y0) / $height * $tap_rows)))}]
    $sink connect [dict get $taps "$c $r"]
    dict incr counts "$c $r"
  }

  # A tap without sinks is removed with the buffer that drives it.
  set tap_nets {}
  dict for {cell tap} $taps {
    if {[dict exists $counts $cell]} {
      lappend tap_nets [$tap getName]
      continue
    }
    set driver [[$tap getFirstOutput] getInst]
    odb::dbNet_destroy $tap
    odb::dbInst_destroy $driver
  }
  puts "CTS: $port trunk of $segments buffers, [llength $tap_nets] taps,\
    sinks per tap [lsort -integer [dict values $counts]]"
  return $tap_nets
}

# Nets below the clock gates, which the tree builder builds only when they are listed.
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "sg13g2_*lgcp*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend nets [$net getName] }
  }
  return $nets
}
