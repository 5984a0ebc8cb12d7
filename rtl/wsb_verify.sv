// Check-result intake, sector bitmaps, and release or rewind of the checked slot.
module wsb_verify
  import wsb_pkg::*;
#(
    parameter int PRT_ENTRIES = 32
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   phase,
    input  logic                   init_active,
    input  logic [8:0]             init_index,
    input  logic                   init_done,
    input  logic                   fmt_down,
    input  logic                   recovering,
    input  logic [9:0]             sectors_per_track,

    // CHECK FIFO
    input  logic                   chk_valid,
    input  logic [47:0]            chk_data,
    output logic                   chk_pop,

    // SLOT WORD READ
    output logic                   read_valid,
    output logic [9:0]             read_slot,
    input  desc_word_t             read_desc,
    input  link_word_t             read_link,

    // TABLE LOOKUP
    output logic [7:0]             look_zone,
    output logic [9:0]             look_slot,
    input  logic [4:0]             look_out,
    input  logic [4:0]             look_discard,
    input  logic                   look_no_entry,
    input  logic                   issue_valid,
    input  logic [7:0]             issue_zone,

    // TABLE UPDATE
    output logic [7:0]             update_zone,
    output logic [9:0]             update_slot,
    output logic                   update_out_write,
    output logic [4:0]             update_out,
    output logic                   update_discard_write,
    output logic [4:0]             update_discard,
    output logic                   update_retire_write,
    output logic [9:0]             update_retire,
    output logic                   update_rewind,
    output logic                   update_release,
    output logic                   update_no_entry_set,
    output logic                   update_no_entry_clear,
    output logic                   push_valid,
    output logic [9:0]             push_slot,

    // PENDING-REWRITE TABLE
    output logic [9:0]             owner_slot,
    input  logic [PRT_ENTRIES-1:0] owner_match,
    input  logic                   prt_full,
    output logic                   insert_valid,
    output logic [7:0]             insert_zone,
    output logic [15:0]            insert_start,
    output logic [16:0]            insert_guard_end,
    output logic [9:0]             insert_slot,
    output logic                   remove_valid,
    output logic [PRT_ENTRIES-1:0] remove_match
);

  // STAGES
  logic                   r0_valid;
  check_result_t          r0;
  logic                   r1_valid;
  check_result_t          r1;
  logic                   r2_valid;
  check_result_t          r2;
  logic                   v3_valid;
  logic [7:0]             v3_zone;
  logic [15:0]            v3_offset;
  logic [9:0]             v3_slot;
  logic [9:0]             v3_next;
  logic                   v3_pass;
  logic [16:0]            v3_guard_end;
  logic                   v4_valid;
  logic [7:0]             v4_zone;
  logic [15:0]            v4_offset;
  logic [9:0]             v4_slot;
  logic [9:0]             v4_next;
  logic                   v4_pass;
  logic [16:0]            v4_guard_end;
  logic [4:0]             v4_out;
  logic [4:0]             v4_discard;
  logic                   v4_issue;
  logic                   v4_no_entry;
  logic [PRT_ENTRIES-1:0] v4_owner;
  logic                   v4_full;
  logic                   v5_push;
  logic [9:0]             v5_slot;

  // BITMAPS
  logic [1:0]             bitmap_en;
  logic [1:0]             bitmap_we;
  logic [8:0]             bitmap_addr [2];
  logic [63:0]            bitmap_wdata [2];
  logic [63:0]            bitmap_wmask [2];
  logic [63:0]            bitmap_rdata [2];
  logic [63:0]            bitmap_q [2];

  // DECISION
  logic [63:0]            passed;
  logic [63:0]            required;
  logic                   pass;
  logic [4:0]             out_now;
  logic                   discarding;
  logic                   acted;
  logic                   release_slot;
  logic                   rewind;
  logic                   drop;
  logic                   has_entry;

  // INTAKE
  // One result is taken per frame, on phase 1, and none while the formatter
  // side is down or being recovered.
  assign chk_pop = chk_valid & phase & init_done & ~fmt_down & ~recovering;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      v3_valid <= 1'b0;
      v4_valid <= 1'b0;
    end else begin
      r0_valid <= chk_pop;
      r1_valid <= r0_valid & ~fmt_down;
      r2_valid <= r1_valid & ~fmt_down;
      v3_valid <= r2_valid & r2.last & ~fmt_down;
      v4_valid <= v3_valid & ~fmt_down;
    end
  end

  always_ff @(posedge clk) begin
    r0 <= chk_data;
    r1 <= r0;
    r2 <= r1;
  end

  // BITMAP ACCESS
  // Phase 0 writes a partial half mask or reads the word for a last result.
  // Phase 1 clears the word after every last result, whatever the outcome.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bitmap
    logic first_here;
    logic clear_here;

    assign first_here = r0_valid & (r0.slot[9] == 1'(bank));
    assign clear_here = r1_valid & r1.last & (r1.slot[9] == 1'(bank));

    assign bitmap_en[bank] = init_active | first_here | clear_here;
    assign bitmap_we[bank] = init_active | clear_here | (first_here & ~r0.last);
    assign bitmap_addr[bank] = init_active ? init_index : (first_here ? r0.slot[8:0] : r1.slot[8:0]);
    assign bitmap_wdata[bank] = (first_here & ~init_active) ? {r0.mask, r0.mask} : 64'd0;
    assign bitmap_wmask[bank] = (first_here & ~init_active) ? (r0.half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
                                                            : {64{1'b1}};

    always_ff @(posedge clk) begin
      bitmap_q[bank] <= bitmap_rdata[bank];
    end
  end

  wsb_sram_1p512x64 u_bitmap_ram_0 (
      .clk  (clk),
      .en   (bitmap_en[0]),
      .we   (bitmap_we[0]),
      .addr (bitmap_addr[0]),
      .wdata(bitmap_wdata[0]),
      .wmask(bitmap_wmask[0]),
      .rdata(bitmap_rdata[0])
  );

  wsb_sram_1p512x64 u_bitmap_ram_1 (
      .clk  (clk),
      .en   (bitmap_en[1]),
      .we   (bitmap_we[1]),
      .addr (bitmap_addr[1]),
      .wdata(bitmap_wdata[1]),
      .wmask(bitmap_wmask[1]),
      .rdata(bitmap_rdata[1])
  );

  // SLOT WORD READ
  assign read_valid = r0_valid & r0.last;
  assign read_slot = r0.slot;

  // PASS CHECK
  always_comb begin
    for (int sector = 0; sector < 64; sector++) begin
      required[sector] = 6'(sector) <= read_desc.len_m1;
    end
  end

  assign passed = bitmap_q[r2.slot[9]] | (r2.half ? {r2.mask, 32'd0} : {32'd0, r2.mask});
  assign pass = r2.all_pass | (&(passed | ~required));

  always_ff @(posedge clk) begin
    v3_zone <= read_desc.zone;
    v3_offset <= read_desc.offset;
    v3_slot <= r2.slot;
    v3_next <= read_link.next;
    v3_pass <= pass;
    v3_guard_end <= {1'b0, read_desc.offset} + 17'(read_desc.len_m1) + 17'd1 + 17'(sectors_per_track);
  end

  // TABLE LOOKUP
  // Verify updates land at the end of a phase 0 cycle, before this lookup. A
  // drain issue of the same zone at the end of the next cycle is carried as a flag.
  assign look_zone = v3_zone;
  assign look_slot = v3_slot;
  assign owner_slot = v3_slot;

  always_ff @(posedge clk) begin
    v4_zone <= v3_zone;
    v4_offset <= v3_offset;
    v4_slot <= v3_slot;
    v4_next <= v3_next;
    v4_pass <= v3_pass;
    v4_guard_end <= v3_guard_end;
    v4_out <= look_out;
    v4_discard <= look_discard;
    v4_issue <= issue_valid & (issue_zone == v3_zone);
    v4_no_entry <= look_no_entry;
    v4_owner <= owner_match;
    v4_full <= prt_full;
  end

  // DECISION
  // A last result for a zone with nothing outstanding is not acted on.
  assign out_now = v4_out + {4'd0, v4_issue};
  assign discarding = v4_discard != 5'd0;
  assign acted = v4_valid & ~fmt_down & ~discarding & (out_now != 5'd0);
  assign release_slot = acted & v4_pass;
  assign rewind = acted & ~v4_pass;
  assign drop = v4_valid & ~fmt_down & discarding;
  assign has_entry = |v4_owner;

  assign update_zone = v4_zone;
  assign update_slot = v4_slot;
  assign update_out_write = release_slot | rewind;
  assign update_out = release_slot ? out_now - 5'd1 : 5'd0;
  assign update_discard_write = rewind | drop;
  assign update_discard = rewind ? out_now - 5'd1 : v4_discard - 5'd1;
  assign update_retire_write = release_slot & (out_now != 5'd1);
  assign update_retire = v4_next;
  assign update_rewind = rewind;
  assign update_release = release_slot;
  assign update_no_entry_set = rewind & ~has_entry & v4_full & ~v4_no_entry;
  assign update_no_entry_clear = release_slot & v4_no_entry;

  assign insert_valid = rewind & ~has_entry & ~v4_full;
  assign insert_zone = v4_zone;
  assign insert_start = v4_offset;
  assign insert_guard_end = v4_guard_end;
  assign insert_slot = v4_slot;
  assign remove_valid = release_slot & has_entry;
  assign remove_match = v4_owner;

  // FREE LIST PUSH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v5_push <= 1'b0;
    end else begin
      v5_push <= release_slot;
    end
  end

  always_ff @(posedge clk) begin
    v5_slot <= v4_slot;
  end

  assign push_valid = v5_push;
  assign push_slot = v5_slot;

endmodule
