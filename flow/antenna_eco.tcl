source flow/settings.tcl
source flow/util.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# ANTENNA MARGIN ON THE ROUTED DESIGN
# check_antennas judges a gate by the antenna gate area of its cell's LEF, while the layout
# deck (make antenna-strict, scripts/antenna_strict.sh) measures the drawn gates, and the two
# differ by a little: on run r35 the input _136977_/A1 (sg13g2_o21ai_1) read 199.4 on Metal2
# by check_antennas and 200.1 on the GDS, against 200. This stage takes the routed design of
# the repair rounds, and each gate whose ratio by check_antennas (partial or cumulative, any
# layer) is within antenna_eco_margin of its limit has its net given diodes (below). The new
# diodes are legalized within a short reach, the nets whose pins changed or whose cells moved
# lose their wires and are routed again, and check_antennas runs once more.
# A gate of a macro is left to the diodes of flow/macro_diodes.tcl and listed here.
# ANTENNA_ECO_IN and ANTENNA_ECO_OUT name other databases (default 9_eco.odb to
# 9_antenna.odb in FLOW_DIR).
set antenna_eco_margin 0.10
set antenna_eco_displacement {60 16}  ;# um, east-west and north-south, as the repair rounds
set eco_in [expr {[info exists ::env(ANTENNA_ECO_IN)] ? $::env(ANTENNA_ECO_IN) : "$flow_dir/9_eco.odb"}]
set eco_out [expr {[info exists ::env(ANTENNA_ECO_OUT)] ? $::env(ANTENNA_ECO_OUT) : "$flow_dir/9_antenna.odb"}]
set report_prefix [file rootname $eco_out]

set ::MODE flow
load_built_stage $eco_in
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} { error "antenna ECO: no sg13g2_antennanp in the libraries" }

# Every net and pin with its ratios and limits, from a check_antennas -verbose report.
proc near_limit_pins {report margin} {
  set file [open $report]
  set pins [dict create]
  set net ""
  set pin ""
  set value ""
  set lines 0
  set judged 0
  while {[gets $file line] >= 0} {
    incr lines
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst term master]} {
      set pin [list $net $inst $term $master]
    } elseif {[regexp {^\s+(Partial|Cumulative) (area|side area) ratio:\s+(\S+)} $line -> _ _ value]} {
      if {![string is double -strict $value]} { error "antenna ECO: unparsed ratio in: $line" }
    } elseif {[regexp {^\s+Required ratio:\s+(\S+)} $line -> limit]} {
      if {![string is double -strict $limit] || $value eq ""} { error "antenna ECO: unparsed limit in: $line" }
      if {$limit > 0} {
        incr judged
        if {$pin eq ""} { error "antenna ECO: a limit outside a pin at line $lines" }
        if {$value > (1.0 - $margin) * $limit} {
          set ratio [expr {$value / $limit}]
          if {![dict exists $pins $pin] || [dict get $pins $pin] < $ratio} { dict set pins $pin $ratio }
        }
      }
      set value ""
    }
  }
  close $file
  if {!$judged} { error "antenna ECO: no ratio with a limit in $report ($lines lines)" }
  puts "antenna ECO: $judged ratios with a limit read from [file tail $report]"
  return $pins
}
# What each instance is and where it stands.
proc inst_state {inst} {
  lassign [$inst getLocation] x y
  return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# Rerouting a net gives it a new shape, and its other gates new ratios: on r35's routed design,
# diodes at the near gates alone left 4 nets over a limit after the reroute (up to 1.37 of it,
# at other gates of the same nets). So each net with a gate near its limit gets a diode beside
# every standard-cell gate that it drives, and the passes repeat on the nets that the reroute
# leaves near a limit, up to antenna_eco_passes times.
set antenna_eco_passes 3
set added 0
set diode_at [dict create]
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
for {set pass 1} {$pass <= $antenna_eco_passes} {incr pass} {
  check_antennas -verbose -report_file ${report_prefix}_pass$pass.rpt
  set pins [near_limit_pins ${report_prefix}_pass$pass.rpt $antenna_eco_margin]
  set nets [dict create]
  set macro_pins {}
  dict for {pin ratio} $pins {
    lassign $pin net_name inst_name term master
    puts [format "antenna ECO: pass %d: %s/%s (%s) on %s at %.3f of its limit" $pass $inst_name $term $master $net_name $ratio]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "antenna ECO: instance $inst_name not found" }
    if {[[$inst getMaster] isBlock]} { lappend macro_pins $inst_name/$term; continue }
    dict set nets $net_name 1
  }
  set before_inst [dict create]
  foreach inst [$block getInsts] { dict set before_inst [$inst getName] [inst_state $inst] }
  set new 0
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "antenna ECO: net $net_name not found" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match "*antenna*" [$master getName]]} continue
      set key [$inst getName]/[[$iterm getMTerm] getName]
      if {[dict exists $diode_at $key]} continue
      set diode [odb::dbInst_create $block $diode_master antenna_eco_diode_$added]
      [$diode findITerm A] connect $net
      lassign [$inst getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      dict set diode_at $key 1
      incr added
      incr new
    }
  }
  puts "antenna ECO: pass $pass: [dict size $pins] gates within [expr {round(100 * $antenna_eco_margin)}]% of a limit\
    on [dict size $nets] nets; $new diodes added; macro pins left to the macro diodes: [llength $macro_pins] $macro_pins"
  if {!$new} break

  if {[catch {detailed_placement -max_displacement $antenna_eco_displacement} message]} {
    puts "antenna ECO: legalization within $antenna_eco_displacement um failed ($message); legalizing without the bound"
    detailed_placement
  }
  check_placement -verbose

  # Nets that got a diode, or whose cells moved, lose their wires.
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_inst $name] || [dict get $before_inst $name] ne [inst_state $inst]} {
      dict set moved $name 1
    }
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set touched [dict exists $nets [$net getName]]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} { set touched 1; break }
      }
    }
    if {$touched} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "antenna ECO: pass $pass: [dict size $moved] instances added or moved; $destroyed routed nets lose their wires"

  # The nets without wires only: the routed nets stand as blockages (as in flow/eco.tcl).
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file ${report_prefix}_congestion.rpt -verbose
  global_connect
  detailed_route -output_drc ${report_prefix}_drc.rpt -or_seed 42 -droute_end_iter 64 \
    -drc_report_iter_step 8 -verbose 1
}

# The routed result, judged again: a net over a limit by check_antennas gets the router's own
# repair (as in flow/eco.tcl), and one still over a limit fails the stage. The gates still
# within the margin are listed for the record.
set violations [check_antennas -report_file ${report_prefix}_route.rpt]
if {$violations} {
  puts "antenna ECO: $violations nets over a limit after the passes; repair_antennas"
  grt::set_allow_congestion 1
  if {[repair_antennas -ratio_margin 0]} {
    detailed_route -output_drc ${report_prefix}_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
  }
}
set violations [check_antennas -verbose -report_file ${report_prefix}_after.rpt]
set remaining [near_limit_pins ${report_prefix}_after.rpt $antenna_eco_margin]
puts "antenna ECO: $added diodes in all; after the stage, $violations nets over a limit and [dict size $remaining]\
  gates within [expr {round(100 * $antenna_eco_margin)}]% of one"
dict for {pin ratio} $remaining { puts [format "antenna ECO: still near: %s/%s on %s at %.3f" [lindex $pin 1] [lindex $pin 2] [lindex $pin 0] $ratio] }
if {$violations} { error "antenna ECO: check_antennas finds $violations nets over their limit after the stage" }
write_db $eco_out
