set status 0
if {[catch {
  foreach name {LAYOUT_DB LAYOUT_DUMP} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  read_db $::env(LAYOUT_DB)
  set block [ord::get_db_block]
  set lines {}

  # MACROS
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend lines [list MACRO [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }

  # SUPPLY WIRING
  set supplies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supplies
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          lappend lines [list VIA [$net getName] $via {*}[$box getViaXY]]
        } else {
          lappend lines [list WIRE [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] [$box getWireShapeType]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend lines [list PIN [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set macros [llength [lsearch -all $lines {MACRO *}]]
  if {!$macros} { error "$::env(LAYOUT_DB) has no macro" }
  if {!$supplies} { error "$::env(LAYOUT_DB) has no supply net" }
  set file [open $::env(LAYOUT_DUMP) w]
  puts $file [join [lsort $lines] "\n"]
  close $file
  puts "layout $::env(LAYOUT_DB): $macros macros, $supplies supply nets, [llength $lines] lines"
} message]} {
  puts "ERROR frozen_layout did not run: $message"
  set status 1
}
exit $status
