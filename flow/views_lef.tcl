source flow/settings.tcl
source flow/util.tcl

set_thread_count $thread_count
read_db $::env(VIEW_DB)

# ABSTRACT
# Every layer that the block uses is obstructed whole, since the chip routes over the block
# on TopMetal2 only and the default abstract leaves gaps on Metal4 and Metal5 between the
# block's own wires.
set lef $::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# KEEP-OUT
# The abstract writes the keep-out's routing blockage as obstruction on Metal1 to Metal3,
# which would stop the chip from building and wiring the monitor there. The keep-out holds
# no block shape on those layers, so it is cut out of their obstructions.
lassign [keepout_box] x0 y0 x1 y1
set units [[ord::get_db_block] getDbUnitsPerMicron]
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set output {}
set layer ""
set in_obstruction 0
set cut 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
  if {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {}
  if {$in_obstruction && $layer in $keepout_layers
      && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent left bottom right top]} {
    lassign [lmap value [list $left $bottom $right $top] { expr {round($value * $units)} }] left bottom right top
    if {$right <= $x0 || $left >= $x1 || $top <= $y0 || $bottom >= $y1} {
      lappend output $line
      continue
    }
    incr cut
    set pieces [list \
      [list $left $bottom $right [expr {min($top, $y0)}]] \
      [list $left [expr {max($bottom, $y1)}] $right $top] \
      [list $left [expr {max($bottom, $y0)}] [expr {min($right, $x0)}] [expr {min($top, $y1)}]] \
      [list [expr {max($left, $x1)}] [expr {max($bottom, $y0)}] $right [expr {min($top, $y1)}]]]
    foreach piece $pieces {
      lassign $piece a b c d
      if {$c > $a && $d > $b} {
        lappend output [format "%sRECT  %s %s %s %s ;" $indent {*}[lmap value $piece { expr {double($value) / $units} }]]
      }
    }
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
  lappend output $line
}
set file [open $lef w]
puts -nonewline $file [join $output "\n"]
close $file
puts "keep-out cut out of $cut obstruction rectangles on $keepout_layers"
