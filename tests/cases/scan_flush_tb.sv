`timescale 1ns / 1ps

module scan_flush_tb;
  localparam int CHAINS  = 8;
  localparam int PATTERN = 96;
  localparam int HALF    = 20;                 // 40 ns shift clock on both domains

  logic        clk_core = 1'b0;
  logic        clk_fmt  = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fmt_n  = 1'b0;
  logic        scan_en   = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in   = '0;
  wire  [7:0]  scan_out;
  wire         host_desc_ready, host_resp_valid, fmt_cmd_valid, fmt_chk_ready;
  wire  [31:0] host_resp_data;
  wire  [63:0] fmt_cmd_data;

  always #HALF clk_core = ~clk_core;
  always #HALF clk_fmt  = ~clk_fmt;

  wsb dut (
      .clk_core       (clk_core),
      .clk_fmt        (clk_fmt),
      .rst_core_n     (rst_core_n),
      .rst_fmt_n      (rst_fmt_n),
      .host_desc_valid(1'b0),
      .host_desc_ready(host_desc_ready),
      .host_desc_data (64'd0),
      .host_resp_valid(host_resp_valid),
      .host_resp_ready(1'b0),
      .host_resp_data (host_resp_data),
      .fmt_cmd_valid  (fmt_cmd_valid),
      .fmt_cmd_ready  (1'b0),
      .fmt_cmd_data   (fmt_cmd_data),
      .fmt_chk_valid  (1'b0),
      .fmt_chk_ready  (fmt_chk_ready),
      .fmt_chk_data   (48'd0),
      .scan_en        (scan_en),
      .scan_mode      (scan_mode),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
  );

  int                 length [CHAINS];
  int                 errors [CHAINS];
  int                 first_error [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  int                 longest;
  int                 seed;
  int                 value;
  bit                 failed;
  string              name;

  initial begin
    // CHAIN LENGTHS
    longest = 0;
    failed  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      value = 0;
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("chain %0d: no length given, FAIL", chain);
        failed = 1;
        value = 1;
      end
      length[chain] = value;
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // PATTERNS
    // Each chain gets 0011 repeated for 32 bits and then 64 random bits of its own.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) pattern[chain][bit_index] = (bit_index % 4) >= 2;
      value = seed + chain;
      pattern[chain][PATTERN-1:32] = {$urandom(value), $urandom(value)};
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // RESET
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fmt_n  = 1'b1;
    repeat (3) @(negedge clk_core);

    // SHIFT
    // Bit m goes in at negedge m, so scan_out carries bit (m - length) at negedge m.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (index >= 0 && index < PATTERN && scan_out[chain] !== pattern[chain][index]) begin
          if (errors[chain] == 0) first_error[chain] = index;
          errors[chain]++;
        end
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0)
        $display("chain %0d: %0d flip-flops, %0d bits back in order, PASS", chain, length[chain], PATTERN);
      else begin
        $display("chain %0d: %0d flip-flops, %0d of %0d bits wrong, first at bit %0d, FAIL", chain,
                 length[chain], errors[chain], PATTERN, first_error[chain]);
        failed = 1;
      end
    end
    $display("scan flush: %s", failed ? "FAIL" : "PASS");
    $finish;
  end
endmodule
