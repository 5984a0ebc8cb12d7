source flow/settings.tcl
source flow/util.tcl
source flow/sdc_parasitics.tcl
source flow/kit.tcl

# EXTRACTION WITH THE UPDATED KIT
# A session of its own, as in flow/eco_extract.tcl: extract_parasitics rewrites the order of
# the routed wires, which the detailed router then misreads, so the database is not written.
# The updated rules are nominal. The slow corner takes 1.12 times their capacitance and the
# fast corner 0.88 times, as sign-off does; the typical corner takes them as they are.
# Until run r27 the fast corner took 0.786 times (below).
set database $::env(ECO_DB)
set spef $::env(ECO_SPEF)
set corners {slow typ fast}
set ::MODE flow
set ::clock_tree_built 1
kit_load $database $corners

# ECO_RULES gives other rules, such as the platform's for the figures before the update.
set rules [expr {[info exists ::env(ECO_RULES)] ? $::env(ECO_RULES) : $kit_rules}]
# adjust_rc scales the extracted values, whatever an earlier call set, so each corner names
# its own factor (flow/spef_scale.tcl, which checks the written files).
extract_parasitics -ext_model_file $rules
write_spef ${spef}_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${spef}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef ${spef}_fast.spef
source flow/spef_scale.tcl
check_spef_scale ${spef}_typ.spef ${spef}_slow.spef 1.12
check_spef_scale ${spef}_typ.spef ${spef}_fast.spef 0.88
foreach corner $corners { read_spef -corner $corner ${spef}_$corner.spef }
read_sdc_on_parasitics
kit_timing_summary "extracted [file tail $database] with [file tail [file dirname [file dirname $rules]]]/[file tail $rules]" $corners

# ROUND STATE
# One line that flow/kit_eco_repair.sh reads to decide whether another repair round is
# needed, as flow/eco_extract.tcl gives it for the frozen flow's rounds: setup and hold over
# the loaded corners, the electrical violators counted from the reports (the fanout count
# of the timer crashes this build), and the nets that check_antennas finds. The clock slew at
# the typical corner is judged in a session of its own (flow/kit_eco_clock_check.tcl).
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${spef}_electrical.rpt
proc violators {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators
  return [llength [regexp -all -inline {VIOLATED} [sta::redirect_string_end]]]
}
puts "ECO_STATE setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]\
  slew [violators max_slew] capacitance [violators max_capacitance] fanout [violators max_fanout]\
  antenna [check_antennas -report_file ${spef}_antenna.rpt]"
