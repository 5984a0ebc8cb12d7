// Pending-rewrite table in flops and its one-cycle range match.
module wsb_hazard #(
    parameter int PRT_ENTRIES = 24
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // ADMIT STAGE 1
    input  logic [7:0]             query_zone,
    input  logic [15:0]            query_offset,
    input  logic [16:0]            query_end,

    // ADMIT STAGE 2
    input  logic [7:0]             decide_zone,
    input  logic [15:0]            decide_offset,
    input  logic [16:0]            decide_end,
    output logic                   decide_hit,

    // VERIFY
    input  logic [9:0]             owner_slot,
    output logic [PRT_ENTRIES-1:0] owner_match,
    output logic                   full,
    input  logic                   insert_valid,
    input  logic [7:0]             insert_zone,
    input  logic [15:0]            insert_start,
    input  logic [16:0]            insert_guard_end,
    input  logic [9:0]             insert_slot,
    input  logic                   remove_valid,
    input  logic [PRT_ENTRIES-1:0] remove_match
);

  localparam int INDEX_WIDTH = $clog2(PRT_ENTRIES);

  logic [PRT_ENTRIES-1:0] entry_valid;
  logic [7:0]             entry_zone [PRT_ENTRIES];
  logic [15:0]            entry_start [PRT_ENTRIES];
  logic [16:0]            entry_guard_end [PRT_ENTRIES];
  logic [9:0]             entry_slot [PRT_ENTRIES];

  logic [INDEX_WIDTH-1:0] free_index;
  logic [PRT_ENTRIES-1:0] range_match;
  logic [PRT_ENTRIES-1:0] range_match_q;
  logic                   insert_meets;

  // FREE ENTRY
  always_comb begin
    free_index = '0;
    for (int index = PRT_ENTRIES - 1; index >= 0; index--) begin
      if (!entry_valid[index]) begin
        free_index = INDEX_WIDTH'(index);
      end
    end
  end

  assign full = &entry_valid;

  // ENTRY VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int index = 0; index < PRT_ENTRIES; index++) begin
        if (insert_valid && !full && free_index == INDEX_WIDTH'(index)) begin
          entry_valid[index] <= 1'b1;
        end else if (remove_valid && remove_match[index]) begin
          entry_valid[index] <= 1'b0;
        end
      end
    end
  end

  // ENTRY CONTENTS
  for (genvar index = 0; index < PRT_ENTRIES; index++) begin : g_entry
    logic entry_clk;

    wsb_clock_gate u_gate (
        .clk        (clk),
        .enable     (insert_valid && free_index == INDEX_WIDTH'(index)),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
    );

    logic [7:0]  zone_q;
    logic [15:0] start_q;
    logic [16:0] guard_end_q;
    logic [9:0]  slot_q;

    always_ff @(posedge entry_clk) begin
      zone_q <= insert_zone;
      start_q <= insert_start;
      guard_end_q <= insert_guard_end;
      slot_q <= insert_slot;
    end

    assign entry_zone[index] = zone_q;
    assign entry_start[index] = start_q;
    assign entry_guard_end[index] = guard_end_q;
    assign entry_slot[index] = slot_q;

    // RANGE MATCH
    assign range_match[index] = entry_valid[index]
                              && entry_zone[index] == query_zone
                              && {1'b0, query_offset} < entry_guard_end[index]
                              && query_end > {1'b0, entry_start[index]};

    assign owner_match[index] = entry_valid[index] && entry_slot[index] == owner_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_match_q <= '0;
    end else begin
      range_match_q <= range_match;
    end
  end

  // An insert lands on the edge that registers the admit decision, after the
  // match has sampled the table, so it is compared here directly.
  assign insert_meets = insert_valid
                     && insert_zone == decide_zone
                     && {1'b0, decide_offset} < insert_guard_end
                     && decide_end > {1'b0, insert_start};

  assign decide_hit = (|range_match_q) | insert_meets;

endmodule
