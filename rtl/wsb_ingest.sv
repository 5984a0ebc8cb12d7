// Descriptor intake, zone-table checks and the host response queue.
module wsb_ingest
  import wsb_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,

    // HOST STREAMS
    input  logic             host_desc_valid,
    output logic             host_desc_ready,
    input  logic [63:0]      host_desc_data,
    output logic             host_resp_valid,
    input  logic             host_resp_ready,
    output logic [31:0]      host_resp_data,

    // SEQUENCING
    input  logic             phase,
    input  logic             init_active,
    input  logic [8:0]       init_index,
    input  logic             init_done,

    // CONFIGURATION
    output logic [63:0]      packet,
    input  logic             is_write,
    input  logic             is_set_capacity,
    input  logic             is_set_track,
    input  logic             is_zone_reset,
    input  logic             is_zone_finish,
    output logic             apply_capacity,
    output logic             apply_track,
    output logic [16:0]      apply_value,
    input  logic [16:0]      capacity,

    // PENDING-REWRITE MATCH
    output logic [7:0]       query_zone,
    output logic [15:0]      query_offset,
    output logic [16:0]      query_end,
    output logic [7:0]       decide_zone,
    output logic [15:0]      decide_offset,
    output logic [16:0]      decide_end,
    input  logic             decide_hit,

    // FREE SLOTS
    input  logic [1:0]       prefetch_valid,
    input  logic [1:0][8:0]  prefetch_slot,
    input  logic             prefer_bank_1,
    input  logic [1:0][9:0]  bank_free,
    output logic             take_valid,
    output logic             take_bank,

    // CHAIN STATE
    output logic [7:0]       busy_zone,
    input  logic             busy,
    input  logic             no_entry_clear,

    // SLOT WORD WRITES
    output logic             new_valid,
    output logic [9:0]       new_slot,
    output desc_word_t       new_desc,
    output link_word_t       new_link,
    output logic             tail_write,
    output logic [9:0]       tail_slot,
    output logic [9:0]       tail_next,

    // CHAIN COMMIT
    output logic             commit_valid,
    output logic [7:0]       commit_zone,
    output logic [9:0]       commit_slot,
    output logic             commit_tail_valid,
    output logic [9:0]       commit_tail
);

  // STAGE 0
  logic            accept;
  logic            s0_pending;                 // accepted, waiting for a phase 0 cycle
  logic            s0_valid;
  descriptor_t     s0_desc;
  logic [16:0]     s0_end;

  // STAGE 1
  logic            s1_valid;
  descriptor_t     s1_desc;
  logic [16:0]     s1_end;
  logic            s1_write;
  logic            s1_set_capacity;
  logic            s1_set_track;
  logic            s1_zone_reset;
  logic            s1_zone_finish;

  // STAGE 2
  logic            s2_valid;
  descriptor_t     s2_desc;
  logic [16:0]     s2_end;
  logic            s2_write;
  logic            s2_set_capacity;
  logic            s2_set_track;
  logic            s2_zone_reset;
  logic            s2_zone_finish;
  logic            s2_bypass;
  zone_entry_t     s2_bypass_entry;
  logic            s2_prev_admitted;
  zone_entry_t     zone_q;

  // DECISION
  zone_entry_t     entry;
  config_packet_t  s2_config;
  logic [16:0]     offset_wide;
  logic [16:0]     early_start;
  logic [16:0]     early_end;
  logic            chain_busy;
  logic            at_pointer;
  logic            below_pointer;
  logic            overlaps_early;
  logic            reaches_early;
  logic            chosen_bank;
  logic [9:0]      chosen_slot;
  logic [3:0]      write_status;
  logic [3:0]      config_status;
  logic [3:0]      status;
  logic            admitted;
  logic            early;
  logic            zone_write;
  zone_entry_t     next_entry;

  // STAGE 3
  logic            s3_valid;
  response_t       s3_response;
  logic            s3_zone_write;
  logic [7:0]      s3_zone;
  zone_entry_t     s3_entry;
  logic            s3_new_valid;
  logic [9:0]      s3_new_slot;
  desc_word_t      s3_new_desc;
  link_word_t      s3_new_link;
  logic            s3_tail_write;
  logic [9:0]      s3_tail;
  logic            s3_commit;
  logic            s3_apply_capacity;
  logic            s3_apply_track;
  logic [16:0]     s3_value;

  // STAGES 4 AND 5
  logic            s4_commit;
  logic            s4_tail_write;
  logic [9:0]      s4_tail;
  logic [9:0]      s4_slot;
  logic [7:0]      s4_zone;
  logic            s5_commit;
  logic            s5_tail_write;
  logic [9:0]      s5_tail;
  logic [9:0]      s5_slot;
  logic [7:0]      s5_zone;

  // ZONE TABLE PORT
  logic            zone_en;
  logic            zone_we;
  logic [7:0]      zone_addr;
  logic [63:0]     zone_wdata;
  logic [63:0]     zone_rdata;

  // RESPONSE QUEUE
  response_t       queue [3];
  logic [1:0]      queue_count;
  logic [1:0]      credits;
  logic            resp_pop;
  logic [1:0]      write_index;
  logic [1:0]      credits_after_pop;
  logic [1:0]      usable_banks;
  logic [1:0]      undecided;
  logic            slots_ready;

  // STAGE 0: ACCEPT
  // A descriptor accepted on the edge before a phase 1 cycle waits there for
  // one cycle, so that its zone-table read always falls in phase 0.
  assign accept = host_desc_valid & host_desc_ready;
  assign s0_valid = s0_pending & ~phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_pending <= 1'b0;
    end else begin
      s0_pending <= accept | (s0_pending & phase);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s0_desc <= host_desc_data;
    end
  end

  assign packet = s0_desc;
  assign s0_end = {1'b0, s0_desc.offset} + 17'(s0_desc.len_m1) + 17'd1;

  // ZONE TABLE
  assign zone_en = (init_active & ~init_index[8]) | s0_valid | s3_zone_write;
  assign zone_we = init_active | s3_zone_write;
  assign zone_addr = init_active ? init_index[7:0] : (s3_zone_write ? s3_zone : s0_desc.zone);
  assign zone_wdata = init_active ? 64'd0 : s3_entry;

  wsb_sram_1p256x64 u_zone_ram (
      .clk  (clk),
      .en   (zone_en),
      .we   (zone_we),
      .addr (zone_addr),
      .wdata(zone_wdata),
      .wmask({64{1'b1}}),
      .rdata(zone_rdata)
  );

  always_ff @(posedge clk) begin
    zone_q <= zone_rdata;
  end

  // STAGE 1: RANGE MATCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_desc <= s0_desc;
    s1_end <= s0_end;
    s1_write <= is_write;
    s1_set_capacity <= is_set_capacity;
    s1_set_track <= is_set_track;
    s1_zone_reset <= is_zone_reset;
    s1_zone_finish <= is_zone_finish;
  end

  assign query_zone = s1_desc.zone;
  assign query_offset = s1_desc.offset;
  assign query_end = s1_end;

  // STAGE 2: ZONE ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // The previous descriptor writes its zone entry back on the edge after this
  // one read it, so its new entry is carried along as a one-deep bypass.
  always_ff @(posedge clk) begin
    s2_desc <= s1_desc;
    s2_end <= s1_end;
    s2_write <= s1_write;
    s2_set_capacity <= s1_set_capacity;
    s2_set_track <= s1_set_track;
    s2_zone_reset <= s1_zone_reset;
    s2_zone_finish <= s1_zone_finish;
    s2_bypass <= s3_valid & s3_zone_write & (s3_zone == s1_desc.zone);
    s2_bypass_entry <= s3_entry;
    s2_prev_admitted <= s3_valid & s3_commit & (s3_zone == s1_desc.zone);
  end

  assign decide_zone = s2_desc.zone;
  assign decide_offset = s2_desc.offset;
  assign decide_end = s2_end;
  // The chain-busy lookup is asked in stage 0 and answers for s2.
  assign busy_zone = s0_desc.zone;

  // DECISION
  assign entry = s2_bypass ? s2_bypass_entry : zone_q;
  assign s2_config = s2_desc;
  assign offset_wide = {1'b0, s2_desc.offset};
  assign early_start = {1'b0, entry.early_offset};
  assign early_end = early_start + 17'(entry.early_len_m1) + 17'd1;

  // The previous admit of this zone commits its head after this lookup, so it
  // counts as a live chain here.
  assign chain_busy = busy | s2_prev_admitted;

  assign at_pointer = offset_wide == entry.write_pointer;
  assign below_pointer = offset_wide < entry.write_pointer;
  assign overlaps_early = entry.early_valid & (s2_end > early_start);
  assign reaches_early = entry.early_valid & (s2_end == early_start);

  assign chosen_bank = (&prefetch_valid) ? prefer_bank_1 : prefetch_valid[1];
  assign chosen_slot = {chosen_bank, prefetch_slot[chosen_bank]};

  // The write and configuration outcomes are decided apart, so that the late
  // chain-busy lookup reaches only the configuration status and the tail write.
  always_comb begin
    if (entry.closed) begin
      write_status = STATUS_REJ_STATE;
    end else if (s2_end > capacity) begin
      write_status = STATUS_REJ_BOUNDARY;
    end else if (below_pointer || (at_pointer && overlaps_early)) begin
      write_status = STATUS_REJ_POINTER;
    end else if (decide_hit) begin
      write_status = STATUS_REJ_HAZARD;
    end else if (!at_pointer && entry.early_valid) begin
      write_status = STATUS_REJ_EARLY_BUSY;
    end else if (at_pointer) begin
      write_status = STATUS_ADMITTED;
    end else begin
      write_status = STATUS_EARLY;
    end
  end

  always_comb begin
    config_status = STATUS_INVALID;
    if (s2_set_capacity || s2_set_track) begin
      config_status = STATUS_CFG_DONE;
    end else if (s2_zone_reset) begin
      config_status = (chain_busy || entry.early_valid) ? STATUS_CFG_BUSY : STATUS_CFG_DONE;
    end else if (s2_zone_finish) begin
      config_status = entry.early_valid ? STATUS_CFG_BUSY : STATUS_CFG_DONE;
    end
  end

  assign status = s2_write ? write_status : config_status;
  assign admitted = s2_write & (write_status == STATUS_ADMITTED);
  assign early = s2_write & (write_status == STATUS_EARLY);
  assign zone_write = admitted | early | ((s2_zone_reset | s2_zone_finish) & (status == STATUS_CFG_DONE));

  always_comb begin
    next_entry = entry;
    if (s2_zone_reset) begin
      next_entry = '0;
    end else if (s2_zone_finish) begin
      next_entry.closed = 1'b1;
    end else if (early) begin
      next_entry.early_valid = 1'b1;
      next_entry.early_slot = chosen_slot;
      next_entry.early_offset = s2_desc.offset;
      next_entry.early_len_m1 = s2_desc.len_m1;
    end else begin
      next_entry.tail_valid = 1'b1;
      if (reaches_early) begin
        next_entry.write_pointer = early_end;
        next_entry.tail = entry.early_slot;
        next_entry.early_valid = 1'b0;
      end else begin
        next_entry.write_pointer = s2_end;
        next_entry.tail = chosen_slot;
      end
    end
  end

  assign take_valid = s2_valid & (admitted | early);
  assign take_bank = chosen_bank;

  // STAGE 3: WRITES AND RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_zone_write <= 1'b0;
      s3_new_valid <= 1'b0;
      s3_tail_write <= 1'b0;
      s3_commit <= 1'b0;
      s3_apply_capacity <= 1'b0;
      s3_apply_track <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_zone_write <= s2_valid & zone_write;
      s3_new_valid <= s2_valid & (admitted | early);
      s3_tail_write <= s2_valid & admitted & entry.tail_valid & chain_busy;
      s3_commit <= s2_valid & admitted;
      s3_apply_capacity <= s2_valid & s2_set_capacity;
      s3_apply_track <= s2_valid & s2_set_track;
    end
  end

  always_ff @(posedge clk) begin
    s3_response.tag <= s2_desc.tag;
    s3_response.status <= status;
    s3_response.slot <= (admitted | early) ? chosen_slot : 10'd0;
    s3_response.reserved <= 10'd0;
    s3_zone <= s2_desc.zone;
    s3_entry <= next_entry;
    s3_new_slot <= chosen_slot;
    s3_new_desc.spare <= 2'd0;
    s3_new_desc.zone <= s2_desc.zone;
    s3_new_desc.offset <= s2_desc.offset;
    s3_new_desc.len_m1 <= s2_desc.len_m1;
    s3_new_link.spare <= 1'b0;
    s3_new_link.page <= s2_desc.page;
    s3_new_link.next <= reaches_early ? entry.early_slot : 10'd0;
    s3_new_link.next_valid <= admitted & reaches_early;
    s3_tail <= entry.tail;
    s3_value <= s2_config.value;
  end

  assign new_valid = s3_new_valid;
  assign new_slot = s3_new_slot;
  assign new_desc = s3_new_desc;
  assign new_link = s3_new_link;
  assign apply_capacity = s3_apply_capacity;
  assign apply_track = s3_apply_track;
  assign apply_value = s3_value;

  // STAGE 4: OLD TAIL LINK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_commit <= 1'b0;
      s4_tail_write <= 1'b0;
      s5_commit <= 1'b0;
      s5_tail_write <= 1'b0;
    end else begin
      s4_commit <= s3_commit;
      s4_tail_write <= s3_tail_write;
      s5_commit <= s4_commit;
      s5_tail_write <= s4_tail_write;
    end
  end

  always_ff @(posedge clk) begin
    s4_tail <= s3_tail;
    s4_slot <= s3_new_slot;
    s4_zone <= s3_zone;
    s5_tail <= s4_tail;
    s5_slot <= s4_slot;
    s5_zone <= s4_zone;
  end

  assign tail_write = s4_tail_write;
  assign tail_slot = s4_tail;
  assign tail_next = s4_slot;

  // STAGE 5: CHAIN COMMIT
  assign commit_valid = s5_commit;
  assign commit_zone = s5_zone;
  assign commit_slot = s5_slot;
  assign commit_tail_valid = s5_tail_write;
  assign commit_tail = s5_tail;

  // RESPONSE QUEUE
  assign resp_pop = host_resp_valid & host_resp_ready;
  assign write_index = queue_count - {1'b0, resp_pop};
  assign host_resp_valid = queue_count != 2'd0;
  assign host_resp_data = queue[0];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (s3_valid && write_index == 2'(index)) begin
        queue[index] <= s3_response;
      end else if (resp_pop && index < 2) begin
        queue[index] <= queue[(index+1)%3];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      credits <= 2'd3;
    end else begin
      queue_count <= queue_count + {1'b0, s3_valid} - {1'b0, resp_pop};
      credits <= credits - {1'b0, accept} + {1'b0, resp_pop};
    end
  end

  // DESCRIPTOR READY
  // Ready drops for one cycle after each acceptance. A bank counts as usable
  // while it can still give a slot after the decision now in stage 2, and
  // there must be more usable banks than descriptors still to be decided.
  assign credits_after_pop = credits - {1'b0, accept} + {1'b0, resp_pop};
  assign undecided = {1'b0, accept | (s0_pending & phase)} + {1'b0, s0_valid} + {1'b0, s1_valid};

  always_comb begin
    usable_banks = 2'd0;
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_free[bank] > {9'd0, s2_valid}) begin
        usable_banks = usable_banks + 2'd1;
      end
    end
  end

  assign slots_ready = usable_banks > undecided;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_desc_ready <= 1'b0;
    end else begin
      host_desc_ready <= ~accept & init_done & (credits_after_pop != 2'd0) & no_entry_clear & slots_ready;
    end
  end

endmodule
