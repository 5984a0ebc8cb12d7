# Clock trees per domain at one corner: insertion delay (source to register clock pin) and
# the spread of arrivals over the registers, from extracted parasitics. The sign-off command
# judges the trees against their limits; this report gives the figures per domain.
# CLOCK_DB: the database (default build/flow/final.odb); CORNER: slow or fast; CLOCK_RULES:
# extraction rules in place of the platform's.
# Prints one line per clock and ends in PASS or FAIL: it fails when it can't measure a clock,
# when a clock reaches no register, when a clock has no tree (no insertion delay), and at the
# slow corner when a clock's skew (late-arrival spread) or insertion delay exceeds its target
# (below).
source flow/settings.tcl
source flow/util.tcl
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/final.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner ni {slow fast}} { error "CORNER must be slow or fast" }

set ::MODE func
set ::clock_tree_built 1
load_stage $database $corner
set_propagated_clock [all_clocks]
set rules [expr {[info exists ::env(CLOCK_RULES)] ? $::env(CLOCK_RULES) : "$platform_dir/IHP_rcx_patterns.rules"}]
if {![file exists $rules]} { error "extraction rules $rules missing" }
# The extraction rules are nominal. As sign-off does, the slow corner takes 1.12 times the
# extracted capacitance and the fast corner 0.88 times (until run r28 both took the
# extraction as it was, which put the slow corner's arrivals a little early).
extract_parasitics -ext_model_file $rules
set cap_factor [dict get {slow 1.12 fast 0.88} $corner]
adjust_rc -cc_factor $cap_factor -gndc_factor $cap_factor
set spef [file rootname $database]_clock_report_$corner.spef
write_spef $spef
read_spef $spef

# TARGETS
# At the slow corner: skew is the spread of late arrivals over the register clock pins, and
# insertion the latest arrival.
set clock_targets {clk_core {skew 0.30 insertion 2.5} clk_fmt {skew 0.20}}

set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set early {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    # A pin that the clock does not reach reports no finite arrival.
    if {![string is double -strict $max] || ![string is double -strict $min]} continue
    if {abs($max) > 1e3 || abs($min) > 1e3} continue
    lappend late $max
    lappend early $min
  }
  set count [llength $late]
  if {!$count} {
    puts "clock $name: no register arrival measured, FAIL"
    set failed 1
    continue
  }
  set max [tcl::mathfunc::max {*}$late]
  set min [tcl::mathfunc::min {*}$early]
  set mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * $count)}]
  set spread [expr {$max - [tcl::mathfunc::min {*}$late]}]
  if {$max <= 0.0} {
    puts "clock $name: no insertion delay, so no clock tree is built, FAIL"
    set failed 1
    continue
  }
  puts [format "clock %s corner %s: %d register clock pins, insertion %.3f to %.3f ns, mean %.3f ns, late-arrival spread %.3f ns" \
    $name $corner $count $min $max $mean $spread]
  if {$corner ne "slow" || ![dict exists $clock_targets $name]} continue
  set targets [dict get $clock_targets $name]
  if {[dict exists $targets skew] && $spread > [dict get $targets skew]} {
    puts [format "clock %s: skew %.3f ns over its target of %.2f ns, FAIL" $name $spread [dict get $targets skew]]
    set failed 1
  }
  if {[dict exists $targets insertion] && $max > [dict get $targets insertion]} {
    puts [format "clock %s: insertion delay %.3f ns over its target of %.2f ns, FAIL" $name $max [dict get $targets insertion]]
    set failed 1
  }
}
# ARRIVALS BY CLOCK DRIVER
# Late arrivals grouped by what drives each register's clock pin: a buffer of the tree
# builder or a clock gate, a buffer that the tree stage gave a register on a trunk net
# (clkbuf_trunk_*), or any other cell. The spread of the first group alone shows how much of
# the skew the other two add.
foreach clock [all_clocks] {
  set name [get_name $clock]
  array unset family
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $max] || abs($max) > 1e3} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    set group other
    if {$driver ne "NULL"} {
      set cell [$driver getInst]
      if {[string match clkbuf_trunk_* [$cell getName]]} {
        set group trunk_register
      } elseif {[string match clkbuf_* [$cell getName]] || [string match *gcp* [[$cell getMaster] getName]]} {
        set group tree
      }
    }
    lappend family($group) $max
  }
  foreach group {tree trunk_register other} {
    if {![info exists family($group)]} continue
    set values [lsort -real $family($group)]
    set count [llength $values]
    puts [format "clock %s %s: %d register clock pins, late arrival %.3f to %.3f ns, median %.3f ns, spread %.3f ns" \
      $name $group $count [lindex $values 0] [lindex $values end] [lindex $values [expr {$count / 2}]] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}

report_clock_latency
puts [expr {$failed ? "clock-report: FAIL" : "clock-report: PASS"}]
exit $failed
