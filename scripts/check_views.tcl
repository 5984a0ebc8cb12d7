#!/usr/bin/env tclsh
# Usage: scripts/check_views.tcl VIEWS_DIR
# Prints PASS or FAIL per view, then PASS or FAIL, and exits non-zero on any failure.
set folder [lindex $argv 0]
set failures 0

proc result {ok item message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item $message"
  if {!$ok} { incr ::failures }
}

proc slurp {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# EXPECTED VIEWS
set corners {
  slow_1p08V_125C {1.08 125}
  typ_1p20V_25C   {1.2 25}
  fast_1p32V_m40C {1.32 -40}
}
set modes {
  func  {clk_core 8.474 clk_fmt 11.111 scan_en 0 scan_mode 0}
  shift {clk_core 40 clk_fmt 40 scan_en 1 scan_mode 1}
}
set views {wsb.gds wsb.lef wsb.v wsb_pg.v}
foreach {corner -} $corners { lappend views wsb_$corner.lib wsb_$corner.spef }
foreach {mode -} $modes { lappend views wsb_$mode.sdc }

# PRESENCE
set present {}
foreach view $views {
  set path $folder/$view
  if {![file exists $path]} {
    result 0 $view "missing"
  } elseif {[file size $path] == 0} {
    result 0 $view "empty"
  } else {
    result 1 $view "[file size $path] bytes"
    lappend present $view
  }
}

# PORTS
# The design's ports, one name per bit, from the header of the timing netlist.
set ports {}
if {"wsb.v" in $present} {
  set netlist [slurp $folder/wsb.v]
  set header [string range $netlist 0 [string first "\n wire " $netlist]]
  foreach {- direction range name} [regexp -all -inline {\n\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $header] {
    if {$range eq ""} {
      lappend ports $name
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$name\[$bit\]" }
    }
  }
  result [expr {[llength $ports] > 0}] ports "[llength $ports] port bits in wsb.v"
}

# NETLISTS
if {"wsb_pg.v" in $present} {
  set netlist [slurp $folder/wsb_pg.v]
  set ok [expr {[regexp {module wsb\s*\(} $netlist] && [regexp {\.VDD\(VDD\)} $netlist] && [regexp {\.VSS\(VSS\)} $netlist]}]
  result $ok wsb_pg.v "module wsb with VDD and VSS on its cells"
}

# GDS
if {"wsb.gds" in $present} {
  set file [open $folder/wsb.gds rb]
  binary scan [read $file 4] H8 record
  close $file
  result [expr {$record eq "00060002"}] wsb.gds "header record $record"
}

# LEF
if {"wsb.lef" in $present} {
  set pins {}
  set obstructions {}
  set pin ""
  set in_obstruction 0
  foreach line [split [slurp $folder/wsb.lef] "\n"] {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      dict set pins $pin {}
    } elseif {[regexp {^  END (\S+)} $line]} {
      set pin ""
    } elseif {[regexp {^  OBS} $line]} {
      set in_obstruction 1
    } elseif {[regexp {^  END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$pin ne ""} {
      dict append pins $pin "$line\n"
    } elseif {$in_obstruction} {
      append obstructions "$line\n"
    }
  }
  set missing {}
  foreach port $ports {
    if {![dict exists $pins $port]} { lappend missing $port }
  }
  result [expr {[llength $ports] && ![llength $missing]}] wsb.lef/pins \
    "[dict size $pins] pins, [llength $missing] ports missing [lrange $missing 0 4]"
  foreach {supply use} {VDD POWER VSS GROUND} {
    set ok [expr {[dict exists $pins $supply] && [regexp "USE $use" [dict get $pins $supply]]
                  && [regexp {LAYER TopMetal1 } [dict get $pins $supply]]}]
    result $ok wsb.lef/$supply "USE $use with TopMetal1 shapes"
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    result [regexp "LAYER $layer " $obstructions] wsb.lef/OBS/$layer "obstruction shapes"
  }
}

# LIBERTY
foreach {corner conditions} $corners {
  set view wsb_$corner.lib
  if {$view ni $present} continue
  lassign $conditions voltage temperature
  set text [slurp $folder/$view]
  set ok [regexp [format {operating_conditions \(%s\) \{([^\}]*)\}} $corner] $text -> body]
  set ok [expr {$ok && [regexp {voltage\s*:\s*([-0-9.]+)} $body -> found_voltage] && $found_voltage == $voltage}]
  set ok [expr {$ok && [regexp {temperature\s*:\s*([-0-9.]+)} $body -> found_temperature] && $found_temperature == $temperature}]
  set ok [expr {$ok && [regexp "default_operating_conditions : $corner;" $text]}]
  result $ok $view/conditions "$corner at $voltage V and $temperature C"
  set pins {}
  foreach {- name} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} $text] { lappend pins $name }
  set missing {}
  foreach port $ports {
    if {$port ni $pins} { lappend missing $port }
  }
  set extra {}
  foreach pin $pins {
    if {$pin ni $ports} { lappend extra $pin }
  }
  result [expr {[llength $ports] && ![llength $missing] && ![llength $extra]}] $view/pins \
    "[llength $pins] pins, missing [llength $missing] [lrange $missing 0 4], extra [llength $extra] [lrange $extra 0 4]"
  set ok [expr {[regexp {pg_pin\("VDD"\)} $text] && [regexp {pg_pin\("VSS"\)} $text]}]
  result $ok $view/supplies "pg_pins VDD and VSS"
  set commands "read_liberty $folder/$view\nputs \"cells \[llength \[get_lib_cells -quiet wsb_$corner/wsb\]\]\"\n"
  set status [catch {exec sta -no_init -no_splash -exit << $commands 2>@1} output]
  set ok [expr {!$status && [string trim $output] eq "cells 1"}]
  result $ok $view/read "sta: [string trim $output]"
}

# CORNER ORDER
# Each Liberty must be written in a session with its corner alone: with several corners
# loaded, the fast view gets the slow corner's clock-to-output and hides hold misses at the
# top. The first entry of each output's rising-edge arc must therefore rise from fast to
# typical to slow.
proc clock_to_output {text} {
  set delays {}
  set pin ""
  set direction ""
  set edge 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
      set edge 0
    } elseif {[regexp {direction : (\w+);} $line -> direction]} {
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set edge 1
    } elseif {$edge && $direction eq "output" && ![dict exists $delays $pin]
              && [regexp {^\s*values\("([-0-9.eE]+)} $line -> delay]} {
      dict set delays $pin $delay
    }
  }
  return $delays
}

set ordered {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set delays {}
foreach corner $ordered {
  if {"wsb_$corner.lib" in $present} { dict set delays $corner [clock_to_output [slurp $folder/wsb_$corner.lib]] }
}
if {[dict size $delays] == 3} {
  set slow [dict get $delays slow_1p08V_125C]
  set typ [dict get $delays typ_1p20V_25C]
  set fast [dict get $delays fast_1p32V_m40C]
  set compared 0
  set wrong {}
  dict for {pin delay} $slow {
    if {![dict exists $typ $pin] || ![dict exists $fast $pin]} {
      lappend wrong $pin
      continue
    }
    incr compared
    if {!([dict get $fast $pin] < [dict get $typ $pin] && [dict get $typ $pin] < $delay)} { lappend wrong $pin }
  }
  set sample [lindex [dict keys $slow] 0]
  set figures [expr {$sample eq "" ? "" : "($sample: [dict get $fast $sample] / [dict get $typ $sample] / [dict get $slow $sample] ns)"}]
  result [expr {$compared > 0 && ![llength $wrong]}] corner_order \
    "clock-to-output fast < typical < slow on $compared outputs, [llength $wrong] not [lrange $wrong 0 4] $figures"
} else {
  result 0 corner_order "needs all three Liberty views"
}

# SPEF
foreach {corner -} $corners {
  set view wsb_$corner.spef
  if {$view ni $present} continue
  set file [open $folder/$view]
  set head [read $file 4096]
  close $file
  set ok [expr {[regexp {^\*SPEF} $head] && [regexp {\*DESIGN "wsb"} $head]}]
  set nets [lindex [exec grep -c {^\*D_NET} $folder/$view] 0]
  result [expr {$ok && $nets > 0}] $view "design wsb, $nets nets"
}

# SDC
foreach {mode expected} $modes {
  set view wsb_$mode.sdc
  if {$view ni $present} continue
  set text [slurp $folder/$view]
  set ok 1
  foreach {clock period} [lrange $expected 0 3] {
    if {![regexp "create_clock -name $clock -period (\[0-9.\]+)" $text -> found] || $found != $period} { set ok 0 }
  }
  foreach {port value} [lrange $expected 4 end] {
    if {![regexp "set_case_analysis $value \[^\n\]*$port" $text]} { set ok 0 }
  }
  result $ok $view "clocks and case analysis of mode $mode"
}

puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
