source flow/settings.tcl
source flow/util.tcl
source flow/views_corners.tcl

set_thread_count $thread_count
read_db $::env(VIEW_DB)

# EXTRACTION
# The database is not written back, because extraction reorders its routed wires.
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
set scale [dict get $rc_scale $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $::env(VIEW_SPEF)
