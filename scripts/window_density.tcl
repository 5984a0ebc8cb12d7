# Cell area per square window as a share of the row area in it, and with WINDOW set, the
# cells of one window by kind. A report, not a check: it passes nothing and fails nothing.
#   DB=build/flow/6_cts.odb [SIZE=125] [WINDOW="125 500"] openroad -exit scripts/window_density.tcl
if {![info exists ::env(DB)]} { error "window_density: DB is not set" }
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set size [expr {[info exists ::env(SIZE)] ? $::env(SIZE) : 125}]
set w [expr {int($size * $dbu)}]
array set cell {}
array set row {}
foreach r [$block getRows] {
  set box [$r getBBox]
  set site [[$r getSite] getWidth]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
    set k "[expr {$x / $w}],[expr {[$box yMin] / $w}]"
    set row($k) [expr {([info exists row($k)] ? $row($k) : 0) + double($site) * [$box dy] / $dbu / $dbu}]
  }
}
proc kind {inst} {
  set name [$inst getName]; set master [[$inst getMaster] getName]
  if {[string match clkbuf_* $name] || [string match delaybuf_* $name]} { return clock_buffers }
  if {[string match hold* $name]} { return hold_buffers }
  if {[string match *gcp* $master]} { return clock_gates }
  if {[string match *sdf* $master] || [string match *dfr* $master]} { return flops }
  if {[string match *buf* $master]} { return buffers }
  if {[string match *tap* $master] || [string match *fill* $master] || [string match *decap* $master]} { return fill }
  return logic
}
array set kind_area {}
array set kind_count {}
if {[info exists ::env(WINDOW)]} {
  lassign $::env(WINDOW) wx wy
  set wk "[expr {int($wx * $dbu) / $w}],[expr {int($wy * $dbu) / $w}]"
}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m getType] ne "CORE"} continue
  set k0 [kind $inst]
  if {$k0 eq "fill"} continue
  lassign [$inst getLocation] x y
  set k "[expr {$x / $w}],[expr {$y / $w}]"
  set area [expr {double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
  set cell($k) [expr {([info exists cell($k)] ? $cell($k) : 0) + $area}]
  if {[info exists wk] && $k eq $wk} {
    set kind_area($k0) [expr {([info exists kind_area($k0)] ? $kind_area($k0) : 0) + $area}]
    incr kind_count($k0)
  }
}
set list {}
foreach k [array names cell] {
  if {![info exists row($k)] || $row($k) < 0.3 * $size * $size} continue
  lappend list [list $k [expr {100.0 * $cell($k) / $row($k)}]]
}
if {![llength $list]} { error "window_density: no window with rows in $::env(DB)" }
set list [lsort -real -decreasing -index 1 $list]
set hot 0
foreach e $list { if {[lindex $e 1] > 80} { incr hot } }
puts "windows of $size um over 80%: $hot of [llength $list]"
foreach e [lrange $list 0 9] {
  lassign $e k d
  lassign [split $k ,] i j
  puts [format "window x %4d-%4d y %4d-%4d um: %5.1f%%" [expr {$i*$size}] [expr {($i+1)*$size}] \
    [expr {$j*$size}] [expr {($j+1)*$size}] $d]
}
if {[info exists wk]} {
  foreach k0 [lsort [array names kind_area]] {
    puts [format "window %s: %-14s %6d cells %9.0f um2" $::env(WINDOW) $k0 $kind_count($k0) $kind_area($k0)]
  }
}
