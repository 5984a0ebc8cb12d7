// Slot memories, free lists, per-zone chain tables, refill finder and recovery walk.
module wsb_slot_manager
  import wsb_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             fmt_down,

    // SEQUENCING
    output logic             phase,
    output logic             init_active,
    output logic [8:0]       init_index,
    output logic             init_done,

    // FREE SLOTS
    output logic [1:0]       prefetch_valid,
    output logic [1:0][8:0]  prefetch_slot,
    output logic             prefer_bank_1,
    output logic [1:0][9:0]  bank_free,
    input  logic             take_valid,
    input  logic             take_bank,
    input  logic             push_valid,
    input  logic [9:0]       push_slot,

    // ADMIT
    input  logic [7:0]       busy_zone,
    output logic             busy,
    output logic             no_entry_clear,
    input  logic             new_valid,
    input  logic [9:0]       new_slot,
    input  desc_word_t       new_desc,
    input  link_word_t       new_link,
    input  logic             tail_write,
    input  logic [9:0]       tail_slot,
    input  logic [9:0]       tail_next,
    input  logic             commit_valid,
    input  logic [7:0]       commit_zone,
    input  logic [9:0]       commit_slot,

    // SLOT WORD READS
    input  logic             fetch_valid,
    input  logic [9:0]       fetch_slot,
    input  logic             read_valid,
    input  logic [9:0]       read_slot,
    output desc_word_t       port_desc,
    output link_word_t       port_link,
    output logic             fetch_rewrite,

    // DRAIN ISSUE AND REFILL
    input  logic             issue_valid,
    input  logic [7:0]       issue_zone,
    input  logic [9:0]       issue_slot,
    input  logic [4:0]       issue_count,
    input  logic             issue_first,
    input  logic             issue_drop,
    input  logic             alloc_valid,
    output logic             cand_valid,
    output logic [7:0]       cand_zone,
    output logic [9:0]       cand_slot,
    output logic [4:0]       cand_count,

    // RECOVERY
    output logic             recovering,
    output logic             writeback_load,
    output logic [31:0]      writeback_select,
    input  logic             writeback_valid,
    input  logic [7:0]       writeback_zone,
    input  logic [9:0]       writeback_head,
    output logic             window_clear,

    // VERIFY
    input  logic [7:0]       look_zone,
    input  logic [9:0]       look_slot,
    output logic [4:0]       look_out,
    output logic [4:0]       look_discard,
    output logic             look_no_entry,
    input  logic [7:0]       update_zone,
    input  logic [9:0]       update_slot,
    input  logic             update_out_write,
    input  logic [4:0]       update_out,
    input  logic             update_discard_write,
    input  logic [4:0]       update_discard,
    input  logic             update_retire_write,
    input  logic [9:0]       update_retire,
    input  logic             update_rewind,
    input  logic             update_release,
    input  logic             update_no_entry_set,
    input  logic             update_no_entry_clear
);

  typedef enum logic [1:0] {
    REC_IDLE,
    REC_DOWN,
    REC_WRITEBACK,
    REC_WALK
  } recovery_state_t;

  // FREE LISTS
  logic [9:0]       stack_depth [2];
  logic [1:0]       prefetch_pending;
  logic [1:0]       pop_read;
  logic [1:0]       push_write;
  logic [1:0]       free_en;
  logic [1:0]       free_we;
  logic [8:0]       free_addr [2];
  logic [15:0]      free_wdata [2];
  logic [15:0]      free_rdata [2];

  // SLOT WORD CAPTURE
  logic [1:0]       desc_a_en;
  logic [1:0]       link_a_en;
  logic [1:0]       port_b_en;
  logic [8:0]       port_b_addr;
  logic [8:0]       link_a_addr;
  logic [31:0]      link_a_wdata;
  logic [31:0]      link_a_wmask;
  logic [31:0]      desc_a_rdata [2];
  logic [31:0]      link_a_rdata [2];
  logic [31:0]      desc_b_rdata [2];
  logic [31:0]      link_b_rdata [2];
  logic [31:0]      desc_b_q [2];
  logic [31:0]      link_b_q [2];
  logic             read_bank_sampled;
  logic             read_bank_captured;
  logic [9:0]       fetch_slot_q;

  // PER-ZONE TABLES
  logic [9:0]       head_slot [ZONES];
  logic [ZONES-1:0] head_valid;
  logic [ZONES-1:0] in_window;
  logic [4:0]       outstanding [ZONES];
  logic [4:0]       discard [ZONES];
  logic [9:0]       retire [ZONES];
  logic [31:0]      issued [32];
  logic [31:0]      no_entry [32];
  logic [10:0]      no_entry_count;
  logic [10:0]      no_entry_count_next;

  // TABLE WRITE REQUESTS
  logic             head_request;               // rewind or recovery head, unconditional
  logic [7:0]       head_request_zone;
  logic [9:0]       head_request_slot;
  logic             drain_port;
  logic             out_we;
  logic [7:0]       out_wzone;
  logic [4:0]       out_wvalue;
  logic             discard_we;
  logic [7:0]       discard_wzone;
  logic [4:0]       discard_wvalue;
  logic             retire_we;
  logic [7:0]       retire_wzone;
  logic [9:0]       retire_wvalue;
  logic             issued_we;
  logic [9:0]       issued_wslot;
  logic             no_entry_we;

  // PENDING WRITES
  // Writes are registered here on the edge where they take effect and land in
  // the tables one edge later. Every reader overlays them.
  typedef struct packed {
    logic       head_valid;
    logic [7:0] head_zone;
    logic       commit_valid;
    logic [7:0] commit_zone;
    logic [9:0] head_slot;
    logic       drop_valid;
    logic [7:0] drop_zone;
    logic       out_valid;
    logic [7:0] out_zone;
    logic [4:0] out_value;
    logic       discard_valid;
    logic [7:0] discard_zone;
    logic [4:0] discard_value;
    logic [9:0] retire_value;
    logic [4:0] issued_bit;
    logic       issued_value;
    logic [4:0] no_entry_bit;
    logic       no_entry_value;
    logic       window_clear;
  } pending_t;

  pending_t         pending;

  // GATE ENABLE LINES
  logic [15:0]      commit_high_q;
  logic [15:0]      commit_low_q;
  logic [15:0]      head_write_high_q;
  logic [15:0]      head_write_low_q;
  logic [15:0]      drop_high_q;
  logic [15:0]      drop_low_q;
  logic [15:0]      retire_high_q;
  logic [15:0]      retire_low_q;
  logic [15:0]      out_high_q;
  logic [15:0]      out_low_q;
  logic [15:0]      discard_high_q;
  logic [15:0]      discard_low_q;
  logic [15:0]      alloc_high_q;
  logic [15:0]      alloc_low_q;
  logic [31:0]      issued_word_q;
  logic [31:0]      no_entry_word_q;
  logic [ZONES-1:0] cand_select;

  // ZONE BUSY READ
  logic [15:0]      busy_high_q;
  logic [15:0]      busy_low;
  logic [2:0]       busy_part [16];             // head valid, outstanding, discard
  logic [2:0]       busy_part_q [16];
  logic [7:0]       busy_zone_1q;
  logic [7:0]       busy_zone_2q;
  logic [2:0]       busy_early_q;               // fields written at the partial read
  logic [2:0]       busy_early_write_q;
  logic [2:0]       busy_select_1;
  logic [2:0]       busy_field_q;
  logic [2:0]       busy_field;

  // VERIFY LOOKUP
  logic [15:0]      lookup_high_q;
  logic [15:0]      lookup_low;
  logic [4:0]       lookup_part_out [16];
  logic [4:0]       lookup_part_discard [16];
  logic [4:0]       lookup_part_out_q [16];
  logic [4:0]       lookup_part_discard_q [16];
  logic             lookup_out_hit_q;
  logic [4:0]       lookup_out_value_q;
  logic             lookup_discard_hit_q;
  logic [4:0]       lookup_discard_value_q;
  logic [4:0]       lookup_out_select;
  logic [4:0]       lookup_discard_select;

  // FINDER
  logic [ZONES-1:0] eligible;
  logic [15:0]      group_found;
  logic [3:0]       group_member [16];
  logic [9:0]       group_head [16];
  logic [4:0]       group_count [16];
  logic [15:0]      group_found_q;
  logic [3:0]       group_member_q [16];
  logic [9:0]       group_head_q [16];
  logic [4:0]       group_count_q [16];
  logic [15:0]      group_ready;
  logic [9:0]       group_head_now [16];
  logic [4:0]       group_count_now [16];
  logic [3:0]       rr_group;
  logic [3:0]       rr_member [16];    // member after the last loaded, per group
  logic [3:0]       finder_group;
  logic             finder_found;
  logic             next_found_q;
  logic [7:0]       next_zone_q;
  logic [9:0]       next_head_q;
  logic [4:0]       next_count_q;
  logic [9:0]       next_head_now;
  logic [4:0]       next_count_now;
  logic             cand_load;
  logic [15:0]      cand_high_q;
  logic [15:0]      cand_low_q;

  // RECOVERY
  recovery_state_t  rec_state;
  recovery_state_t  rec_state_next;
  logic [8:0]       rec_index;
  logic [8:0]       rec_index_next;
  logic             rec_b_valid_next;
  logic             rec_read_head;
  logic [7:0]       rec_read_zone;
  logic [9:0]       rec_read_slot;
  logic             rec_step;
  logic             rec_b_valid;                // write stage of the walk
  logic             rec_b_head;
  logic             rec_b_walk;
  logic             rec_b_last;
  logic [7:0]       rec_b_zone;
  logic [9:0]       rec_b_slot;
  logic             rec_write;
  logic [7:0]       rec_head_zone;
  logic [9:0]       rec_head_slot;
  logic             rec_head_write;
  logic             rec_walk_write;
  logic [ZONES-1:0] out_pending;
  logic [ZONES-1:0] discard_pending;
  logic [15:0]      walk_high_q;
  logic [15:0]      walk_low;
  logic [9:0]       walk_part_retire_q [16];
  logic [15:0]      walk_part_pending_q;
  logic             walk_pending;
  logic [9:0]       walk_retire;

  // OVERLAYS
  function automatic logic [2:0] busy_after(input logic [2:0] fields, input logic [7:0] zone, input pending_t write);
    logic [2:0] after;
    after = fields;
    if ((write.head_valid && write.head_zone == zone) || (write.commit_valid && write.commit_zone == zone)) begin
      after[2] = 1'b1;
    end else if (write.drop_valid && write.drop_zone == zone) begin
      after[2] = 1'b0;
    end
    if (write.out_valid && write.out_zone == zone) begin
      after[1] = write.out_value != 5'd0;
    end
    if (write.discard_valid && write.discard_zone == zone) begin
      after[0] = write.discard_value != 5'd0;
    end
    return after;
  endfunction

  // A commit is left out: it never moves the head of a zone that has one.
  function automatic logic [9:0] head_after(input logic [9:0] head, input logic [7:0] zone, input pending_t write);
    return (write.head_valid && write.head_zone == zone) ? write.head_slot : head;
  endfunction

  function automatic logic [4:0] out_after(input logic [4:0] count, input logic [7:0] zone, input pending_t write);
    return (write.out_valid && write.out_zone == zone) ? write.out_value : count;
  endfunction

  function automatic logic [4:0] discard_after(input logic [4:0] count, input logic [7:0] zone, input pending_t write);
    return (write.discard_valid && write.discard_zone == zone) ? write.discard_value : count;
  endfunction
  // PHASE AND INITIALISATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      init_active <= 1'b1;
      init_index <= 9'd0;
      init_done <= 1'b0;
    end else begin
      phase <= ~phase;
      if (init_active) begin
        init_index <= init_index + 9'd1;
        if (init_index == 9'(INIT_WORDS - 1)) begin
          init_active <= 1'b0;
          init_done <= 1'b1;
        end
      end
    end
  end

  // FREE LIST STACKS
  // Phase 0 pops into the prefetch register of a bank, phase 1 pushes a
  // released slot. Initialisation writes every word and leaves both stacks full.
  for (genvar bank = 0; bank < 2; bank++) begin : g_free
    logic capture_clk;

    assign pop_read[bank] = init_done & ~phase & ~prefetch_valid[bank] & ~prefetch_pending[bank]
                          & (stack_depth[bank] != 10'd0);
    assign push_write[bank] = push_valid & (push_slot[9] == 1'(bank));

    assign free_en[bank] = init_active | pop_read[bank] | push_write[bank];
    assign free_we[bank] = init_active | push_write[bank];
    assign free_addr[bank] = init_active ? init_index
                           : (push_write[bank] ? stack_depth[bank][8:0] : stack_depth[bank][8:0] - 9'd1);
    assign free_wdata[bank] = init_active ? {7'd0, init_index} : {7'd0, push_slot[8:0]};

    wsb_clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (prefetch_pending[bank] & phase),
        .test_enable(scan_en),
        .gated_clk  (capture_clk)
    );

    logic [8:0] capture_q;

    always_ff @(posedge capture_clk) begin
      capture_q <= free_rdata[bank][8:0];
    end

    assign prefetch_slot[bank] = capture_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stack_depth[bank] <= 10'(BANK_SLOTS);
        prefetch_valid[bank] <= 1'b0;
        prefetch_pending[bank] <= 1'b0;
      end else begin
        if (pop_read[bank]) begin
          stack_depth[bank] <= stack_depth[bank] - 10'd1;
        end else if (push_write[bank]) begin
          stack_depth[bank] <= stack_depth[bank] + 10'd1;
        end

        if (pop_read[bank]) begin
          prefetch_pending[bank] <= 1'b1;
        end else if (phase) begin
          prefetch_pending[bank] <= 1'b0;
        end

        if (prefetch_pending[bank] && phase) begin
          prefetch_valid[bank] <= 1'b1;
        end else if (take_valid && take_bank == 1'(bank)) begin
          prefetch_valid[bank] <= 1'b0;
        end
      end
    end

    assign bank_free[bank] = stack_depth[bank] + {9'd0, prefetch_valid[bank]} + {9'd0, prefetch_pending[bank]};
  end

  wsb_sram_1p512x16 u_free_ram_0 (
      .clk  (clk),
      .en   (free_en[0]),
      .we   (free_we[0]),
      .addr (free_addr[0]),
      .wdata(free_wdata[0]),
      .wmask({16{1'b1}}),
      .rdata(free_rdata[0])
  );

  wsb_sram_1p512x16 u_free_ram_1 (
      .clk  (clk),
      .en   (free_en[1]),
      .we   (free_we[1]),
      .addr (free_addr[1]),
      .wdata(free_wdata[1]),
      .wmask({16{1'b1}}),
      .rdata(free_rdata[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_bank_1 <= 1'b0;
    end else begin
      prefer_bank_1 <= bank_free[1] > bank_free[0];
    end
  end

  // SLOT DESCRIPTOR AND LINK MEMORIES
  // Port A takes the admit writes (new slot in phase 1, old tail in phase 0).
  // Port B reads for the verify in phase 0 and for the drain in phase 1.
  for (genvar bank = 0; bank < 2; bank++) begin : g_slot
    assign desc_a_en[bank] = new_valid & (new_slot[9] == 1'(bank));
    assign link_a_en[bank] = desc_a_en[bank] | (tail_write & (tail_slot[9] == 1'(bank)));
    assign port_b_en[bank] = (fetch_valid & (fetch_slot[9] == 1'(bank)))
                           | (read_valid & (read_slot[9] == 1'(bank)));

    always_ff @(posedge clk) begin
      desc_b_q[bank] <= desc_b_rdata[bank];
      link_b_q[bank] <= link_b_rdata[bank];
    end
  end

  assign port_b_addr = fetch_valid ? fetch_slot[8:0] : read_slot[8:0];
  assign link_a_addr = new_valid ? new_slot[8:0] : tail_slot[8:0];
  assign link_a_wdata = new_valid ? new_link : {21'd0, tail_next, 1'b1};
  assign link_a_wmask = new_valid ? {32{1'b1}} : LINK_NEXT_MASK;

  wsb_sram_2p512x32 u_desc_ram_0 (
      .clk    (clk),
      .a_en   (desc_a_en[0]),
      .a_we   (1'b1),
      .a_addr (new_slot[8:0]),
      .a_wdata(new_desc),
      .a_wmask({32{1'b1}}),
      .a_rdata(desc_a_rdata[0]),
      .b_en   (port_b_en[0]),
      .b_we   (1'b0),
      .b_addr (port_b_addr),
      .b_wdata(32'd0),
      .b_wmask(32'd0),
      .b_rdata(desc_b_rdata[0])
  );

  wsb_sram_2p512x32 u_desc_ram_1 (
      .clk    (clk),
      .a_en   (desc_a_en[1]),
      .a_we   (1'b1),
      .a_addr (new_slot[8:0]),
      .a_wdata(new_desc),
      .a_wmask({32{1'b1}}),
      .a_rdata(desc_a_rdata[1]),
      .b_en   (port_b_en[1]),
      .b_we   (1'b0),
      .b_addr (port_b_addr),
      .b_wdata(32'd0),
      .b_wmask(32'd0),
      .b_rdata(desc_b_rdata[1])
  );

  wsb_sram_2p512x32 u_link_ram_0 (
      .clk    (clk),
      .a_en   (link_a_en[0]),
      .a_we   (1'b1),
      .a_addr (link_a_addr),
      .a_wdata(link_a_wdata),
      .a_wmask(link_a_wmask),
      .a_rdata(link_a_rdata[0]),
      .b_en   (port_b_en[0]),
      .b_we   (1'b0),
      .b_addr (port_b_addr),
      .b_wdata(32'd0),
      .b_wmask(32'd0),
      .b_rdata(link_b_rdata[0])
  );

  wsb_sram_2p512x32 u_link_ram_1 (
      .clk    (clk),
      .a_en   (link_a_en[1]),
      .a_we   (1'b1),
      .a_addr (link_a_addr),
      .a_wdata(link_a_wdata),
      .a_wmask(link_a_wmask),
      .a_rdata(link_a_rdata[1]),
      .b_en   (port_b_en[1]),
      .b_we   (1'b0),
      .b_addr (port_b_addr),
      .b_wdata(32'd0),
      .b_wmask(32'd0),
      .b_rdata(link_b_rdata[1])
  );

  always_ff @(posedge clk) begin
    read_bank_sampled <= fetch_valid ? fetch_slot[9] : read_slot[9];
    read_bank_captured <= read_bank_sampled;
    fetch_slot_q <= fetch_slot;
  end

  assign port_desc = desc_b_q[read_bank_captured];
  assign port_link = link_b_q[read_bank_captured];

  // The rewrite flag of a fetched slot is looked up while its words are read,
  // so it arrives together with them.
  // The issue pending in this cycle is that of the winner's head, never the
  // fetched slot, so the read needs no overlay.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_rewrite <= 1'b0;
    end else begin
      fetch_rewrite <= issued[fetch_slot_q[9:5]][fetch_slot_q[4:0]];
    end
  end

  // HEAD WRITE REQUESTS
  // A commit is sent to its zone as it is and tested there against the zone's
  // head valid bit. Rewind and recovery heads always write.
  assign head_request = update_rewind | rec_head_write;
  assign head_request_zone = update_rewind ? update_zone : rec_head_zone;
  assign head_request_slot = update_rewind ? update_slot : rec_head_slot;

  // COUNT AND POINTER WRITE REQUESTS
  // The drain requests on phase 1 cycles and the verify on phase 0 cycles, and
  // the recovery walk runs only while both are stopped. The data buses select
  // by phase so that the late issue decision reaches only the enables.
  assign out_we = issue_valid | update_out_write | rec_walk_write;
  assign drain_port = phase & ~recovering;
  assign out_wzone = drain_port ? issue_zone : (update_out_write ? update_zone : rec_b_zone);
  assign out_wvalue = drain_port ? issue_count : (update_out_write ? update_out : 5'd0);

  assign discard_we = update_discard_write | rec_walk_write;
  assign discard_wzone = update_discard_write ? update_zone : rec_b_zone;
  assign discard_wvalue = update_discard_write ? update_discard : 5'd0;

  assign retire_we = (issue_valid & issue_first) | update_retire_write;
  assign retire_wzone = phase ? issue_zone : update_zone;
  assign retire_wvalue = phase ? issue_slot : update_retire;

  assign issued_we = issue_valid | update_release;
  assign issued_wslot = phase ? issue_slot : update_slot;
  assign no_entry_we = update_no_entry_set | update_no_entry_clear;

  // PENDING WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending.head_valid <= head_request;
      pending.head_zone <= head_request_zone;
      pending.commit_valid <= commit_valid;
      pending.commit_zone <= commit_zone;
      pending.head_slot <= commit_valid ? commit_slot : head_request_slot;
      pending.drop_valid <= issue_valid & issue_drop;
      pending.drop_zone <= issue_zone;
      pending.out_valid <= out_we;
      pending.out_zone <= out_wzone;
      pending.out_value <= out_wvalue;
      pending.discard_valid <= discard_we;
      pending.discard_zone <= discard_wzone;
      pending.discard_value <= discard_wvalue;
      pending.retire_value <= retire_wvalue;
      pending.issued_bit <= issued_wslot[4:0];
      pending.issued_value <= phase;
      pending.no_entry_bit <= update_slot[4:0];
      pending.no_entry_value <= update_no_entry_set;
      pending.window_clear <= window_clear;
    end
  end

  // GATE ENABLE LINES
  // Each write's zone is predecoded into 16 high lines, which carry the valid
  // bit, and 16 low lines, loaded with the pending registers. A zone's gate
  // enable is the AND of one line of each, so the deciding logic ends at these
  // flops and the gates see only a registered broadcast. The lines are built
  // from compares rather than shifts so that synthesis cannot share one shifter
  // between decoders whose uses are exclusive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_high_q <= '0;
      commit_low_q <= '0;
      head_write_high_q <= '0;
      head_write_low_q <= '0;
      drop_high_q <= '0;
      drop_low_q <= '0;
      retire_high_q <= '0;
      retire_low_q <= '0;
      out_high_q <= '0;
      out_low_q <= '0;
      discard_high_q <= '0;
      discard_low_q <= '0;
      alloc_high_q <= '0;
      alloc_low_q <= '0;
      issued_word_q <= '0;
      no_entry_word_q <= '0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        commit_high_q[index] <= commit_valid && commit_zone[7:4] == 4'(index);
        commit_low_q[index] <= commit_zone[3:0] == 4'(index);
        head_write_high_q[index] <= head_request && head_request_zone[7:4] == 4'(index);
        head_write_low_q[index] <= head_request_zone[3:0] == 4'(index);
        drop_high_q[index] <= issue_valid && issue_drop && issue_zone[7:4] == 4'(index);
        drop_low_q[index] <= issue_zone[3:0] == 4'(index);
        retire_high_q[index] <= retire_we && retire_wzone[7:4] == 4'(index);
        retire_low_q[index] <= retire_wzone[3:0] == 4'(index);
        out_high_q[index] <= out_we && out_wzone[7:4] == 4'(index);
        out_low_q[index] <= out_wzone[3:0] == 4'(index);
        discard_high_q[index] <= discard_we && discard_wzone[7:4] == 4'(index);
        discard_low_q[index] <= discard_wzone[3:0] == 4'(index);
        alloc_high_q[index] <= alloc_valid && cand_valid && cand_high_q[index];
        alloc_low_q[index] <= cand_low_q[index];
      end
      for (int index = 0; index < 32; index++) begin
        issued_word_q[index] <= issued_we && issued_wslot[9:5] == 5'(index);
        no_entry_word_q[index] <= no_entry_we && update_slot[9:5] == 5'(index);
      end
    end
  end

  // The candidate's select is kept decoded beside cand_zone (loaded on the
  // same edge), so the eligibility vector needs no decode.
  for (genvar zone = 0; zone < ZONES; zone++) begin : g_cand_select
    assign cand_select[zone] = cand_valid & cand_high_q[zone/16] & cand_low_q[zone%16];
  end

  // PER-ZONE TABLES
  // Each zone has its own gates: a gate shared by several zones would need a
  // hold multiplexer on every bit of the zones that are not written.
  for (genvar zone = 0; zone < ZONES; zone++) begin : g_zone
    logic head_clk;
    logic retire_clk;
    logic out_clk;
    logic discard_clk;
    logic commit;
    logic head_write;
    logic drop;
    logic retire_enable;
    logic out_enable;
    logic discard_enable;
    logic alloc;
    logic head_enable;

    assign commit = commit_high_q[zone/16] & commit_low_q[zone%16];
    assign head_write = head_write_high_q[zone/16] & head_write_low_q[zone%16];
    assign drop = drop_high_q[zone/16] & drop_low_q[zone%16];
    assign retire_enable = retire_high_q[zone/16] & retire_low_q[zone%16];
    assign out_enable = out_high_q[zone/16] & out_low_q[zone%16];
    assign discard_enable = discard_high_q[zone/16] & discard_low_q[zone%16];
    assign alloc = alloc_high_q[zone/16] & alloc_low_q[zone%16];

    // An admit sets the head only when the zone has none. A drop on the same
    // edge issued the old tail without seeing the new link, so the new slot
    // still becomes the head.
    assign head_enable = head_write | (commit & (~head_valid[zone] | drop));

    wsb_clock_gate u_head_gate (
        .clk        (clk),
        .enable     (head_enable),
        .test_enable(scan_en),
        .gated_clk  (head_clk)
    );

    logic [9:0] head_q;
    logic [9:0] retire_q;
    logic [4:0] out_q;
    logic [4:0] discard_q;

    always_ff @(posedge head_clk) begin
      head_q <= pending.head_slot;
    end

    assign head_slot[zone] = head_q;

    wsb_clock_gate u_retire_gate (
        .clk        (clk),
        .enable     (retire_enable),
        .test_enable(scan_en),
        .gated_clk  (retire_clk)
    );

    always_ff @(posedge retire_clk) begin
      retire_q <= pending.retire_value;
    end

    assign retire[zone] = retire_q;

    wsb_clock_gate u_out_gate (
        .clk        (clk),
        .enable     (out_enable),
        .test_enable(scan_en),
        .gated_clk  (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_q <= 5'd0;
      end else begin
        out_q <= pending.out_value;
      end
    end

    assign outstanding[zone] = out_q;

    wsb_clock_gate u_discard_gate (
        .clk        (clk),
        .enable     (discard_enable),
        .test_enable(scan_en),
        .gated_clk  (discard_clk)
    );

    always_ff @(posedge discard_clk or negedge rst_n) begin
      if (!rst_n) begin
        discard_q <= 5'd0;
      end else begin
        discard_q <= pending.discard_value;
      end
    end

    assign discard[zone] = discard_q;

    // A recovery head write also clears the in-window bit. No candidate is
    // loaded during recovery, so the early clear is never seen.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[zone] <= 1'b0;
        in_window[zone] <= 1'b0;
      end else begin
        head_valid[zone] <= head_enable | (head_valid[zone] & ~drop);
        in_window[zone] <= alloc | (in_window[zone] & ~(pending.window_clear | drop | head_write));
      end
    end

    assign eligible[zone] = head_valid[zone] & ~in_window[zone]
                          & (outstanding[zone] != 5'(ZONE_CAP))
                          & ~cand_select[zone] & ~alloc;
    assign out_pending[zone] = out_q != 5'd0;
    assign discard_pending[zone] = discard_q != 5'd0;
  end

  // PER-SLOT VECTORS
  for (genvar word = 0; word < 32; word++) begin : g_word
    logic issued_clk;
    logic no_entry_clk;
    logic [31:0] issued_q;
    logic [31:0] no_entry_q;

    wsb_clock_gate u_issued_gate (
        .clk        (clk),
        .enable     (issued_word_q[word]),
        .test_enable(scan_en),
        .gated_clk  (issued_clk)
    );

    always_ff @(posedge issued_clk or negedge rst_n) begin
      if (!rst_n) begin
        issued_q <= 32'd0;
      end else begin
        issued_q[pending.issued_bit] <= pending.issued_value;
      end
    end

    assign issued[word] = issued_q;

    wsb_clock_gate u_no_entry_gate (
        .clk        (clk),
        .enable     (no_entry_word_q[word]),
        .test_enable(scan_en),
        .gated_clk  (no_entry_clk)
    );

    always_ff @(posedge no_entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        no_entry_q <= 32'd0;
      end else begin
        no_entry_q[pending.no_entry_bit] <= pending.no_entry_value;
      end
    end

    assign no_entry[word] = no_entry_q;
  end

  assign no_entry_count_next = no_entry_count
                             + {10'd0, update_no_entry_set}
                             - {10'd0, update_no_entry_clear};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      no_entry_count <= 11'd0;
    end else begin
      no_entry_count <= no_entry_count_next;
    end
  end

  assign no_entry_clear = no_entry_count_next == 11'd0;

  // ZONE BUSY READ
  // busy_zone is the stage 0 zone. Each group of 16 zones reads its member in
  // stage 0, the group is selected in stage 1 and busy answers in stage 2.
  // The writes that land while the read is in flight are overlaid, so busy
  // equals a read of the current tables in stage 2.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      busy_low[index] = busy_zone[3:0] == 4'(index);
    end
  end

  for (genvar group = 0; group < 16; group++) begin : g_busy_group
    always_comb begin
      busy_part[group] = 3'd0;
      for (int member = 0; member < 16; member++) begin
        busy_part[group] = busy_part[group]
                         | ({3{busy_low[member]}}
                            & {head_valid[group*16+member], out_pending[group*16+member], discard_pending[group*16+member]});
      end
    end

    always_ff @(posedge clk) begin
      busy_part_q[group] <= busy_part[group];
    end
  end

  // The overlay of the stage 0 writes is registered as a mask and values:
  // a field comes out the same from both starting values only when written.
  always_ff @(posedge clk) begin
    busy_zone_1q <= busy_zone;
    busy_zone_2q <= busy_zone_1q;
    for (int index = 0; index < 16; index++) begin
      busy_high_q[index] <= busy_zone[7:4] == 4'(index);
    end
    busy_early_q <= busy_after(3'b000, busy_zone, pending);
    busy_early_write_q <= ~(busy_after(3'b000, busy_zone, pending) ^ busy_after(3'b111, busy_zone, pending));
    busy_field_q <= busy_after((busy_early_write_q & busy_early_q) | (~busy_early_write_q & busy_select_1),
                               busy_zone_1q, pending);
  end

  always_comb begin
    busy_select_1 = 3'd0;
    for (int group = 0; group < 16; group++) begin
      busy_select_1 = busy_select_1 | ({3{busy_high_q[group]}} & busy_part_q[group]);
    end
  end

  assign busy_field = busy_after(busy_field_q, busy_zone_2q, pending);
  assign busy = |busy_field;

  // VERIFY LOOKUP
  // The verify's slot word is captured at p+2. The groups read the zone's
  // counts in that cycle, and look_out and look_discard are selected at p+3
  // from the groups, with the writes of both cycles overlaid.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      lookup_low[index] = port_desc.zone[3:0] == 4'(index);
    end
  end

  for (genvar group = 0; group < 16; group++) begin : g_lookup_group
    always_comb begin
      lookup_part_out[group] = 5'd0;
      lookup_part_discard[group] = 5'd0;
      for (int member = 0; member < 16; member++) begin
        lookup_part_out[group] = lookup_part_out[group] | ({5{lookup_low[member]}} & outstanding[group*16+member]);
        lookup_part_discard[group] = lookup_part_discard[group] | ({5{lookup_low[member]}} & discard[group*16+member]);
      end
    end

    always_ff @(posedge clk) begin
      lookup_part_out_q[group] <= lookup_part_out[group];
      lookup_part_discard_q[group] <= lookup_part_discard[group];
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      lookup_high_q[index] <= port_desc.zone[7:4] == 4'(index);
    end
    lookup_out_hit_q <= pending.out_valid && pending.out_zone == port_desc.zone;
    lookup_out_value_q <= pending.out_value;
    lookup_discard_hit_q <= pending.discard_valid && pending.discard_zone == port_desc.zone;
    lookup_discard_value_q <= pending.discard_value;
  end

  always_comb begin
    lookup_out_select = 5'd0;
    lookup_discard_select = 5'd0;
    for (int group = 0; group < 16; group++) begin
      lookup_out_select = lookup_out_select | ({5{lookup_high_q[group]}} & lookup_part_out_q[group]);
      lookup_discard_select = lookup_discard_select | ({5{lookup_high_q[group]}} & lookup_part_discard_q[group]);
    end
  end

  assign look_out = out_after(lookup_out_hit_q ? lookup_out_value_q : lookup_out_select, look_zone, pending);
  assign look_discard = discard_after(lookup_discard_hit_q ? lookup_discard_value_q : lookup_discard_select,
                                      look_zone, pending);
  // The no-entry write pending at p+3 is that of the previous last result,
  // which belongs to another slot, so this read needs no overlay.
  assign look_no_entry = no_entry[look_slot[9:5]][look_slot[4:0]];

  // REFILL FINDER
  // Each group of 16 zones picks an eligible zone round-robin and reads its
  // head and count. The next stage drops a group that holds the candidate and
  // picks a group round-robin. A fixed low-first pick within a group would let
  // a zone that is rewound and eligible again at every visit of its group keep
  // the zones above it out of the window. A candidate loads in phase 0 and is taken by a
  // refill in phase 1. Head and count writes that land while a read is in
  // flight are overlaid at each stage.
  for (genvar group = 0; group < 16; group++) begin : g_finder_group
    always_comb begin
      group_found[group] = |eligible[group*16+:16];
      group_member[group] = 4'd0;
      for (int member = 15; member >= 0; member--) begin
        if (eligible[group*16+member]) begin
          group_member[group] = 4'(member);
        end
      end
      for (int member = 15; member >= 0; member--) begin
        if (eligible[group*16+member] && 4'(member) >= rr_member[group]) begin
          group_member[group] = 4'(member);
        end
      end
      group_head[group] = head_after(head_slot[group*16+32'(group_member[group])],
                                     {4'(group), group_member[group]}, pending);
      group_count[group] = out_after(outstanding[group*16+32'(group_member[group])],
                                     {4'(group), group_member[group]}, pending);
    end

    always_ff @(posedge clk) begin
      group_member_q[group] <= group_member[group];
      group_head_q[group] <= group_head[group];
      group_count_q[group] <= group_count[group];
    end

    // A zone loaded on the edge before is the candidate now and is dropped
    // here, because its in-window bit is not set until the refill.
    assign group_ready[group] = group_found_q[group]
                              & ~(cand_valid & cand_high_q[group] & cand_low_q[group_member_q[group]]);
    assign group_head_now[group] = head_after(group_head_q[group], {4'(group), group_member_q[group]}, pending);
    assign group_count_now[group] = out_after(group_count_q[group], {4'(group), group_member_q[group]}, pending);
  end

  always_comb begin
    finder_group = 4'd0;
    finder_found = 1'b0;
    for (int group = 15; group >= 0; group--) begin
      if (group_ready[group]) begin
        finder_group = 4'(group);
        finder_found = 1'b1;
      end
    end
    for (int group = 15; group >= 0; group--) begin
      if (group_ready[group] && 4'(group) >= rr_group) begin
        finder_group = 4'(group);
      end
    end
  end

  assign next_head_now = head_after(next_head_q, next_zone_q, pending);
  assign next_count_now = out_after(next_count_q, next_zone_q, pending);
  assign cand_load = next_found_q & ~phase & ~cand_valid & ~recovering & init_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_found_q <= 16'd0;
      next_found_q <= 1'b0;
      rr_group <= 4'd0;
      for (int group = 0; group < 16; group++) begin
        rr_member[group] <= 4'd0;
      end
      cand_valid <= 1'b0;
    end else begin
      group_found_q <= group_found;
      next_found_q <= finder_found;
      if (recovering) begin
        cand_valid <= 1'b0;
      end else if (cand_load) begin
        cand_valid <= 1'b1;
        rr_group <= next_zone_q[7:4] + 4'd1;
        rr_member[next_zone_q[7:4]] <= next_zone_q[3:0] + 4'd1;
      end else if (alloc_valid) begin
        cand_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    next_zone_q <= {finder_group, group_member_q[finder_group]};
    next_head_q <= group_head_now[finder_group];
    next_count_q <= group_count_now[finder_group];
  end

  // A head or count written on the load edge is taken from the request, and
  // later requests to the candidate zone keep the candidate current. The load
  // is in phase 0, where only the verify writes heads and counts, so its
  // bypass compares the verify update alone and stays off the drain paths.
  always_ff @(posedge clk) begin
    if (cand_load) begin
      cand_zone <= next_zone_q;
      for (int index = 0; index < 16; index++) begin
        cand_high_q[index] <= next_zone_q[7:4] == 4'(index);
        cand_low_q[index] <= next_zone_q[3:0] == 4'(index);
      end
      cand_slot <= (update_rewind && update_zone == next_zone_q) ? update_slot : next_head_now;
      cand_count <= (update_out_write && update_zone == next_zone_q) ? update_out : next_count_now;
    end else begin
      if (head_request && head_request_zone == cand_zone) begin
        cand_slot <= head_request_slot;
      end
      if (out_we && out_wzone == cand_zone) begin
        cand_count <= out_wvalue;
      end
    end
  end

  // WALK READ
  // The groups read the zone of the next step, so the walk's read cycle only
  // selects a group.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      walk_low[index] = rec_index_next[3:0] == 4'(index);
    end
  end

  for (genvar group = 0; group < 16; group++) begin : g_walk_group
    logic [9:0] part_retire;

    always_comb begin
      part_retire = 10'd0;
      for (int member = 0; member < 16; member++) begin
        part_retire = part_retire | ({10{walk_low[member]}} & retire[group*16+member]);
      end
    end

    always_ff @(posedge clk) begin
      walk_part_retire_q[group] <= part_retire;
      walk_part_pending_q[group] <= |(walk_low & out_pending[group*16+:16]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      walk_high_q[index] <= rec_index_next[7:4] == 4'(index);
    end
  end

  always_comb begin
    walk_retire = 10'd0;
    for (int group = 0; group < 16; group++) begin
      walk_retire = walk_retire | ({10{walk_high_q[group]}} & walk_part_retire_q[group]);
    end
  end

  assign walk_pending = |(walk_high_q & walk_part_pending_q);

  // RECOVERY WALK
  // After a formatter reset the window heads are written back first, then
  // every zone with commands outstanding is rewound to its retire pointer.
  // Each step reads in one cycle and writes in the next.
  always_comb begin
    rec_read_head = 1'b0;
    rec_read_zone = writeback_zone;
    rec_read_slot = writeback_head;
    if (rec_state == REC_WRITEBACK) begin
      rec_read_head = writeback_valid;
    end else begin
      rec_read_head = walk_pending;
      rec_read_zone = rec_index[7:0];
      rec_read_slot = walk_retire;
    end
  end

  // A head write waits while an admit commit holds the head port.
  assign rec_write = rec_b_valid & ~fmt_down & ~(rec_b_head & commit_valid);
  assign rec_head_write = rec_write & rec_b_head;
  assign rec_walk_write = rec_write & rec_b_walk;
  assign rec_head_zone = rec_b_zone;
  assign rec_head_slot = rec_b_slot;
  assign rec_step = ((rec_state == REC_WRITEBACK) | (rec_state == REC_WALK))
                  & ~fmt_down & (~rec_b_valid | rec_write);
  assign window_clear = rec_write & rec_b_last;

  // The drain loads its winner register with these, so that during the
  // writeback it holds the entry of rec_index.
  assign writeback_load = rec_state_next == REC_WRITEBACK;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      writeback_select[index] = rec_index_next[4:0] == 5'(index);
    end
  end

  always_comb begin
    if (fmt_down) begin
      rec_b_valid_next = 1'b0;
    end else if (rec_step) begin
      rec_b_valid_next = 1'b1;
    end else if (rec_write) begin
      rec_b_valid_next = 1'b0;
    end else begin
      rec_b_valid_next = rec_b_valid;
    end
  end

  // Recovering is kept in a flop of its own because it gates the drain and
  // selects the table write ports.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recovering <= 1'b0;
    end else begin
      recovering <= (rec_state_next != REC_IDLE) | rec_b_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_b_valid <= 1'b0;
    end else begin
      rec_b_valid <= rec_b_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_b_head <= 1'b0;
      rec_b_walk <= 1'b0;
      rec_b_last <= 1'b0;
    end else if (!fmt_down && rec_step) begin
      rec_b_head <= rec_read_head;
      rec_b_walk <= rec_state == REC_WALK;
      rec_b_last <= (rec_state == REC_WRITEBACK) & (rec_index[4:0] == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    if (rec_step) begin
      rec_b_zone <= rec_read_zone;
      rec_b_slot <= rec_read_slot;
    end
  end

  always_comb begin
    rec_state_next = rec_state;
    rec_index_next = rec_index;
    case (rec_state)
      REC_IDLE: begin
        if (fmt_down) begin
          rec_state_next = REC_DOWN;
        end
      end
      REC_DOWN: begin
        if (!fmt_down) begin
          rec_state_next = REC_WRITEBACK;
          rec_index_next = 9'd0;
        end
      end
      REC_WRITEBACK: begin
        if (fmt_down) begin
          rec_state_next = REC_DOWN;
        end else if (rec_step) begin
          if (rec_index[4:0] == 5'd31) begin
            rec_state_next = REC_WALK;
            rec_index_next = 9'd0;
          end else begin
            rec_index_next = rec_index + 9'd1;
          end
        end
      end
      default: begin
        if (fmt_down) begin
          rec_state_next = REC_DOWN;
        end else if (rec_step) begin
          if (rec_index[7:0] == 8'd255) begin
            rec_state_next = REC_IDLE;
            rec_index_next = 9'd0;
          end else begin
            rec_index_next = rec_index + 9'd1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_state <= REC_IDLE;
      rec_index <= 9'd0;
    end else begin
      rec_state <= rec_state_next;
      rec_index <= rec_index_next;
    end
  end

endmodule
