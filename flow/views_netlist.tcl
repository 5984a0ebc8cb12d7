source flow/settings.tcl
source flow/util.tcl

set_thread_count $thread_count
read_libraries slow
read_db $::env(VIEW_DB)

# Filler cells carry no logic and are left out. The power netlist keeps VDD and VSS on every
# cell, macros and antenna diodes included.
if {$::env(VIEW_POWER_PINS)} {
  write_verilog -include_pwr_gnd -remove_cells $filler_cells $::env(VIEW_NETLIST)
} else {
  write_verilog -remove_cells $filler_cells $::env(VIEW_NETLIST)
}
