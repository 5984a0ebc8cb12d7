// Gray-pointer FIFO between two clock domains with clock-gated storage.
module wsb_async_fifo #(
    parameter int WIDTH = 64,
    parameter int DEPTH = 8
) (
    input  logic             scan_en,

    // WRITE SIDE
    input  logic             wr_clk,
    input  logic             wr_up,         // write domain out of reset
    input  logic             wr_peer_down,  // read domain in reset, seen on wr_clk
    input  logic             wr_push,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,

    // READ SIDE
    input  logic             rd_clk,
    input  logic             rd_up,         // read domain out of reset
    input  logic             rd_peer_down,  // write domain in reset, seen on rd_clk
    input  logic             rd_flush,
    input  logic             rd_pop,
    output logic             rd_empty,
    output logic [WIDTH-1:0] rd_data
);

  localparam int AddrWidth = $clog2(DEPTH);
  localparam int PtrWidth = AddrWidth + 1;
  localparam logic [PtrWidth-1:0] FullFlip = {2'b11, {(PtrWidth - 2) {1'b0}}};

  logic [3:0]              wr_down_recent;  // ~wr_up over the last four cycles
  logic                    wr_clear_n;
  logic                    wr_ptr_rst_n;
  logic                    wr_accept;
  logic [PtrWidth-1:0]     wr_bin;
  logic [PtrWidth-1:0]     wr_bin_next;
  logic [PtrWidth-1:0]     wr_gray;
  logic [PtrWidth-1:0]     rd_gray_at_wr;   // read pointer on wr_clk

  logic [3:0]              rd_down_recent;
  logic                    rd_clear_n;
  logic                    rd_ptr_rst_n;
  logic                    rd_take;
  logic [PtrWidth-1:0]     rd_bin;
  logic [PtrWidth-1:0]     rd_bin_next;
  logic [PtrWidth-1:0]     rd_gray;
  logic [PtrWidth-1:0]     wr_gray_at_rd;   // write pointer on rd_clk
  logic [PtrWidth-1:0]     wr_bin_at_rd;

  logic [DEPTH-1:0][WIDTH-1:0] words;

  // WRITE POINTER

  // The pointers clear only while both domains are in reset. The clear waits
  // four cycles into the own reset so that the far side sees this side go
  // down before it sees the pointer jump. The condition is registered so that
  // no glitch reaches the clear pins, and scan_en holds the clear off during
  // shift because there is no scan_mode bypass at this level.
  always_ff @(posedge wr_clk) begin
    wr_down_recent <= {wr_down_recent[2:0], ~wr_up};
    wr_clear_n <= wr_up | ~(&wr_down_recent) | ~wr_peer_down;
  end

  assign wr_ptr_rst_n = wr_clear_n | scan_en;

  assign wr_accept = wr_push & ~wr_full;
  assign wr_bin_next = wr_bin + PtrWidth'(wr_accept);

  always_ff @(posedge wr_clk or negedge wr_ptr_rst_n) begin
    if (!wr_ptr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  wsb_sync #(
      .WIDTH(PtrWidth)
  ) u_rd_gray_sync (
      .clk(wr_clk),
      .d  (rd_gray),
      .q  (rd_gray_at_wr)
  );

  assign wr_full = wr_gray == (rd_gray_at_wr ^ FullFlip);

  // STORAGE

  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] value;

    wsb_clock_gate u_gate (
        .clk        (wr_clk),
        .enable     (wr_accept && wr_bin[AddrWidth-1:0] == AddrWidth'(index)),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= wr_data;
    end

    assign words[index] = value;
  end

  // READ POINTER

  always_ff @(posedge rd_clk) begin
    rd_down_recent <= {rd_down_recent[2:0], ~rd_up};
    rd_clear_n <= rd_up | ~(&rd_down_recent) | ~rd_peer_down;
  end

  assign rd_ptr_rst_n = rd_clear_n | scan_en;

  wsb_sync #(
      .WIDTH(PtrWidth)
  ) u_wr_gray_sync (
      .clk(rd_clk),
      .d  (wr_gray),
      .q  (wr_gray_at_rd)
  );

  always_comb begin
    wr_bin_at_rd[PtrWidth-1] = wr_gray_at_rd[PtrWidth-1];
    for (int bit_index = PtrWidth - 2; bit_index >= 0; bit_index--) begin
      wr_bin_at_rd[bit_index] = wr_bin_at_rd[bit_index+1] ^ wr_gray_at_rd[bit_index];
    end
  end

  assign rd_empty = rd_gray == wr_gray_at_rd;
  assign rd_take = rd_pop & ~rd_empty;

  // A flush or a clear moves a pointer by more than one Gray step. The other
  // side must stay idle until its synchronized copy has settled.
  always_comb begin
    if (rd_flush) begin
      rd_bin_next = wr_bin_at_rd;
    end else begin
      rd_bin_next = rd_bin + PtrWidth'(rd_take);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_ptr_rst_n) begin
    if (!rd_ptr_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  assign rd_data = words[rd_bin[AddrWidth-1:0]];

endmodule
