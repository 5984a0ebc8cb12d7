source flow/settings.tcl
source flow/util.tcl
source flow/sdc_parasitics.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# EXTRACTION FOR THE POST-ROUTE REPAIR
# Run in a session of its own: extract_parasitics rewrites the order of each routed wire in
# the database, and the detailed router then misreads some of them (DRT-1010, a non-orthogonal
# wire, on 51 nets of run r09) and finds 1.9 million violations in the rest. The database is
# not written here. The kit's extraction rules are nominal; as sign-off does, the slow corner
# takes 1.12 times the extracted capacitance and the fast corner 0.88 times. adjust_rc scales
# the extracted values, whatever an earlier call set, so each corner names its own factor.
# Up to run r29 the fast corner here took 0.88 / 1.12 after 1.12, which is 0.786 times.
set database $::env(ECO_DB)
set spef $::env(ECO_SPEF)
set ::MODE flow
load_built_stage $database
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef ${spef}_nominal.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${spef}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef ${spef}_fast.spef
source flow/spef_scale.tcl
check_spef_scale ${spef}_nominal.spef ${spef}_slow.spef 1.12
check_spef_scale ${spef}_nominal.spef ${spef}_fast.spef 0.88
file delete ${spef}_nominal.spef
foreach corner {slow fast} { read_spef -corner $corner ${spef}_$corner.spef }
read_sdc_on_parasitics
puts "extracted [file tail $database]: setup WNS [format %.3f [sta::worst_slack -max]] TNS [format %.3f [sta::total_negative_slack -max]] hold WNS [format %.3f [sta::worst_slack -min]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${spef}_electrical.rpt

# One line that flow/eco.sh reads to decide whether another round is needed. The counts come
# from the reports, since sta::max_fanout_violation_count crashes this build (signal 11).
proc violators {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators
  return [llength [regexp -all -inline {VIOLATED} [sta::redirect_string_end]]]
}
puts "ECO_STATE setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]\
  slew [violators max_slew] capacitance [violators max_capacitance] fanout [violators max_fanout]"
