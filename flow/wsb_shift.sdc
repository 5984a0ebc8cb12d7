# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fmt -period 40.0 [get_ports clk_fmt]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.33 [get_clocks clk_fmt]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fmt}]

# CASE ANALYSIS
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers so that the tester controls the resets.
set_case_analysis 1 [get_ports scan_mode]
