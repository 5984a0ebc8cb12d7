# KEEP_SCRIPT names a changed copy of the procedures for the negative run.
if {[info exists ::env(KEEP_SCRIPT)]} {
  source $::env(KEEP_SCRIPT)
} else {
  source [file join [file dirname [info script]] ../../flow/kit_eco_keep.tcl]
}

set failures 0
proc expect {name value expected} {
  global failures
  if {$value ne $expected} {
    puts "FAIL $name: $value, expected $expected"
    incr failures
  } else {
    puts "PASS $name"
  }
}

# VIA1 ENCLOSURE ON PIN SHAPES
# An enclosure of 210 by 290 nm, as Via1_YY leaves on Metal1.
set via {1000 1000 1210 1290}
expect "inside one box" [box_covered $via {{900 900 1300 1400}}] 1
expect "across two abutting boxes" [box_covered $via {{900 900 1100 1400} {1100 900 1300 1400}}] 1
expect "across an L of two boxes" [box_covered $via {{900 900 1300 1150} {900 1150 1250 1400}}] 1
expect "one corner bare" [box_covered $via {{900 900 1300 1150} {900 1150 1150 1400}}] 0
expect "edge off by 5 nm" [box_covered $via {{1005 900 1300 1400}}] 0
expect "no box" [box_covered $via {}] 0

# LANDINGS OF A NET ON A PIN
set net {{1000 1000 1210 1290} {5000 5000 5210 5290}}
set old_pin {{950 600 1260 3000}}
expect "one landing on the old pin" [llength [pin_landings $net $old_pin]] 1
expect "kept on the same shape" [landings_kept [pin_landings $net $old_pin] $old_pin] 1
expect "kept on a pin that still holds it" [landings_kept [pin_landings $net $old_pin] {{1000 590 1260 1740}}] 1
expect "lost when the pin shrinks below it" [landings_kept [pin_landings $net $old_pin] {{1000 590 1260 1200}}] 0
expect "lost without a landing" [landings_kept {} $old_pin] 0

# PLACED PIN SHAPES
# A stand-in master 1000 wide and 3780 high whose pin A has one Metal1 box at (100 200)-(300 500).
proc metal1 {method} { return Metal1 }
proc pin_box {method} {
  switch $method {
    getTechLayer { return metal1 }
    xMin { return 100 }
    yMin { return 200 }
    xMax { return 300 }
    yMax { return 500 }
  }
}
proc pin_a_mpin {method} { return pin_box }
proc stand_in {method args} {
  switch $method {
    findMTerm { return [expr {[lindex $args 0] eq "A" ? "pin_a" : "NULL"}] }
    getWidth { return 1000 }
    getHeight { return 3780 }
  }
}
proc pin_a {method} { return [list pin_a_mpin] }
expect "R0 box" [placed_pin_boxes stand_in A {5000 0} R0] {{5100 200 5300 500}}
expect "MX box" [placed_pin_boxes stand_in A {5000 3780} MX] {{5100 3280 5300 3580}}
expect "MY box" [placed_pin_boxes stand_in A {6000 0} MY] {{5700 200 5900 500}}
expect "R180 box" [placed_pin_boxes stand_in A {6000 3780} R180] {{5700 3280 5900 3580}}
expect "unknown pin" [llength [placed_pin_boxes stand_in Z {0 0} R0]] 0

if {$failures} { puts "kit_eco_keep_test: $failures FAILED"; exit 1 }
puts "kit_eco_keep_test: PASS"
