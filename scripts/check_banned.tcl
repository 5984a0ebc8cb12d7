set status 0
if {[catch {
  foreach name {BANNED_LIST CHECK_ODB CHECK_NETLIST} {
    if {![info exists ::env($name)]} { error "$name is not set" }
    if {![file isfile $::env($name)]} { error "$name: no file $::env($name)" }
  }

  # BAN LIST
  set file [open $::env(BANNED_LIST)]
  set banned {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $line]} { error "$::env(BANNED_LIST): not a cell name: $line" }
    lappend banned $line
  }
  close $file
  if {![llength $banned]} { error "$::env(BANNED_LIST) lists no cell" }

  # DATABASE
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  foreach name $banned {
    if {[[ord::get_db] findMaster $name] eq "NULL"} { error "$name is no master of the database's libraries" }
    set in_odb($name) 0
  }
  set odb_total 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists in_odb($master)]} { incr in_odb($master) }
    incr odb_total
  }

  # NETLIST
  # Every statement of a gate-level netlist that starts with a cell name and an instance
  # name is an instance. Escaped names end at white space.
  set file [open $::env(CHECK_NETLIST)]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  foreach name $banned { set in_netlist($name) 0 }
  set netlist_total 0
  set modules 0
  foreach statement [split $text ";"] {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> cell]} {
      continue
    }
    if {$cell eq "module"} { incr modules; continue }
    if {[info exists in_netlist($cell)]} { incr in_netlist($cell) }
    incr netlist_total
  }
  if {$modules != 1} { error "$::env(CHECK_NETLIST): $modules modules, expected the one flat top" }
  if {!$netlist_total} { error "$::env(CHECK_NETLIST): no instance found" }

  # REPORT
  puts "database $::env(CHECK_ODB): $odb_total instances"
  puts "netlist  $::env(CHECK_NETLIST): $netlist_total instances"
  set present 0
  foreach name $banned {
    set ok [expr {$in_odb($name) == 0 && $in_netlist($name) == 0}]
    puts [format "%-4s %-18s database %6d  netlist %6d" [expr {$ok ? "PASS" : "FAIL"}] $name \
      $in_odb($name) $in_netlist($name)]
    if {!$ok} { incr present }
  }
  if {$present} {
    puts "FAIL banned cells: $present of [llength $banned] masters are used"
    set status 1
  } else {
    puts "PASS banned cells: none of [llength $banned] masters is used"
  }
} message]} {
  puts "ERROR check_banned did not run: $message"
  set status 1
}
exit $status
