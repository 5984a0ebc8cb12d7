# MODE
# Sign-off passes MODE as a Tcl and an environment variable. The flow sets ::MODE itself.
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
}
# The flow's repair steps use a third value, flow: the functional clocks with scan_en and
# scan_mode left free, so that the shift paths get their hold repair in the same pass.
if {$mode ni {func shift flow}} {
  error "wsb.sdc: MODE must be func, shift or flow, not '$mode'"
}

# CLOCKS
if {$mode in {func flow}} {
  create_clock -name clk_core -period 8.474 [get_ports clk_core]
  create_clock -name clk_fmt -period 11.111 [get_ports clk_fmt]
} else {
  create_clock -name clk_core -period 40.0 [get_ports clk_core]
  create_clock -name clk_fmt -period 40.0 [get_ports clk_fmt]
}
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.33 [get_clocks clk_fmt]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fmt}]

# CASE ANALYSIS
if {$mode eq "func"} {
  # Functional mode holds scan shift off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode takes the resets through their synchronizers.
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan shift on.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode bypasses the reset synchronizers, so that the tester drives the resets directly.
  set_case_analysis 1 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {host_desc_ready host_resp_valid host_resp_data[*] scan_out[*]}]
set_load 0.020 [get_ports {fmt_cmd_valid fmt_cmd_data[*] fmt_chk_ready}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fmt_outside [at_mean_arrival clk_fmt]

# HOST INTERFACE (clk_core, west)
set host_inputs [get_ports {host_desc_valid host_desc_data[*] host_resp_ready}]
set host_outputs [get_ports {host_desc_ready host_resp_valid host_resp_data[*]}]
set_input_delay {*}$core_outside -max 3.4 $host_inputs
set_input_delay {*}$core_outside -min 0.0 $host_inputs
set_output_delay {*}$core_outside -max 3.4 $host_outputs
set_output_delay {*}$core_outside -min 0.0 $host_outputs

# FORMATTER INTERFACE (clk_fmt, east)
set fmt_inputs [get_ports {fmt_cmd_ready fmt_chk_valid fmt_chk_data[*]}]
set fmt_outputs [get_ports {fmt_cmd_valid fmt_cmd_data[*] fmt_chk_ready}]
set_input_delay {*}$fmt_outside -max 5.0 $fmt_inputs
set_input_delay {*}$fmt_outside -min 0.0 $fmt_inputs
set_output_delay {*}$fmt_outside -max 5.0 $fmt_outputs
set_output_delay {*}$fmt_outside -min 0.0 $fmt_outputs

# SCAN INTERFACE (north)
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 8.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 8.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fmt_outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fmt_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fmt_outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fmt_outside -min 0.0 [get_ports {scan_out[7]}]

if {$mode in {func flow}} {
  # The chains carry no data in functional mode, and the tester budget of 8 ns is for shift
  # only. Setup is dropped on the chain inputs, and their hold check is kept.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # Same reason for the chain outputs.
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# CLOCK DOMAIN CROSSINGS
# The clocks are asynchronous, and every crossing goes through a Gray pointer or a level
# synchronizer. The bound keeps the skew between pointer bits under one core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fmt]
# Same bound for the formatter to core direction.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_fmt] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks, and the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fmt]
# Same reason for the formatter to core direction.
set_false_path -hold -from [get_clocks clk_fmt] -to [get_clocks clk_core]

# RESETS
# Each reset gets an arrival at its own clock only so that the timer traces it, because the
# first stage of a reset synchronizer is otherwise an unconstrained endpoint. The bound below
# replaces the clocked check.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_fmt 0.0 [get_ports rst_fmt_n]
# Both resets are asynchronous inputs, sampled by the reset synchronizers in functional mode
# and taken straight to the flip-flops in scan mode. One core period bounds their spread.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_fmt_n}]
# No hold relation exists for an asynchronous input.
set_false_path -hold -from [get_ports {rst_core_n rst_fmt_n}]
