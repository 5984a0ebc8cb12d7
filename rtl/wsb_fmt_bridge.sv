// Clock-domain bridge between the drain and verify logic and the disk formatter.
module wsb_fmt_bridge (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        clk_fmt,
    input  logic        fmt_rst_n,
    input  logic        scan_en,

    // CORE SIDE
    input  logic        cmd_push,
    input  logic [63:0] cmd_data,
    output logic        cmd_full,
    output logic        chk_valid,
    output logic [47:0] chk_data,
    input  logic        chk_pop,
    input  logic        chk_flush,
    output logic        fmt_down,

    // FORMATTER SIDE
    output logic        fmt_cmd_valid,
    input  logic        fmt_cmd_ready,
    output logic [63:0] fmt_cmd_data,
    input  logic        fmt_chk_valid,
    output logic        fmt_chk_ready,
    input  logic [47:0] fmt_chk_data
);

  localparam int LastBit = 37;

  logic        core_up;             // core_rst_n released one cycle late
  logic        fmt_up_at_core;
  logic [2:0]  fmt_down_recent;     // fmt_down over the last three cycles
  logic        core_hold;
  logic        fmt_hold_at_core;
  logic        cmd_fifo_full;
  logic        cmd_write;
  logic        chk_read_flush;
  logic        chk_empty;

  logic        fmt_up;              // fmt_rst_n released one cycle late
  logic        core_up_at_fmt;
  logic        core_down;
  logic [2:0]  core_down_recent;    // core_down over the last three cycles
  logic        fmt_hold;
  logic        cmd_read_flush;
  logic        cmd_empty;
  logic [63:0] cmd_head;
  logic        cmd_load;
  logic        cmd_accept;
  logic        drop_mode;
  logic        dropping;
  logic        chk_fifo_full;
  logic        chk_accept;
  logic        chk_write;
  logic        last_accept;
  logic [10:0] inflight;            // commands accepted less last results

  // RESET LEVELS ACROSS THE CROSSING

  // The other domain samples these flops rather than the reset nets, so a
  // reset net only ever drives clear pins.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  always_ff @(posedge clk_fmt or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      fmt_up <= 1'b0;
    end else begin
      fmt_up <= 1'b1;
    end
  end

  wsb_sync #(
      .WIDTH(1)
  ) u_fmt_up_sync (
      .clk(clk_core),
      .d  (fmt_up),
      .q  (fmt_up_at_core)
  );

  wsb_sync #(
      .WIDTH(1)
  ) u_core_up_sync (
      .clk(clk_fmt),
      .d  (core_up),
      .q  (core_up_at_fmt)
  );

  assign fmt_down = ~fmt_up_at_core;
  assign core_down = ~core_up_at_fmt;

  // CORE HOLD

  // Each side stays held for four cycles after its own reset ends or the
  // other side comes back, and the core also waits for the formatter hold.
  // A pointer that was cleared or flushed late in a reset has then settled
  // in the far synchronizer before either side moves it again.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fmt_down_recent <= '1;
      core_hold <= 1'b1;
    end else begin
      fmt_down_recent <= {fmt_down_recent[1:0], fmt_down};
      core_hold <= fmt_down | (|fmt_down_recent);
    end
  end

  // FORMATTER HOLD

  always_ff @(posedge clk_fmt or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      core_down_recent <= '1;
      fmt_hold <= 1'b1;
    end else begin
      core_down_recent <= {core_down_recent[1:0], core_down};
      fmt_hold <= core_down | (|core_down_recent);
    end
  end

  wsb_sync #(
      .WIDTH(1)
  ) u_fmt_hold_sync (
      .clk(clk_core),
      .d  (fmt_hold),
      .q  (fmt_hold_at_core)
  );

  // COMMAND FIFO

  assign cmd_full = cmd_fifo_full | fmt_down | core_hold | fmt_hold_at_core;
  assign cmd_write = cmd_push & ~cmd_full;
  assign cmd_read_flush = core_down | fmt_hold;

  wsb_async_fifo #(
      .WIDTH(64),
      .DEPTH(8)
  ) u_cmd_fifo (
      .scan_en     (scan_en),
      .wr_clk      (clk_core),
      .wr_up       (core_up),
      .wr_peer_down(fmt_down),
      .wr_push     (cmd_write),
      .wr_data     (cmd_data),
      .wr_full     (cmd_fifo_full),
      .rd_clk      (clk_fmt),
      .rd_up       (fmt_up),
      .rd_peer_down(core_down),
      .rd_flush    (cmd_read_flush),
      .rd_pop      (cmd_load),
      .rd_empty    (cmd_empty),
      .rd_data     (cmd_head)
  );

  // COMMAND OUTPUT REGISTER

  assign cmd_accept = fmt_cmd_valid & fmt_cmd_ready;
  assign cmd_load = (~fmt_cmd_valid | fmt_cmd_ready) & ~cmd_empty & ~cmd_read_flush & ~dropping;

  // A command that is being presented when the core goes down stays valid
  // until the formatter takes it, and is counted then.
  always_ff @(posedge clk_fmt or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      fmt_cmd_valid <= 1'b0;
    end else if (cmd_load) begin
      fmt_cmd_valid <= 1'b1;
    end else if (cmd_accept) begin
      fmt_cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_fmt) begin
    if (cmd_load) begin
      fmt_cmd_data <= cmd_head;
    end
  end

  // IN-FLIGHT COUNT AND DROP MODE

  assign chk_accept = fmt_chk_valid & fmt_chk_ready;
  assign last_accept = chk_accept & fmt_chk_data[LastBit];

  always_ff @(posedge clk_fmt or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      inflight <= '0;
    end else if (cmd_accept & ~last_accept) begin
      inflight <= inflight + 11'd1;
    end else if (last_accept & ~cmd_accept) begin
      inflight <= inflight - 11'd1;
    end
  end

  // Drop mode also waits for the output register to empty, because a
  // command still held there was issued before the core reset.
  always_ff @(posedge clk_fmt or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      drop_mode <= 1'b0;
    end else if (core_down) begin
      drop_mode <= 1'b1;
    end else if (inflight == '0 && !fmt_cmd_valid) begin
      drop_mode <= 1'b0;
    end
  end

  assign dropping = drop_mode | core_down;

  // CHECK FIFO

  assign fmt_chk_ready = fmt_up & (dropping | ~(chk_fifo_full | fmt_hold));
  assign chk_write = chk_accept & ~dropping;
  assign chk_read_flush = fmt_down | core_hold | chk_flush;

  wsb_async_fifo #(
      .WIDTH(48),
      .DEPTH(8)
  ) u_chk_fifo (
      .scan_en     (scan_en),
      .wr_clk      (clk_fmt),
      .wr_up       (fmt_up),
      .wr_peer_down(core_down),
      .wr_push     (chk_write),
      .wr_data     (fmt_chk_data),
      .wr_full     (chk_fifo_full),
      .rd_clk      (clk_core),
      .rd_up       (core_up),
      .rd_peer_down(fmt_down),
      .rd_flush    (chk_read_flush),
      .rd_pop      (chk_pop & chk_valid),
      .rd_empty    (chk_empty),
      .rd_data     (chk_data)
  );

  assign chk_valid = ~chk_empty & ~chk_read_flush;

endmodule
