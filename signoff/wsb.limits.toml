kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 cells

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_delay_ns = 8.0                 # Gray pointers and asynchronous inputs, under one core period

# FUNCTIONAL MODE
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.474                  # 118 MHz
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = "clk_fmt"
modes = ["func"]
period_ns = 11.111                 # 90 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.33]

# SCAN SHIFT MODE
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = "clk_fmt"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.33]

# PORT BUDGETS
[[timing.port]]
name = "host_*"                    # west edge, host command block abuts
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10
[[timing.port]]
name = "fmt_*"                     # east edge, formatter beyond the buffer manager
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20
[[timing.port]]
name = "scan_*"                    # north edge, tester through the chip's scan mux
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS
[[goal]]
figure = "macro_area_um2"          # the nine SRAMs at their specified sizes
min = 1086000
[[goal]]
figure = "bench_admit_interval"    # sustained core cycles per admitted descriptor
max = 2.0
[[goal]]
figure = "bench_drain_interval"    # sustained core cycles per drained slot
max = 2.0
[[goal]]
figure = "bench_retire_interval"   # sustained core cycles per retired verify result
max = 2.0
[[goal]]
figure = "bench_admit_latency"     # longest acceptance-to-response, core cycles, no contention
max = 7
[[goal]]
figure = "die_area_um2"            # outline of the RTL frozen at 269840d: 2,730 x 2,100 um (1.3:1, 53% utilization)
min = 5732000
max = 5734000
