source flow/settings.tcl
source flow/util.tcl
source flow/sdc_parasitics.tcl
source flow/kit.tcl

# Timing of one mode on the extracted SPEF of flow/kit_eco_extract.tcl, at every corner that
# CORNERS lists. With the typical corner alone it also judges the clock slew at the registers.
set database $::env(ECO_DB)
set spef $::env(ECO_SPEF)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow typ fast"}]
set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::clock_tree_built 1
kit_load $database $corners
foreach corner $corners { read_spef -corner $corner ${spef}_$corner.spef }
read_sdc_on_parasitics

kit_timing_summary "[file tail $database] $::MODE" $corners
report_check_types -max_slew -max_capacitance -violators > ${spef}_${::MODE}_electrical.rpt
set file [open ${spef}_${::MODE}_electrical.rpt]
set violated [llength [lsearch -all [split [read $file] "\n"] *VIOLATED*]]
close $file
puts "electrical violations: $violated pins, ${spef}_${::MODE}_electrical.rpt"
set failed [expr {[banned_counts final] > 0}]
if {$corners eq "typ"} {
  set over [clock_pin_slews "clock pins at typ" 0.150]
  if {[dict size $over]} { set failed 1 }
}
puts [expr {$failed ? "kit ECO report: FAIL" : "kit ECO report: PASS"}]
exit $failed
