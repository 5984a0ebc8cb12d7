source flow/settings.tcl
source flow/util.tcl
source flow/kit.tcl

# CLOCK SLEW AT THE TYPICAL CORNER
# The closure's clock-slew target is 150 ps at every register clock pin, at the typical
# corner on extracted wires, and the kit ECO holds every input of its clock trees to it. The timer gives a pin's slew over all loaded corners, so this
# session loads the typical corner alone, with the SPEF that flow/kit_eco_extract.tcl wrote
# for it. The nets over the target are written to ECO_SPEF_clock_over.txt (net, worst slew
# in ns), for the next repair round to split, and one line gives their count.
set database $::env(ECO_DB)
set spef $::env(ECO_SPEF)
set limit 0.150
set ::MODE flow
set ::clock_tree_built 1
kit_load $database typ
read_spef -corner typ ${spef}_typ.spef
set over [clock_pin_slews "[file tail $database] clock pins at typ" $limit]
# The tree's own inputs (buffers, clock gates, macro clock pins) are held to the same target.
# On r32's ECO clknet_2_0_0_clk_core_regs, a buf_4 (a buf_16 before the update) on 0.267 pF
# of routed wire to one load, read 0.342 ns at typ and 0.427 ns at slow; it and the stage
# after it took 0.93 ns on the clock of the registers that launched the worst paths of the
# rounds (desc b1 B_ADDR, u_verify.v3_guard_end), while every register pin stayed under the
# target. Six clock nets of that database were over 150 ps at typ, all at such inputs.
# The rounds' stop count keeps to the register pins, the closure's target: a tree input over
# it is repaired where a repeater can go, but a wire over a macro may keep it over.
set register_nets [dict size $over]
set register_worst 0.0
dict for {net pins} $over {
  foreach pin $pins { set register_worst [expr {max($register_worst, [get_property $pin slew_max])}] }
}
set registers [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] { dict set registers [get_full_name $pin] 1 }
set tree_over 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $registers $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin slew_max] <= $limit} continue
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $over $net_name]} { incr tree_over }
    dict lappend over $net_name $pin
  }
}
puts "[file tail $database] clock tree inputs at typ: $tree_over more nets over [format %.3f $limit] ns"
set file [open ${spef}_clock_over.txt w]
set worst 0.0
dict for {net pins} $over {
  set slew 0.0
  foreach pin $pins { set slew [expr {max($slew, [get_property $pin slew_max])}] }
  set worst [expr {max($worst, $slew)}]
  puts $file [format "%s %.4f" $net $slew]
}
close $file
puts "CLOCK_STATE over $register_nets worst [format %.3f $register_worst]"
