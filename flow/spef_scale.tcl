# SPEF CORNER SCALE CHECK
# The flow writes each corner's SPEF from one extraction, scaled with adjust_rc. adjust_rc
# takes its factors against the extracted values, not against the last adjustment: a second
# call with 0.88 / 1.12 after one with 1.12 gives 0.786 times the extraction, not 0.88. The
# kit-update ECO's fast corner was so until run r27 (sign-off's fast corner reads 0.88).
# check_spef_scale compares the total capacitance of the first nets of a scaled SPEF with
# those of the unscaled one, written from the same extraction, and stops unless their ratio
# is the factor within 0.2%. Pure Tcl, so that tclsh can test it (tests/unit/spef_scale_test.tcl).
proc spef_net_totals {path count} {
  set file [open $path]
  set totals {}
  while {[llength $totals] < 2 * $count && [gets $file line] >= 0} {
    if {[regexp {^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)} $line -> net total]} { lappend totals $net $total }
  }
  close $file
  return $totals
}

proc check_spef_scale {nominal scaled factor {count 1000}} {
  set base [spef_net_totals $nominal $count]
  set other [spef_net_totals $scaled $count]
  if {[llength $base] == 0} { error "spef scale: no *D_NET in $nominal" }
  if {[llength $base] != [llength $other]} { error "spef scale: $nominal and $scaled differ in nets" }
  set sum_base 0.0
  set sum_other 0.0
  foreach {net total} $base {net2 total2} $other {
    if {$net ne $net2} { error "spef scale: net $net of $nominal is $net2 in $scaled" }
    set sum_base [expr {$sum_base + $total}]
    set sum_other [expr {$sum_other + $total2}]
  }
  if {$sum_base <= 0.0} { error "spef scale: no capacitance in the first nets of $nominal" }
  set ratio [expr {$sum_other / $sum_base}]
  set line [format "spef scale: %s is %.4f times %s over %d nets (expected %.4f)" \
    [file tail $scaled] $ratio [file tail $nominal] [expr {[llength $base] / 2}] $factor]
  if {abs($ratio / $factor - 1.0) > 0.002} { error "$line, FAIL" }
  puts "$line, PASS"
}
