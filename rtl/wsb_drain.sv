// Drain window with C-SCAN issue of chain heads to the formatter command FIFO.
module wsb_drain
  import wsb_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        phase,
    input  logic        init_done,

    // COMMAND FIFO
    input  logic        cmd_full,
    output logic        cmd_push,
    output logic [63:0] cmd_data,

    // SLOT WORD FETCH
    output logic        fetch_valid,
    output logic [9:0]  fetch_slot,
    input  desc_word_t  fetch_desc,
    input  link_word_t  fetch_link,
    input  logic        fetch_rewrite,

    // ISSUE
    output logic        issue_valid,
    output logic [7:0]  issue_zone,
    output logic [9:0]  issue_slot,
    output logic [4:0]  issue_count,
    output logic        issue_first,
    output logic        issue_drop,

    // REFILL
    input  logic        cand_valid,
    input  logic [7:0]  cand_zone,
    input  logic [9:0]  cand_slot,
    input  logic [4:0]  cand_count,
    output logic        alloc_valid,

    // RECOVERY
    input  logic        recovering,
    input  logic        writeback_load,
    input  logic [31:0] writeback_select,
    output logic        writeback_valid,
    output logic [7:0]  writeback_zone,
    output logic [9:0]  writeback_head,
    input  logic        window_clear,

    // ADMIT COMMIT
    input  logic        commit_tail_valid,
    input  logic [7:0]  commit_zone,
    input  logic [9:0]  commit_tail,
    input  logic [9:0]  commit_slot,

    // VERIFY ZONE UPDATE
    input  logic        zone_update_valid,
    input  logic [7:0]  zone_update_zone,
    input  logic        zone_update_drop,
    input  logic [4:0]  zone_update_count
);

  localparam int N = WINDOW_ENTRIES;

  // WINDOW ENTRIES
  logic [N-1:0] entry_valid;
  logic [N-1:0] entry_pending;                // words arrive from the fetch this frame
  logic [N-1:0] entry_next_valid;
  logic [N-1:0] entry_upper;                  // key at or above the last issued key
  logic [N-1:0] entry_rewrite;
  logic [7:0]   entry_zone [N];
  logic [9:0]   entry_head [N];
  logic [15:0]  entry_offset [N];
  logic [5:0]   entry_len_m1 [N];
  logic [19:0]  entry_page [N];
  logic [9:0]   entry_next [N];
  logic [5:0]   entry_next_count [N];         // zone's outstanding count plus one
  logic [N-1:0][N-1:0] zone_below;            // zone_below[i][j]: zone of entry i below zone of entry j
  logic [7:0]   last_zone;

  // SELECTION
  logic [N-1:0] candidate;
  logic [N-1:0] upper_candidate;
  logic [N-1:0] pool;
  logic [N-1:0] win;
  logic         select_enable;
  logic [N-1:0] winner;
  logic         winner_valid;

  // ISSUE
  logic         w_valid;
  logic [7:0]   w_zone;
  logic [9:0]   w_head;
  logic [15:0]  w_offset;
  logic [5:0]   w_len_m1;
  logic [19:0]  w_page;
  logic         w_rewrite;
  logic [9:0]   w_next;
  logic         w_next_valid;
  logic         w_pending;
  logic [5:0]   w_next_count;
  logic         issue;
  logic         next_valid;
  logic [9:0]   next_slot;
  command_t     command;

  // REFILL
  logic         free_valid;
  logic [4:0]   free_index;
  logic         advance_fetch;
  logic         refill;
  logic [7:0]   new_last_zone;
  logic [N-1:0] alloc_below;                  // entries whose zone is above the new zone
  logic [5:0]   cand_next_count;
  logic [5:0]   update_next_count;

  // C-SCAN SELECTION
  // Zones in the window are distinct and a chain only moves up in offset, so
  // the smallest key at or above the last one is the smallest zone among the
  // upper entries, and the wrap takes the smallest zone overall.
  always_comb begin
    for (int index = 0; index < N; index++) begin
      candidate[index] = entry_valid[index] & (entry_next_count[index] != 6'(ZONE_CAP + 1));
    end
    upper_candidate = candidate & entry_upper;
    pool = (|upper_candidate) ? upper_candidate : candidate;
  end

  for (genvar index = 0; index < N; index++) begin : g_win
    assign win[index] = pool[index] & (&(~pool | zone_below[index] | (N'(1) << index)));
  end

  assign select_enable = ~phase & init_done & ~recovering & ~cmd_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      winner <= '0;
    end else begin
      winner_valid <= select_enable & (|pool);
      if (writeback_load) begin
        winner <= writeback_select;
      end else begin
        winner <= win;
      end
    end
  end

  // WINNER FIELDS
  // During the recovery writeback the winner register holds the entry being
  // written back, so the field select comes straight from a flop.
  always_comb begin
    w_valid = 1'b0;
    w_zone = '0;
    w_head = '0;
    w_offset = '0;
    w_len_m1 = '0;
    w_page = '0;
    w_rewrite = 1'b0;
    w_next = '0;
    w_next_valid = 1'b0;
    w_pending = 1'b0;
    w_next_count = '0;
    for (int index = 0; index < N; index++) begin
      if (winner[index]) begin
        w_valid = w_valid | entry_valid[index];
        w_zone = w_zone | entry_zone[index];
        w_head = w_head | entry_head[index];
        w_offset = w_offset | entry_offset[index];
        w_len_m1 = w_len_m1 | entry_len_m1[index];
        w_page = w_page | entry_page[index];
        w_rewrite = w_rewrite | entry_rewrite[index];
        w_next = w_next | entry_next[index];
        w_next_valid = w_next_valid | entry_next_valid[index];
        w_pending = w_pending | entry_pending[index];
        w_next_count = w_next_count | entry_next_count[index];
      end
    end
  end

  // ISSUE
  // A winner whose entry was dropped by a rewind on the edge that registered
  // it is not issued. A pending winner takes its words from the fetch capture.
  assign issue = winner_valid & w_valid & ~cmd_full & ~recovering;

  assign command.zone = w_zone;
  assign command.offset = w_pending ? fetch_desc.offset : w_offset;
  assign command.len_m1 = w_pending ? fetch_desc.len_m1 : w_len_m1;
  assign command.page = w_pending ? fetch_link.page : w_page;
  assign command.slot = w_head;
  assign command.rewrite = w_pending ? fetch_rewrite : w_rewrite;
  assign command.reserved = 3'd0;

  assign cmd_push = issue;
  assign cmd_data = command;

  assign next_valid = w_next_valid | (w_pending & fetch_link.next_valid);
  assign next_slot = w_next_valid ? w_next : fetch_link.next;

  assign issue_valid = issue;
  assign issue_zone = w_zone;
  assign issue_slot = w_head;
  // Each entry keeps its count plus one, so that the count an issue writes
  // to the 256 zones needs no adder behind the field mux.
  assign issue_count = w_next_count[4:0];
  assign issue_first = w_next_count == 6'd1;
  assign issue_drop = ~next_valid;

  // FETCH AND REFILL
  // One slot is fetched per frame: the next slot of the entry just issued, or
  // else the head of a parked zone into a free entry.
  always_comb begin
    free_valid = 1'b0;
    free_index = 5'd0;
    for (int index = N - 1; index >= 0; index--) begin
      if (!entry_valid[index]) begin
        free_valid = 1'b1;
        free_index = 5'(index);
      end
    end
  end

  assign advance_fetch = issue & next_valid;
  assign refill = phase & ~advance_fetch & cand_valid & free_valid & ~recovering & init_done;
  assign fetch_valid = advance_fetch | refill;
  assign fetch_slot = advance_fetch ? next_slot : cand_slot;
  assign alloc_valid = refill;

  assign new_last_zone = issue ? w_zone : last_zone;
  assign cand_next_count = {1'b0, cand_count} + 6'd1;
  assign update_next_count = {1'b0, zone_update_count} + 6'd1;

  always_comb begin
    for (int index = 0; index < N; index++) begin
      alloc_below[index] = cand_zone < entry_zone[index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_zone <= 8'd0;
    end else if (issue) begin
      last_zone <= w_zone;
    end
  end

  // ENTRY UPDATE
  for (genvar index = 0; index < N; index++) begin : g_entry
    logic entry_clk;
    logic fill_clk;
    logic zone_clk;
    logic advance;
    logic alloc;
    logic fill;
    logic snoop;
    logic zone_hit;

    assign advance = issue & winner[index];
    assign alloc = refill & (free_index == 5'(index));
    assign fill = phase & entry_pending[index] & ~advance;

    // An admit that linked behind this head after its link word was read
    // supplies the next slot here.
    assign snoop = commit_tail_valid & entry_valid[index] & ~advance
                 & (entry_zone[index] == commit_zone) & (entry_head[index] == commit_tail);
    assign zone_hit = zone_update_valid & entry_valid[index] & (entry_zone[index] == zone_update_zone);

    // Words of the head come only from the fetch, the zone only from a
    // refill, so each group has its own gate and needs no hold multiplexer.
    wsb_clock_gate u_gate (
        .clk        (clk),
        .enable     (advance | alloc | fill | snoop),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
    );

    wsb_clock_gate u_fill_gate (
        .clk        (clk),
        .enable     (fill),
        .test_enable(scan_en),
        .gated_clk  (fill_clk)
    );

    wsb_clock_gate u_zone_gate (
        .clk        (clk),
        .enable     (alloc),
        .test_enable(scan_en),
        .gated_clk  (zone_clk)
    );

    logic [7:0]  zone_q;
    logic [9:0]  head_q;
    logic [15:0] offset_q;
    logic [5:0]  len_m1_q;
    logic [19:0] page_q;
    logic        rewrite_q;
    logic [9:0]  next_q;

    always_ff @(posedge zone_clk) begin
      zone_q <= cand_zone;
    end

    always_ff @(posedge fill_clk) begin
      offset_q <= fetch_desc.offset;
      len_m1_q <= fetch_desc.len_m1;
      page_q <= fetch_link.page;
      rewrite_q <= fetch_rewrite;
    end

    always_ff @(posedge entry_clk) begin
      if (alloc) begin
        head_q <= cand_slot;
      end else if (advance) begin
        head_q <= next_slot;
      end
      if (snoop) begin
        next_q <= commit_slot;
      end else if (fill && !entry_next_valid[index]) begin
        next_q <= fetch_link.next;
      end
    end

    assign entry_zone[index] = zone_q;
    assign entry_head[index] = head_q;
    assign entry_offset[index] = offset_q;
    assign entry_len_m1[index] = len_m1_q;
    assign entry_page[index] = page_q;
    assign entry_rewrite[index] = rewrite_q;
    assign entry_next[index] = next_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[index] <= 1'b0;
        entry_pending[index] <= 1'b0;
        entry_next_valid[index] <= 1'b0;
        entry_upper[index] <= 1'b0;
        entry_next_count[index] <= 6'd1;
      end else if (window_clear || (zone_hit && zone_update_drop)) begin
        entry_valid[index] <= 1'b0;
        entry_pending[index] <= 1'b0;
      end else begin
        if (advance) begin
          entry_valid[index] <= next_valid;
          entry_pending[index] <= next_valid;
          entry_next_valid[index] <= 1'b0;
          entry_next_count[index] <= w_next_count + 6'd1;
        end else if (alloc) begin
          entry_valid[index] <= 1'b1;
          entry_pending[index] <= 1'b1;
          entry_next_valid[index] <= 1'b0;
          entry_next_count[index] <= cand_next_count;
        end else begin
          if (fill) begin
            entry_pending[index] <= 1'b0;
            entry_next_valid[index] <= entry_next_valid[index] | fetch_link.next_valid | snoop;
          end else if (snoop) begin
            entry_next_valid[index] <= 1'b1;
          end
          if (zone_hit) begin
            entry_next_count[index] <= update_next_count;
          end
        end

        if (alloc) begin
          entry_upper[index] <= cand_zone > new_last_zone;
        end else if (issue) begin
          entry_upper[index] <= winner[index] | (entry_zone[index] > w_zone);
        end
      end
    end

    // ORDER MATRIX
    // One flop per pair holds the order, written when either entry is refilled.
    assign zone_below[index][index] = 1'b0;

    for (genvar other = index + 1; other < N; other++) begin : g_pair
      logic below_q;

      always_ff @(posedge clk) begin
        if (alloc) begin
          below_q <= cand_zone < entry_zone[other];
        end else if (refill && free_index == 5'(other)) begin
          below_q <= ~alloc_below[index];
        end
      end

      assign zone_below[index][other] = below_q;
      assign zone_below[other][index] = ~below_q;
    end
  end

  // RECOVERY WRITEBACK
  assign writeback_valid = w_valid;
  assign writeback_zone = w_zone;
  assign writeback_head = w_head;

endmodule
