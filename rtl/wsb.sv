// Write staging buffer manager top level.
module wsb
  import wsb_pkg::*;
#(
    parameter int PRT_ENTRIES = 24
) (
    input  logic        clk_core,
    input  logic        clk_fmt,
    input  logic        rst_core_n,
    input  logic        rst_fmt_n,

    // HOST
    input  logic        host_desc_valid,
    output logic        host_desc_ready,
    input  logic [63:0] host_desc_data,
    output logic        host_resp_valid,
    input  logic        host_resp_ready,
    output logic [31:0] host_resp_data,

    // FORMATTER
    output logic        fmt_cmd_valid,
    input  logic        fmt_cmd_ready,
    output logic [63:0] fmt_cmd_data,
    input  logic        fmt_chk_valid,
    output logic        fmt_chk_ready,
    input  logic [47:0] fmt_chk_data,

    // SCAN
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

  // RESETS
  logic                   core_rst_n;
  logic                   fmt_rst_n;

  // SEQUENCING
  logic                   phase;
  logic                   init_active;
  logic [8:0]             init_index;
  logic                   init_done;
  logic                   fmt_down;
  logic                   recovering;

  // CONFIGURATION
  logic [63:0]            packet;
  logic                   is_write;
  logic                   is_set_capacity;
  logic                   is_set_track;
  logic                   is_zone_reset;
  logic                   is_zone_finish;
  logic                   apply_capacity;
  logic                   apply_track;
  logic [16:0]            apply_value;
  logic [16:0]            capacity;
  logic [9:0]             sectors_per_track;

  // PENDING-REWRITE TABLE
  logic [7:0]             query_zone;
  logic [15:0]            query_offset;
  logic [16:0]            query_end;
  logic [7:0]             decide_zone;
  logic [15:0]            decide_offset;
  logic [16:0]            decide_end;
  logic                   decide_hit;
  logic [9:0]             owner_slot;
  logic [PRT_ENTRIES-1:0] owner_match;
  logic                   prt_full;
  logic                   insert_valid;
  logic [7:0]             insert_zone;
  logic [15:0]            insert_start;
  logic [16:0]            insert_guard_end;
  logic [9:0]             insert_slot;
  logic                   remove_valid;
  logic [PRT_ENTRIES-1:0] remove_match;

  // ADMIT
  logic [1:0]             prefetch_valid;
  logic [1:0][8:0]        prefetch_slot;
  logic                   prefer_bank_1;
  logic [1:0][9:0]        bank_free;
  logic                   take_valid;
  logic                   take_bank;
  logic [7:0]             busy_zone;
  logic                   busy;
  logic                   no_entry_clear;
  logic                   new_valid;
  logic [9:0]             new_slot;
  desc_word_t             new_desc;
  link_word_t             new_link;
  logic                   tail_write;
  logic [9:0]             tail_slot;
  logic [9:0]             tail_next;
  logic                   commit_valid;
  logic [7:0]             commit_zone;
  logic [9:0]             commit_slot;
  logic                   commit_tail_valid;
  logic [9:0]             commit_tail;

  // SLOT WORD READS
  logic                   fetch_valid;
  logic [9:0]             fetch_slot;
  logic                   read_valid;
  logic [9:0]             read_slot;
  desc_word_t             port_desc;
  link_word_t             port_link;
  logic                   fetch_rewrite;

  // DRAIN
  logic                   cmd_push;
  logic [63:0]            cmd_data;
  logic                   cmd_full;
  logic                   issue_valid;
  logic [7:0]             issue_zone;
  logic [9:0]             issue_slot;
  logic [4:0]             issue_count;
  logic                   issue_first;
  logic                   issue_drop;
  logic                   alloc_valid;
  logic                   cand_valid;
  logic [7:0]             cand_zone;
  logic [9:0]             cand_slot;
  logic [4:0]             cand_count;
  logic                   writeback_load;
  logic [31:0]            writeback_select;
  logic                   writeback_valid;
  logic [7:0]             writeback_zone;
  logic [9:0]             writeback_head;
  logic                   window_clear;

  // VERIFY
  logic                   chk_valid;
  logic [47:0]            chk_data;
  logic                   chk_pop;
  logic [7:0]             look_zone;
  logic [9:0]             look_slot;
  logic [4:0]             look_out;
  logic [4:0]             look_discard;
  logic                   look_no_entry;
  logic [7:0]             update_zone;
  logic [9:0]             update_slot;
  logic                   update_out_write;
  logic [4:0]             update_out;
  logic                   update_discard_write;
  logic [4:0]             update_discard;
  logic                   update_retire_write;
  logic [9:0]             update_retire;
  logic                   update_rewind;
  logic                   update_release;
  logic                   update_no_entry_set;
  logic                   update_no_entry_clear;
  logic                   push_valid;
  logic [9:0]             push_slot;

  // RESET SYNCHRONIZERS
  wsb_reset_sync u_core_rst (
      .clk      (clk_core),
      .rst_n_in (rst_core_n),
      .scan_mode(scan_mode),
      .rst_n_out(core_rst_n)
  );

  wsb_reset_sync u_fmt_rst (
      .clk      (clk_fmt),
      .rst_n_in (rst_fmt_n),
      .scan_mode(scan_mode),
      .rst_n_out(fmt_rst_n)
  );

  // Chains are stitched in the netlist, so the RTL drives the outputs low.
  assign scan_out = 8'd0;

  // CONFIGURATION
  wsb_config u_config (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .packet           (packet),
      .is_write         (is_write),
      .is_set_capacity  (is_set_capacity),
      .is_set_track     (is_set_track),
      .is_zone_reset    (is_zone_reset),
      .is_zone_finish   (is_zone_finish),
      .apply_capacity   (apply_capacity),
      .apply_track      (apply_track),
      .apply_value      (apply_value),
      .capacity         (capacity),
      .sectors_per_track(sectors_per_track)
  );

  // ADMIT
  wsb_ingest u_ingest (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .host_desc_valid  (host_desc_valid),
      .host_desc_ready  (host_desc_ready),
      .host_desc_data   (host_desc_data),
      .host_resp_valid  (host_resp_valid),
      .host_resp_ready  (host_resp_ready),
      .host_resp_data   (host_resp_data),
      .phase            (phase),
      .init_active      (init_active),
      .init_index       (init_index),
      .init_done        (init_done),
      .packet           (packet),
      .is_write         (is_write),
      .is_set_capacity  (is_set_capacity),
      .is_set_track     (is_set_track),
      .is_zone_reset    (is_zone_reset),
      .is_zone_finish   (is_zone_finish),
      .apply_capacity   (apply_capacity),
      .apply_track      (apply_track),
      .apply_value      (apply_value),
      .capacity         (capacity),
      .query_zone       (query_zone),
      .query_offset     (query_offset),
      .query_end        (query_end),
      .decide_zone      (decide_zone),
      .decide_offset    (decide_offset),
      .decide_end       (decide_end),
      .decide_hit       (decide_hit),
      .prefetch_valid   (prefetch_valid),
      .prefetch_slot    (prefetch_slot),
      .prefer_bank_1    (prefer_bank_1),
      .bank_free        (bank_free),
      .take_valid       (take_valid),
      .take_bank        (take_bank),
      .busy_zone        (busy_zone),
      .busy             (busy),
      .no_entry_clear   (no_entry_clear),
      .new_valid        (new_valid),
      .new_slot         (new_slot),
      .new_desc         (new_desc),
      .new_link         (new_link),
      .tail_write       (tail_write),
      .tail_slot        (tail_slot),
      .tail_next        (tail_next),
      .commit_valid     (commit_valid),
      .commit_zone      (commit_zone),
      .commit_slot      (commit_slot),
      .commit_tail_valid(commit_tail_valid),
      .commit_tail      (commit_tail)
  );

  wsb_hazard #(
      .PRT_ENTRIES(PRT_ENTRIES)
  ) u_hazard (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .query_zone      (query_zone),
      .query_offset    (query_offset),
      .query_end       (query_end),
      .decide_zone     (decide_zone),
      .decide_offset   (decide_offset),
      .decide_end      (decide_end),
      .decide_hit      (decide_hit),
      .owner_slot      (owner_slot),
      .owner_match     (owner_match),
      .full            (prt_full),
      .insert_valid    (insert_valid),
      .insert_zone     (insert_zone),
      .insert_start    (insert_start),
      .insert_guard_end(insert_guard_end),
      .insert_slot     (insert_slot),
      .remove_valid    (remove_valid),
      .remove_match    (remove_match)
  );

  // SLOTS AND CHAINS
  wsb_slot_manager u_slot_manager (
      .clk                  (clk_core),
      .rst_n                (core_rst_n),
      .scan_en              (scan_en),
      .fmt_down             (fmt_down),
      .phase                (phase),
      .init_active          (init_active),
      .init_index           (init_index),
      .init_done            (init_done),
      .prefetch_valid       (prefetch_valid),
      .prefetch_slot        (prefetch_slot),
      .prefer_bank_1        (prefer_bank_1),
      .bank_free            (bank_free),
      .take_valid           (take_valid),
      .take_bank            (take_bank),
      .push_valid           (push_valid),
      .push_slot            (push_slot),
      .busy_zone            (busy_zone),
      .busy                 (busy),
      .no_entry_clear       (no_entry_clear),
      .new_valid            (new_valid),
      .new_slot             (new_slot),
      .new_desc             (new_desc),
      .new_link             (new_link),
      .tail_write           (tail_write),
      .tail_slot            (tail_slot),
      .tail_next            (tail_next),
      .commit_valid         (commit_valid),
      .commit_zone          (commit_zone),
      .commit_slot          (commit_slot),
      .fetch_valid          (fetch_valid),
      .fetch_slot           (fetch_slot),
      .read_valid           (read_valid),
      .read_slot            (read_slot),
      .port_desc            (port_desc),
      .port_link            (port_link),
      .fetch_rewrite        (fetch_rewrite),
      .issue_valid          (issue_valid),
      .issue_zone           (issue_zone),
      .issue_slot           (issue_slot),
      .issue_count          (issue_count),
      .issue_first          (issue_first),
      .issue_drop           (issue_drop),
      .alloc_valid          (alloc_valid),
      .cand_valid           (cand_valid),
      .cand_zone            (cand_zone),
      .cand_slot            (cand_slot),
      .cand_count           (cand_count),
      .recovering           (recovering),
      .writeback_load       (writeback_load),
      .writeback_select     (writeback_select),
      .writeback_valid      (writeback_valid),
      .writeback_zone       (writeback_zone),
      .writeback_head       (writeback_head),
      .window_clear         (window_clear),
      .look_zone            (look_zone),
      .look_slot            (look_slot),
      .look_out             (look_out),
      .look_discard         (look_discard),
      .look_no_entry        (look_no_entry),
      .update_zone          (update_zone),
      .update_slot          (update_slot),
      .update_out_write     (update_out_write),
      .update_out           (update_out),
      .update_discard_write (update_discard_write),
      .update_discard       (update_discard),
      .update_retire_write  (update_retire_write),
      .update_retire        (update_retire),
      .update_rewind        (update_rewind),
      .update_release       (update_release),
      .update_no_entry_set  (update_no_entry_set),
      .update_no_entry_clear(update_no_entry_clear)
  );

  // DRAIN
  wsb_drain u_drain (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .phase            (phase),
      .init_done        (init_done),
      .cmd_full         (cmd_full),
      .cmd_push         (cmd_push),
      .cmd_data         (cmd_data),
      .fetch_valid      (fetch_valid),
      .fetch_slot       (fetch_slot),
      .fetch_desc       (port_desc),
      .fetch_link       (port_link),
      .fetch_rewrite    (fetch_rewrite),
      .issue_valid      (issue_valid),
      .issue_zone       (issue_zone),
      .issue_slot       (issue_slot),
      .issue_count      (issue_count),
      .issue_first      (issue_first),
      .issue_drop       (issue_drop),
      .cand_valid       (cand_valid),
      .cand_zone        (cand_zone),
      .cand_slot        (cand_slot),
      .cand_count       (cand_count),
      .alloc_valid      (alloc_valid),
      .recovering       (recovering),
      .writeback_load   (writeback_load),
      .writeback_select (writeback_select),
      .writeback_valid  (writeback_valid),
      .writeback_zone   (writeback_zone),
      .writeback_head   (writeback_head),
      .window_clear     (window_clear),
      .commit_tail_valid(commit_tail_valid),
      .commit_zone      (commit_zone),
      .commit_tail      (commit_tail),
      .commit_slot      (commit_slot),
      .zone_update_valid(update_out_write),
      .zone_update_zone (update_zone),
      .zone_update_drop (update_rewind),
      .zone_update_count(update_out)
  );

  // VERIFY
  wsb_verify #(
      .PRT_ENTRIES(PRT_ENTRIES)
  ) u_verify (
      .clk                  (clk_core),
      .rst_n                (core_rst_n),
      .phase                (phase),
      .init_active          (init_active),
      .init_index           (init_index),
      .init_done            (init_done),
      .fmt_down             (fmt_down),
      .recovering           (recovering),
      .sectors_per_track    (sectors_per_track),
      .chk_valid            (chk_valid),
      .chk_data             (chk_data),
      .chk_pop              (chk_pop),
      .read_valid           (read_valid),
      .read_slot            (read_slot),
      .read_desc            (port_desc),
      .read_link            (port_link),
      .look_zone            (look_zone),
      .look_slot            (look_slot),
      .look_out             (look_out),
      .look_discard         (look_discard),
      .look_no_entry        (look_no_entry),
      .issue_valid          (issue_valid),
      .issue_zone           (issue_zone),
      .update_zone          (update_zone),
      .update_slot          (update_slot),
      .update_out_write     (update_out_write),
      .update_out           (update_out),
      .update_discard_write (update_discard_write),
      .update_discard       (update_discard),
      .update_retire_write  (update_retire_write),
      .update_retire        (update_retire),
      .update_rewind        (update_rewind),
      .update_release       (update_release),
      .update_no_entry_set  (update_no_entry_set),
      .update_no_entry_clear(update_no_entry_clear),
      .push_valid           (push_valid),
      .push_slot            (push_slot),
      .owner_slot           (owner_slot),
      .owner_match          (owner_match),
      .prt_full             (prt_full),
      .insert_valid         (insert_valid),
      .insert_zone          (insert_zone),
      .insert_start         (insert_start),
      .insert_guard_end     (insert_guard_end),
      .insert_slot          (insert_slot),
      .remove_valid         (remove_valid),
      .remove_match         (remove_match)
  );

  // FORMATTER BRIDGE
  wsb_fmt_bridge u_bridge (
      .clk_core     (clk_core),
      .core_rst_n   (core_rst_n),
      .clk_fmt      (clk_fmt),
      .fmt_rst_n    (fmt_rst_n),
      .scan_en      (scan_en),
      .cmd_push     (cmd_push),
      .cmd_data     (cmd_data),
      .cmd_full     (cmd_full),
      .chk_valid    (chk_valid),
      .chk_data     (chk_data),
      .chk_pop      (chk_pop),
      .chk_flush    (~init_done),
      .fmt_down     (fmt_down),
      .fmt_cmd_valid(fmt_cmd_valid),
      .fmt_cmd_ready(fmt_cmd_ready),
      .fmt_cmd_data (fmt_cmd_data),
      .fmt_chk_valid(fmt_chk_valid),
      .fmt_chk_ready(fmt_chk_ready),
      .fmt_chk_data (fmt_chk_data)
  );

endmodule
