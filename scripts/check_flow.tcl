source flow/settings.tcl
source flow/util.tcl
set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/flow/5_place.odb"}]

set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
puts "mode $::MODE, database $database"

set_thread_count $thread_count
read_libraries
read_db $database
set block [ord::get_db_block]
set failed 0

proc report {name ok detail} {
  global failed
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { set failed 1 }
}

proc check {name body} {
  if {[catch {uplevel 1 $body} message]} { report $name 0 "did not run: $message" }
}

# CONSTRAINTS
# While the SDC is read, an object query that finds nothing stops with an error, where
# OpenSTA would only warn and drop the constraint.
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
proc strict_query {command args} {
  set found [::sta::loose_$command {*}$args]
  if {![llength $found] && "-quiet" ni $args} { error "$command $args matches nothing" }
  return $found
}
foreach command $query_commands {
  rename ::sta::$command ::sta::loose_$command
  interp alias {} ::sta::$command {} strict_query $command
  catch {rename ::$command ""}
  interp alias {} ::$command {} strict_query $command
}
check sdc_objects {
  set errors {}
  foreach sdc $sdc_files {
    if {[catch {read_sdc $sdc} message]} { lappend errors "$sdc: $message" }
  }
  report sdc_objects [expr {![llength $errors]}] "every query in $sdc_files matches an object; [join $errors {; }]"
}
foreach command $query_commands {
  interp alias {} ::$command {}
  interp alias {} ::sta::$command {}
  rename ::sta::loose_$command ::sta::$command
  namespace eval :: [list namespace import -force ::sta::$command]
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

check constrained {
  sta::with_output_to_variable output {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  set lines [lsearch -all -inline -not -regexp [split $output "\n"] {^\s*$}]
  report constrained [expr {![llength $lines]}] \
    "check_setup: no unconstrained endpoint, unclocked register, loop or clock clash; [lrange $lines 0 5]"
}

check input_delays {
  sta::with_output_to_variable output { check_setup -verbose -no_input_delay }
  set missing {}
  foreach line [split $output "\n"] {
    set port [string trim $line]
    if {$port eq "" || [string match "Warning*" $port]} continue
    if {$port ni {clk_core clk_fmt scan_en scan_mode}} { lappend missing $port }
  }
  report input_delays [expr {![llength $missing]}] \
    "inputs without delay are only clocks and case-analysis ports; others: $missing"
}

# MACROS
check macros_legal {
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set problems {}
  set boxes {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "$name off the manufacturing grid" }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[overlap $x0 $x1 [$box xMin] [$box xMax]] && [overlap $y0 $y1 [$box yMin] [$box yMax]]} {
        lappend problems "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  report macros_legal [expr {$count == 9 && ![llength $problems]}] \
    "$count macros fixed, inside the core, on grid, overlapping no other macro; [lrange $problems 0 5]"
}

# SUPPLY
check supply_pins {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  report supply_pins [expr {![llength $open]}] "every supply pin on VDD or VSS; open: [lrange $open 0 5]"
}

foreach net {VDD VSS} {
  check grid_$net {
    # Standard cells are not on their rows before legalization, so only fixed instances count.
    check_power_grid -net $net -floorplanning
    report grid_$net 1 "check_power_grid: the $net grid is connected and reaches every macro"
  }
}

puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
