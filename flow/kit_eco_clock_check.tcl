source flow/settings.tcl
source flow/util.tcl
source flow/kit.tcl

# CLOCK SLEW AT THE TYPICAL CORNER
# The closure's clock-slew target is 150 ps at every register clock pin, at the typical
# corner on extracted wires. The timer gives a pin's slew over all loaded corners, so this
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
set file [open ${spef}_clock_over.txt w]
set worst 0.0
dict for {net pins} $over {
  set slew 0.0
  foreach pin $pins { set slew [expr {max($slew, [get_property $pin slew_max])}] }
  set worst [expr {max($worst, $slew)}]
  puts $file [format "%s %.4f" $net $slew]
}
close $file
puts "CLOCK_STATE over [dict size $over] worst [format %.3f $worst]"
