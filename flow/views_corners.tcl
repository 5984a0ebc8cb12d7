# CORNERS
# A view corner is named as the kit's standard-cell Liberty (slow_1p08V_125C), and its first
# word selects the flow's library list.
set view_corner $::env(VIEW_CORNER)
set corner [lindex [split $view_corner _] 0]
set lib_files(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters { lappend lib_files(typ) $sram_dir/lib/${master}_typ_1p20V_25C.lib }

# The kit's extraction rules are nominal. As sign-off does, the slow corner takes 1.12 times
# the extracted capacitance and the fast corner 0.88 times.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}
