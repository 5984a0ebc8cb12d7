source flow/settings.tcl
source flow/util.tcl
source flow/views_corners.tcl

set_thread_count $thread_count
read_libraries $corner
read_db $::env(VIEW_DB)

# CONSTRAINTS AND PARASITICS
# The SPEF is read again after the SDC, since a load set after the first read is timed
# without it.
set ::MODE func
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# TIMING MODEL
set liberty $::env(VIEW_LIB)
write_timing_model -library_name wsb_$view_corner -cell_name wsb $liberty

# LIBRARY HEADER AND SUPPLIES
# write_timing_model writes no operating conditions, gives the cell the summed area of its
# instances (fillers included) and makes VDD and VSS signal inputs. The conditions are taken
# from the corner's standard-cell Liberty, the area from the die, and the supplies become
# pg_pins.
set file [open [lindex $lib_files($corner) 0]]
set kit [read $file]
close $file
if {![regexp {operating_conditions\s*\(\s*"?[^)"]+"?\s*\)\s*\{([^\}]*)\}} $kit -> conditions]} {
  error "no operating_conditions in [lindex $lib_files($corner) 0]"
}
regexp {voltage\s*:\s*([0-9.]+)} $conditions -> voltage

set file [open $liberty]
set text [read $file]
close $file
set header "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
append header "  operating_conditions ($view_corner) \{$conditions\}\n"
append header "  default_operating_conditions : $view_corner;\n"
if {![regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$header" text]} { error "no nom_voltage in $liberty" }

set die [[ord::get_db_block] getDieArea]
set area [format %.3f [expr {[microns [$die dx]] * [microns [$die dy]]}]]
if {![regsub {\n(\s*)area : [0-9.]+\s*\n} $text "\n\\1area : $area;\n" text]} { error "no cell area in $liberty" }

foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern [format {pin\("%s"\) \{[^\}]*\}} $supply]
  set pg [format "pg_pin(\"%s\") \{\n      pg_type : %s;\n      voltage_name : %s;\n    \}" $supply $type $supply]
  if {![regsub $pattern $text $pg text]} { error "no pin $supply in $liberty" }
}

set file [open $liberty w]
puts -nonewline $file $text
close $file
