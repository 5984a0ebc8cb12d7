# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
}
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters { lappend lef_files $sram_dir/lef/$master.lef }
set lib_files(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set lib_files(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend lib_files(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend lib_files(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set sdc_files {flow/wsb.sdc}
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# FLOORPLAN
# The outline is derived in the plan's floorplan section (Outline and width): the routed
# standard-cell area of the RTL frozen at 269840d (run r26) at 53% of the core less macros
# and keep-out, at 1.3:1.
set die_width 2730.0
set aspect_ratio 1.3
set core_margin_x 12.0               ;# 25 Metal2 tracks
set core_margin_y 11.34              ;# 3 rows
set site_name CoreSite
set keepout_width_fraction 0.18
set keepout_height_fraction 0.22
set keepout_layers {Metal1 Metal2 Metal3}
set halo_pin_edge 40.0
set halo_other_edge 10.0
set spine_offset 60.0                ;# spine centre line above core centre
set spine_back_gap 20.0              ;# between back-to-back macros
set north_row_gaps {}                ;# the last macro stands against the keep-out
set spine_lower_gaps {14.0}          ;# between the spine's lower macros, west to east
set south_row_gaps {60.0 40.0}       ;# the last macro stands flush with the core's east edge
set mouth_width_max 100.0            ;# wider gaps between row macros are open floor

# Macros by role: instance pattern and kit master.
set macros {
  zone_ram   *u_zone_ram*u_macro     RM_IHPSG13_1P_256x64_c2_bm_bist
  desc_ram_0 *u_desc_ram*0*u_macro   RM_IHPSG13_2P_512x32_c2_bm_bist
  desc_ram_1 *u_desc_ram*1*u_macro   RM_IHPSG13_2P_512x32_c2_bm_bist
  link_ram_0 *u_link_ram*0*u_macro   RM_IHPSG13_2P_512x32_c2_bm_bist
  link_ram_1 *u_link_ram*1*u_macro   RM_IHPSG13_2P_512x32_c2_bm_bist
  bitmap_ram_0 *u_bitmap_ram*0*u_macro RM_IHPSG13_1P_512x64_c2_bm_bist
  bitmap_ram_1 *u_bitmap_ram*1*u_macro RM_IHPSG13_1P_512x64_c2_bm_bist
  free_ram_0 *u_free_ram*0*u_macro   RM_IHPSG13_1P_512x16_c2_bm_bist
  free_ram_1 *u_free_ram*1*u_macro   RM_IHPSG13_1P_512x16_c2_bm_bist
}
# The die's centre is left free for the clock roots and the repeaters of nets that cross it.
# The bitmap SRAMs stand at the east ends of the rows, next to the verify logic and the
# formatter edge. The zone table, free b1 and link b1 form a spine at the host edge: the
# zone table faces north into channel A, free b1 and link b1 face south into channel B, with
# link b1 at the spine's east end, nearest the drain loop and the retire logic. On the
# 2,730 um die the north row has room for two macros and the north pins only.
set north_row {desc_ram_1 bitmap_ram_1}
set north_pin_gap {desc_ram_1 bitmap_ram_1}
set spine_upper {zone_ram}
set spine_lower {free_ram_1 link_ram_1}
set south_row {desc_ram_0 link_ram_0 free_ram_0 bitmap_ram_0}

# PINS
set host_pins {host_*}
set fmt_pins {fmt_*}
set north_pins {clk_core clk_fmt rst_core_n rst_fmt_n scan_*}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set signal_layers {Metal1 Metal5}

# POWER GRID
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 30.0                ;# below the 38.8 um reach of the SRAMs' short VDD! pins
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 13.6

# SCAN
set scan_cells {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains {clk_core 7 clk_fmt 1}
set async_inputs {rst_core_n rst_fmt_n}
set scan_band_height 60.0            ;# stitching order is serpentine over bands this high

# PLACEMENT
# Target density of global placement. At 0.65 (runs r07 to r14) the densest 125 um windows
# of r11 stood at 66.5% after placement and at up to 99.7% after the tree stage, with 50 of
# 262 windows over 80%: the clock and hold buffers go in beside the registers, and the
# per-zone tables pack registers densest. Legalization then moved cells by up to 240 um and
# r11's detailed routing stalled in those windows (295 of its 323 violations in x 250 to
# 500 um, y 370 to 870 um). At 0.55 the tree's growth has room near the registers.
set place_density 0.55
set max_wire_length 800
set channel_density_target 65.0
# The platform's own list: clock gates are placed by synthesis only, and sighold and the
# double-drive reset flop are kept out of repair.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CLOCK TREE AND REPAIR
set cts_cluster_size 8               ;# the kit's fanout limit
set cts_cluster_diameter 60
set cts_buffer_distance 200
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set setup_margin 0.0
# Wire capacitance for the estimates, as a factor on the platform's figures per corner. On
# run r09, extraction from the routed wires gave nets of 30 fF and more (estimated on global
# routes) 1.21 to 1.29 times the estimate, and sign-off times the slow corner at 1.12 times
# the extracted capacitance: 1.4 in all. Short nets came out below the estimate, and the
# fast corner, where hold is judged on short paths at 0.88 times, keeps the platform's figure.
set wire_cap_scale {slow 1.4 fast 1.0}
set hold_margin 0.05

# ROUTING
set route_layers Metal2-Metal5
# Capacity held back from global routing per layer, Metal2 to Metal5. Runs r09 to r11
# routed with 0.35/0.3/0.1/0.1 and no overflow, leaving Metal4 and Metal5 at 22 to 23% use
# against 53 to 55% on Metal2 and Metal3; r11's detailed routing then stalled at 102
# violations, nearly all on Metal2. Holding back more of Metal2 and Metal3 to push wires up
# overflowed twice: 0.65/0.5/0.15/0.15 (run r13, still in overflow iterations after three
# hours) and 0.5/0.4/0.15/0.15 (run r14, 30 iterations and a second round without clearing
# it; both were stopped before a congestion report). The figures therefore stay at r11's,
# and the Metal2 stall needs another cure.
# ROUTE_ADJUSTMENTS overrides them for an experiment, or for a repair on a database routed
# with other figures, whose incremental routing must see the capacity its wires were routed in.
set route_adjustments {Metal2 0.35 Metal3 0.3 Metal4 0.1 Metal5 0.1}
if {[info exists ::env(ROUTE_ADJUSTMENTS)]} { set route_adjustments $::env(ROUTE_ADJUSTMENTS) }
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_ratio_margin 30
