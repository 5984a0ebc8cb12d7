# Failing setup endpoints by family: start and end register with bit indices folded,
# counted, with the worst slack of each family, at the slow corner in the functional mode.
# DB names the database; SPEF, if given, its extracted parasitics (sign-off's
# parasitics/slow_1p08V_125C.spef), or else the global routes are estimated.
#   DB=... [SPEF=...] openroad -no_init -exit scripts/endpoint_families.tcl
source flow/settings.tcl
source flow/util.tcl
set ::MODE func
if {![info exists ::env(DB)]} { error "DB is not set" }
if {[info exists ::env(SPEF)]} {
  read_libraries slow
  read_db $::env(DB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_constraints
} else {
  load_built_stage $::env(DB) slow
  if {![grt::have_routes]} { error "$::env(DB) holds no global routes and no SPEF is given" }
  estimate_parasitics -global_routing
}
set paths [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
array set count {}
array set worst {}
foreach path $paths {
  set slack [$path slack]
  set end [get_full_name [$path pin]]
  set start [get_full_name [[[$path path] start_path] pin]]
  foreach var {end start} {
    regsub -all {\[[0-9]+\]} [set $var] {[]} $var
    regsub {/[A-Z_]+$} [set $var] {} $var
  }
  set key "$start -> $end"
  incr count($key)
  if {![info exists worst($key)] || $slack < $worst($key)} { set worst($key) $slack }
}
puts "failing endpoints: [llength $paths]"
foreach key [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names count]] {
  puts [format "%5d %8.3f %s" $count($key) [expr {$worst($key) * 1e9}] $key]
}
