source flow/settings.tcl
source flow/util.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# NETLIST
set_thread_count $thread_count
foreach lef $lef_files { read_lef $lef }
read_libraries
read_verilog $flow_dir/synth.v
link_design wsb
read_constraints
set block [ord::get_db_block]

# ABC inserts buffers for its own load model. Removing them before placement lets
# repair_design buffer by the real wire loads instead.
remove_buffers
repair_tie_fanout -separation 10 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 10 [get_lib_pins */sg13g2_tiehi/L_HI]

# DIE AND CORE
set die_height [expr {round($die_width / $aspect_ratio * 200) / 200.0}]
set site_width 0.48
set row_height 3.78
set core_width [expr {floor(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts "die $die_width x $die_height um, core $core_width x $core_height um"

# TRACKS
# The platform's tracks do not line up with the cell pins. These pitches do.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set spine_line [expr {$core_y0 + $core_height / 2 + $spine_offset}]
foreach {role pattern master} $macros {
  set macro($role) [find_macro $pattern $master]
  set width($role) [microns [[$macro($role) getMaster] getWidth]]
  set height($role) [microns [[$macro($role) getMaster] getHeight]]
}

# North row: pins face south into channel A and the centre.
set keepout_x0 [microns [lindex [keepout_box] 0]]
set x $core_x0
foreach role [lrange $north_row 0 end-1] gap [concat $north_row_gaps 0] {
  place_macro -macro_name [$macro($role) getName] -orientation R0 \
    -location [list $x [expr {$core_y1 - $height($role)}]]
  set x [expr {$x + $width($role) + $gap}]
}
set role [lindex $north_row end]
place_macro -macro_name [$macro($role) getName] -orientation R0 \
  -location [list [expr {$keepout_x0 - $halo_other_edge - $width($role)}] [expr {$core_y1 - $height($role)}]]

# Spine: the upper half is mirrored so that its pins face north into channel A, the lower
# half faces south into channel B, and the two halves sit back to back on the spine line.
# Each half runs east from the core's west edge.
set x $core_x0
foreach upper $spine_upper {
  place_macro -macro_name [$macro($upper) getName] -orientation MX \
    -location [list $x [expr {$spine_line + $spine_back_gap / 2}]]
  set x [expr {$x + $width($upper)}]
}
set x $core_x0
foreach lower $spine_lower gap [concat $spine_lower_gaps 0] {
  place_macro -macro_name [$macro($lower) getName] -orientation R0 \
    -location [list $x [expr {$spine_line - $spine_back_gap / 2 - $height($lower)}]]
  set x [expr {$x + $width($lower) + $gap}]
}

# South row: mirrored so that its pins face north into channel B and the centre.
set x $core_x0
foreach role [lrange $south_row 0 end-1] gap [concat $south_row_gaps 0] {
  place_macro -macro_name [$macro($role) getName] -orientation MX -location [list $x $core_y0]
  set x [expr {$x + $width($role) + $gap}]
}
# The placer shifts a macro by up to a site to line its pins up with the tracks, so the
# last one starts a site short of flush to stay inside the core.
set role [lindex $south_row end]
set x [expr {$core_x0 + floor(($core_x1 - $width($role) - $core_x0) / $site_width - 1) * $site_width}]
place_macro -macro_name [$macro($role) getName] -orientation MX -location [list $x $core_y0]

foreach role [array names macro] {
  $macro($role) setPlacementStatus FIRM
}

# ROWS, HALOS AND KEEP-OUT
# Rows are cut around each macro with its halo, 40 um on the pin edge and 10 um elsewhere,
# and under the keep-out, so that no cell and no Metal1 rail lands there.
proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$site getWidth]
    set y [$box yMin]
    set left [expr {([$box xMin] < $x0) ? ($x0 - [$box xMin]) / $pitch : 0}]
    set right_start [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $pitch)) * $pitch}]
    set right [expr {([$box xMax] > $right_start) ? ([$box xMax] - $right_start) / $pitch : 0}]
    set origin [$box xMin]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_w $site $origin $y $orient HORIZONTAL $left $pitch
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_e $site $right_start $y $orient HORIZONTAL $right $pitch
    }
  }
}

set halo_pin [dbu $halo_pin_edge]
set halo_other [dbu $halo_other_edge]
foreach role [array names macro] {
  set box [$macro($role) getBBox]
  set edge [pin_edge $macro($role)]
  set grow [dict create N $halo_other S $halo_other E $halo_other W $halo_other]
  dict set grow $edge $halo_pin
  set halo_box [list [expr {[$box xMin] - [dict get $grow W]}] [expr {[$box yMin] - [dict get $grow S]}] \
                     [expr {[$box xMax] + [dict get $grow E]}] [expr {[$box yMax] + [dict get $grow N]}]]
  cut_rows {*}$halo_box
  puts "macro $role [$macro($role) getName] [$macro($role) getOrient] pins $edge\
    at ([microns [$box xMin]], [microns [$box yMin]])"
}

set keepout [keepout_box]
cut_rows {*}$keepout
odb::dbBlockage_create $block {*}$keepout
set tech [[ord::get_db] getTech]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}
puts "keep-out ([microns [lindex $keepout 0]], [microns [lindex $keepout 1]])\
  to ([microns [lindex $keepout 2]], [microns [lindex $keepout 3]])"

# CHANNEL MOUTHS
# Soft blockages over the gaps between neighbouring macros keep the placer from filling them,
# so that the routes into and across the channels have room. Buffers may still go there.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  $blockage setSoft
}

foreach row [list $north_row $south_row $spine_lower] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set a [$macro($left) getBBox]
    set b [$macro($right) getBBox]
    if {[$b xMin] - [$a xMax] > [dbu $mouth_width_max]} continue
    soft_blockage [$a xMax] [expr {min([$a yMin], [$b yMin])}] [$b xMin] [expr {max([$a yMax], [$b yMax])}]
  }
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}

# Host pins face channel A at the west end, between the zone table and the north row.
set channel_a_bottom [microns [[$macro([lindex $spine_upper 0]) getBBox] yMax]]
set channel_a_top [microns [[$macro([lindex $north_row 0]) getBBox] yMin]]
set_io_pin_constraint -pin_names [port_names $host_pins] \
  -region left:[expr {$channel_a_bottom + $halo_pin_edge}]-[expr {$channel_a_top - $halo_pin_edge}]

# Formatter pins sit on the east edge below the keep-out, beside the clock-crossing FIFOs.
set south_top [microns [[$macro([lindex $south_row 0]) getBBox] yMax]]
set keepout_bottom [microns [lindex $keepout 1]]
set_io_pin_constraint -pin_names [port_names $fmt_pins] \
  -region right:[expr {$south_top + $halo_pin_edge}]-[expr {$keepout_bottom - $halo_other_edge}]

# Clocks, resets and scan come down through the gap in the north row.
set gap_west [microns [[$macro([lindex $north_pin_gap 0]) getBBox] xMax]]
set gap_east [microns [[$macro([lindex $north_pin_gap 1]) getBBox] xMin]]
set_io_pin_constraint -pin_names [port_names $north_pins] \
  -region top:[expr {$gap_west + $halo_other_edge}]-[expr {$gap_east - $halo_other_edge}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 \
  -exclude top:[microns [lindex $keepout 0]]-$die_width \
  -exclude right:$keepout_bottom-$die_height

# ROUTING LAYERS
set_routing_layers -signal [join $signal_layers -]

write_db $flow_dir/2_floorplan.odb
