source flow/util.tcl
set out_dir $::env(SCAN_OUT)
read_db $out_dir/5_place.odb
set block [ord::get_db_block]
write_verilog $out_dir/wsb_scan.v

# Scan pins and scan outputs on a net, looking through the buffers that repair_design adds and
# the delay cells that hold repair adds (input A, output X).
proc chain_loads {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_sdfrbp*" $master] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $flops $ports]
}

# CHAIN TRACING
set expected_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_fmt}
set chains [open $out_dir/chains.txt w]
set members [open $out_dir/chain_flops.txt w]
set broken 0
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set status ""
  while {$status eq ""} {
    lassign [chain_loads $net] flops ports
    if {[llength $flops] == 1 && [llength $ports] == 0 && $length < 100000} {
      set flop [lindex $flops 0]
      puts $members "$chain $length [$flop getName]"
      incr length
      set clock [clock_root [$flop findITerm CLK]]
      if {$clock ni $clocks} { lappend clocks $clock }
      set net [[$flop findITerm Q] getNet]
    } elseif {[llength $flops] == 0 && $ports eq [list "scan_out\[$chain\]"]} {
      set status "ok"
    } else {
      set status "broken after $length flip-flops ([llength $flops] scan loads, outputs {$ports})"
    }
  }
  if {$status eq "ok" && $clocks ne [list [lindex $expected_clocks $chain]]} {
    set status "clocked by {$clocks}"
  }
  if {$status ne "ok"} { incr broken }
  incr stitched $length
  puts $chains "$chain $length [join $clocks ,] $status"
  if {$status eq "ok"} {
    puts "trace of chain $chain: $length flip-flops on [join $clocks ,], PASS"
  } else {
    puts "trace of chain $chain: $status, FAIL"
  }
}
close $members

# UNSTITCHED FLIP-FLOPS
set total 0
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]]} { incr total }
}
puts $chains "total $stitched of $total"
close $chains
puts "scan flip-flops: $stitched stitched of $total"
if {$broken || $stitched != $total} { error "$broken broken chains, [expr {$total - $stitched}] flip-flops outside the chains" }
