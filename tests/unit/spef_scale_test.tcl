# Unit test of check_spef_scale (flow/spef_scale.tcl) on small SPEF files of known scale:
# it must pass the slow and fast copies of an extraction at 1.12 and 0.88, and reject a fast
# copy at 0.786 (the old adjust_rc chain), a copy with another net order and a file
# without nets. Exits 1 on any other outcome.
source [file join [file dirname [info script]] ../../flow/spef_scale.tcl]
set dir [file join [pwd] build/ci/spef_scale_test]
file mkdir $dir

proc write_spef {path factor {order {}}} {
  set nets {{*1 0.0352544} {*2 0.0125} {*3 0.0831} {*4 0.00412}}
  if {$order ne {}} { set nets [lmap i $order { lindex $nets $i }] }
  set file [open $path w]
  puts $file "*SPEF \"ieee 1481-1999\"\n*C_UNIT 1 PF\n"
  foreach net $nets {
    lassign $net name total
    puts $file "*D_NET $name [format %.7g [expr {$total * $factor}]]\n*CONN\n*END\n"
  }
  close $file
}

set failures 0
proc expect {name outcome} {
  global failures
  set failed [catch {uplevel 1 [list check_spef_scale {*}[lrange $name 1 end]]} message]
  set got [expr {$failed ? "reject" : "pass"}]
  if {$got ne $outcome} {
    puts "FAIL [lindex $name 0]: $got, expected $outcome ($message)"
    incr failures
  } else {
    puts "PASS [lindex $name 0]: $got"
  }
}

write_spef $dir/typ.spef 1.0
write_spef $dir/slow.spef 1.12
write_spef $dir/fast.spef 0.88
write_spef $dir/fast_old.spef [expr {0.88 / 1.12}]
write_spef $dir/reordered.spef 0.88 {1 0 2 3}
set file [open $dir/empty.spef w]; puts $file "*SPEF \"ieee 1481-1999\""; close $file

expect [list "slow at 1.12" $dir/typ.spef $dir/slow.spef 1.12] pass
expect [list "fast at 0.88" $dir/typ.spef $dir/fast.spef 0.88] pass
expect [list "fast at 0.786 taken for 0.88" $dir/typ.spef $dir/fast_old.spef 0.88] reject
expect [list "slow taken for fast" $dir/typ.spef $dir/slow.spef 0.88] reject
expect [list "nets in another order" $dir/typ.spef $dir/reordered.spef 0.88] reject
expect [list "no nets" $dir/empty.spef $dir/fast.spef 0.88] reject

if {$failures} { puts "spef scale test: $failures failed"; exit 1 }
puts "spef scale test: PASS"
