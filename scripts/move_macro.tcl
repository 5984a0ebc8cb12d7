read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# The first macro moves one Metal2 pitch east, and one supply wire is removed.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 480}] $y
  $inst setPlacementStatus $status
  puts "moved macro [$inst getName] by 0.48 um"
  break
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER"} continue
  set swire [lindex [$net getSWires] 0]
  foreach box [$swire getWires] {
    if {[$box isVia]} continue
    odb::dbSBox_destroy $box
    puts "removed a supply wire of [$net getName]"
    break
  }
  break
}

write_db $::env(BAD_DB)
