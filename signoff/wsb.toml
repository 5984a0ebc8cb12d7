include = "signoff/wsb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/wsb.sdc"]
vars = { MODE = "func" }
[[mode]]
name = "shift"
sdc = ["flow/wsb.sdc"]
vars = { MODE = "shift" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# PORTS OUTSIDE THE LOCKED MODES
# The specification gives the host, formatter and scan budgets for one mode each. The
# functional ports keep the same budgets in shift mode and the scan ports theirs in
# functional mode, and the clock and reset pins take the same driving cell as the others.
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10
[[timing.port]]
name = "fmt_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"
[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"
