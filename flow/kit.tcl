# UPDATED KIT
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set kit_tech_lef $kit_dir/sg13g2_tech.lef
set kit_rules $kit_dir/rcx/IHP_rcx_patterns.rules
foreach file [list $kit_tech_lef $kit_rules $kit_dir/dont_use.txt] {
  if {![file exists $file]} { error "kit update: $file missing" }
}
set file [open $kit_dir/dont_use.txt]
set banned_cells [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file

set lib_files(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters { lappend lib_files(typ) $sram_dir/lib/${master}_typ_1p20V_25C.lib }
dict set wire_cap_scale typ 1.0

# Layer capacitance of the updated technology LEF, copied into the database's technology.
# A routed database keeps the technology it was read with, and reading the new LEF again
# means a DEF round trip of the whole routed block. The update is therefore checked to
# change nothing but CAPACITANCE and EDGECAPACITANCE lines; any other difference (a width,
# a spacing, a via) would call the routed wires into question, and stops the stage.
proc kit_tech_values {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set other {}
  set values [dict create]
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
    if {[regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+(\S+)\s*;} $line -> value]} {
      dict set values $layer area $value
    } elseif {[regexp {^\s*EDGECAPACITANCE\s+(\S+)\s*;} $line -> value]} {
      dict set values $layer edge $value
    } else {
      lappend other $line
    }
  }
  return [list $values $other]
}

proc kit_update_tech {} {
  global kit_tech_lef platform_dir
  lassign [kit_tech_values $platform_dir/lef/sg13g2_tech.lef] old_values old_other
  lassign [kit_tech_values $kit_tech_lef] new_values new_other
  if {$old_other ne $new_other} {
    error "kit update: $kit_tech_lef differs from the platform's LEF beyond layer capacitance"
  }
  set tech [[ord::get_db] getTech]
  dict for {name value} $new_values {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "kit update: layer $name not in the database" }
    $layer setCapacitance [dict get $value area]
    $layer setEdgeCapacitance [dict get $value edge]
    set ratio [expr {[dict get $value area] / [dict get $old_values $name area]}]
    if {abs($ratio - 1.0) > 1e-6} {
      puts [format "kit update: %s capacitance x%.4f" $name $ratio]
    }
  }
}

# The flow's estimates read setRC.tcl from the platform folder; the kit's copy takes its place.
# Placement estimates use the set_wire_rc averages, which an update may leave as they are,
# since it names layers only. An unchanged average then takes the mean rise of the layer
# figures of Metal2 to Metal5, the signal layers, so that the estimates see the update too.
proc wire_rc_lines {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set values [dict create]
  foreach line $lines {
    if {[regexp {^\s*set_(layer_rc -layer|wire_rc) (\S+) -resistance (\S+) -capacitance (\S+)\s*$} $line -> kind name resistance capacitance]} {
      dict set values $name [list $resistance $capacitance]
    }
  }
  return $values
}

proc kit_read_constraints {} {
  global kit_dir platform_dir wire_cap_scale loaded_corners
  set kit_rc $kit_dir/setRC.tcl
  if {![file exists $kit_rc]} { error "kit update: $kit_rc missing" }
  set platform $platform_dir
  set platform_dir $kit_dir
  set failed [catch read_constraints message]
  set platform_dir $platform
  if {$failed} { error $message }

  set old [wire_rc_lines $platform/setRC.tcl]
  set new [wire_rc_lines $kit_rc]
  set rise 0.0
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set rise [expr {$rise + [lindex [dict get $new $layer] 1] / [lindex [dict get $old $layer] 1] / 4.0}]
  }
  foreach kind {-signal -clock} {
    lassign [dict get $new $kind] resistance capacitance
    if {$capacitance != [lindex [dict get $old $kind] 1]} continue
    foreach corner $loaded_corners {
      set_wire_rc $kind -resistance $resistance -corner $corner \
        -capacitance [expr {$capacitance * $rise * [dict get $wire_cap_scale $corner]}]
    }
    puts [format "kit update: set_wire_rc %s capacitance x%.4f from the layers" $kind $rise]
  }
}

proc kit_load {odb corners} {
  global thread_count
  set_thread_count $thread_count
  read_libraries $corners
  read_db $odb
  kit_update_tech
  kit_read_constraints
}

proc banned_counts {label} {
  global banned_cells
  set counts [dict create]
  foreach master $banned_cells { dict set counts $master 0 }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $counts $master]} { dict incr counts $master }
  }
  set total 0
  dict for {master count} $counts {
    puts [format "banned %-6s %-18s %6d" $label $master $count]
    incr total $count
  }
  puts "banned $label total $total"
  return $total
}

proc kit_timing_summary {label corners} {
  foreach corner $corners {
    puts [format "%s: %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# Worst slew at register clock pins over the loaded corners, and the clock nets over a limit.
proc clock_pin_slews {label limit} {
  set worst 0.0
  set over [dict create]
  set count 0
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $worst} { set worst $slew }
    if {$slew > $limit} { dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin }
  }
  puts [format "%s: %d register clock pins, worst slew %.3f ns, %d nets over %.3f ns" \
    $label $count $worst [dict size $over] $limit]
  return $over
}
