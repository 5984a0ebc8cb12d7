source flow/settings.tcl
source flow/util.tcl
set ::MODE func
set ::clock_tree_built 1
load_stage $::env(DB) slow
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock [all_clocks] {
  set late {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $max] || abs($max) > 1e3} continue
    lappend late $max
  }
  set late [lsort -real $late]
  set n [llength $late]
  puts [format "clock %s: %d pins, arrival min %.3f p1 %.3f median %.3f p99 %.3f max %.3f ns" [get_name $clock] $n \
    [lindex $late 0] [lindex $late [expr {$n/100}]] [lindex $late [expr {$n/2}]] [lindex $late [expr {$n*99/100}]] [lindex $late end]]
}
