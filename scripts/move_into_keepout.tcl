source flow/settings.tcl
source flow/util.tcl

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# The first placed logic cell goes to the middle of the keep-out.
lassign [keepout_box] x0 y0 x1 y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  puts "moved [$inst getName] ([[$inst getMaster] getName]) into the keep-out"
  break
}

write_db $::env(BAD_DB)
