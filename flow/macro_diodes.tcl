# ANTENNA DIODES AT THE MACROS
# check_antennas and repair_antennas judge a macro pin by the antenna figures of its LEF, which
# leave out part of the SRAM's own wire behind the pin (up to 41% of the limit), while the
# layout rule deck judges the whole GDS, the macros' metal and gates included. A net that an
# SRAM output drives has the SRAM's driver only from the layer of the SRAM's own wire, so its
# gates are not protected on the layers below. So that the protection does not depend on the
# route (make antenna-strict measures it on the GDS, scripts/antenna_strict.sh):
#   - each SRAM input pin whose net is not driven by a tie cell gets an sg13g2_antennanp in
#     the first row beyond the macro's pin-edge halo, below the pin (a tie cell's own
#     diffusion joins its net on Metal1);
#   - each gate that an SRAM output drives gets an sg13g2_antennanp beside its cell.
# The diodes are placed roughly here and legalized by the detailed placement that follows.
# Names: macro_diode_in_N (SRAM inputs) and macro_diode_out_N (gates driven by an SRAM).

proc insert_macro_diodes {} {
  global halo_pin_edge
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { error "macro diodes: no sg13g2_antennanp in the libraries" }
  set row_height [dbu 3.78]
  set core [$block getCoreArea]
  set core_y0 [$core yMin]
  set n_in 0
  set n_out 0
  set skipped_tie 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set edge [pin_edge $macro]
    if {$edge ni {N S}} { error "macro diodes: [$macro getName] has its pins on edge $edge" }
    set box [$macro getBBox]
    # The first row beyond the halo.
    if {$edge eq "S"} {
      set limit [expr {[$box yMin] - [dbu $halo_pin_edge]}]
      set row_y [expr {$core_y0 + (($limit - $core_y0) / $row_height - 1) * $row_height}]
    } else {
      set limit [expr {[$box yMax] + [dbu $halo_pin_edge]}]
      set row_y [expr {$core_y0 + (($limit - $core_y0 + $row_height - 1) / $row_height) * $row_height}]
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set driver_master ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver_master [[[$other getInst] getMaster] getName] }
        }
        if {[string match "sg13g2_tie*" $driver_master]} { incr skipped_tie; continue }
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set diode [odb::dbInst_create $block $master macro_diode_in_$n_in]
        [$diode findITerm A] connect $net
        $diode setLocation $px $row_y
        $diode setPlacementStatus PLACED
        incr n_in
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[string match "*antenna*" [[$inst getMaster] getName]]} continue
          set diode [odb::dbInst_create $block $master macro_diode_out_$n_out]
          [$diode findITerm A] connect $net
          set loc [$inst getLocation]
          $diode setLocation [lindex $loc 0] [lindex $loc 1]
          $diode setPlacementStatus PLACED
          incr n_out
        }
      }
    }
  }
  if {$n_in == 0} { error "macro diodes: no macro input got a diode" }
  puts "macro diodes: $n_in at SRAM inputs, $n_out at gates driven by SRAM outputs, $skipped_tie inputs from tie cells left out"
  return [expr {$n_in + $n_out}]
}
