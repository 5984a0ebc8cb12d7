design = "design.json"
patience = 4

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

# STRUCTURE
# Reserved fields of the interface (Epsomite-WSB interface, sections Response, Drain command
# and Check result).
[[allow]]
what = "constant_output"
names = ["host_resp_data[0]", "host_resp_data[1]", "host_resp_data[2]", "host_resp_data[3]",
         "host_resp_data[4]", "host_resp_data[5]", "host_resp_data[6]", "host_resp_data[7]",
         "host_resp_data[8]", "host_resp_data[9]",
         "fmt_cmd_data[0]", "fmt_cmd_data[1]", "fmt_cmd_data[2]"]
reason = "reserved bits of the response (9:0) and of the drain command (2:0), 0 by the interface"
[[allow]]
what = "unread_input"
names = ["fmt_chk_data[0]", "fmt_chk_data[1]", "fmt_chk_data[2]"]
reason = "check result bits 1:0 are reserved and ignored; bit 2 echoes the command's rewrite flag, which the block does not use"

# CLOCK-DOMAIN CROSSINGS
# Every crossing goes through the formatter bridge (plan, section Clocking and resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_cmd_fifo.wr_gray", "u_bridge.u_cmd_fifo.rd_gray",
        "u_bridge.u_chk_fifo.wr_gray", "u_bridge.u_chk_fifo.rd_gray",
        "u_bridge.u_cmd_fifo.wr_bin[3]", "u_bridge.u_cmd_fifo.rd_bin[3]",
        "u_bridge.u_chk_fifo.wr_bin[3]", "u_bridge.u_chk_fifo.rd_bin[3]"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers; bit 3 of each binary count equals the Gray count's top bit, and synthesis keeps one register for both"
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_up", "u_bridge.fmt_up", "u_bridge.fmt_hold"]
reason = "each domain's out-of-reset and hold levels reach the other domain through two-flop synchronizers"
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_rst.u_sync.meta"]
modes = ["func"]
reason = "the core reset is synchronized to clk_core for both assertion and release by the two-flop core reset synchronizer, so it acts only while clk_core runs"
[[crossing]]
scheme = "reset"
from = ["rst_fmt_n"]
to = ["u_fmt_rst.u_sync.meta"]
modes = ["func"]
reason = "the formatter reset is synchronized to clk_fmt for both assertion and release by the two-flop formatter reset synchronizer, so it acts only while clk_fmt runs"
[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_cmd_fifo.g_word[*].value"]
to = ["u_bridge.fmt_cmd_data"]
reason = "command FIFO words, read only at entries that the synchronized write pointer shows written"
[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_chk_fifo.g_word[*].value"]
to = ["u_verify.r0", "u_verify.read_slot"]
reason = "u_verify.r0 loads the check FIFO's read entry on every clk_core edge, so while the FIFO is empty it can sample an entry that the formatter side is writing. r0_valid is set only by a pop at an entry that the synchronized write pointer shows written, and it and the valid bits behind it gate every consumer of r0 and read_slot (bitmap writes, the slot memories' port B enable, the release)"

