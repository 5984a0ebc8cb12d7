# CLOCKS
create_clock -name clk_core -period 8.474 [get_ports clk_core]
create_clock -name clk_fmt -period 11.111 [get_ports clk_fmt]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.33 [get_clocks clk_fmt]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fmt}]

# CASE ANALYSIS
# Scan shift off and reset synchronizers in use. The placement and clock tree stages set
# ::flow_scan_free to time the shift paths at the functional clocks, so that hold repair sees them.
if {!([info exists ::flow_scan_free] && $::flow_scan_free)} {
  # Functional mode holds scan shift off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode uses the reset synchronizers.
  set_case_analysis 0 [get_ports scan_mode]
}

# SCAN PORTS
# Chains are observed only in shift mode. In functional mode the chip's scan mux isolates
# these pins, so only their hold check is kept.
set_false_path -setup -from [get_ports scan_in*]
# Same reason as above for the chain outputs.
set_false_path -setup -to [get_ports scan_out*]
