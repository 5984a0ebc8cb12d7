`timescale 1ns / 1ps

module wsb_xprop_tb;
  localparam realtime CORE_PERIOD  = 8.474;
  localparam realtime FMT_PERIOD   = 11.111;
  localparam int      RESET_CYCLES = 8;      // minimum reset length on both domains
  localparam int      SETTLE       = 3;      // cycles after the reset acts before checking
  localparam int      RUN_CYCLES   = 600;    // core cycles after release, past the memory initialization
  localparam int      OUTPUTS      = 5;

  logic        clk_core = 1'b0;
  logic        clk_fmt  = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fmt_n  = 1'b0;
  wire         host_desc_ready, host_resp_valid, fmt_cmd_valid, fmt_chk_ready;
  wire  [31:0] host_resp_data;
  wire  [63:0] fmt_cmd_data;
  wire  [7:0]  scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FMT_PERIOD / 2) clk_fmt = ~clk_fmt;

  // Every input is held at a known value: no traffic, all readies high, scan off.
  wsb dut (
      .clk_core       (clk_core),
      .clk_fmt        (clk_fmt),
      .rst_core_n     (rst_core_n),
      .rst_fmt_n      (rst_fmt_n),
      .host_desc_valid(1'b0),
      .host_desc_ready(host_desc_ready),
      .host_desc_data (64'd0),
      .host_resp_valid(host_resp_valid),
      .host_resp_ready(1'b1),
      .host_resp_data (host_resp_data),
      .fmt_cmd_valid  (fmt_cmd_valid),
      .fmt_cmd_ready  (1'b1),
      .fmt_cmd_data   (fmt_cmd_data),
      .fmt_chk_valid  (1'b0),
      .fmt_chk_ready  (fmt_chk_ready),
      .fmt_chk_data   (48'd0),
      .scan_en        (1'b0),
      .scan_mode      (1'b0),
      .scan_in        (8'd0),
      .scan_out       (scan_out)
  );

  // RESET
  initial begin
    #(RESET_CYCLES * CORE_PERIOD) rst_core_n = 1'b1;
  end

  initial begin
    #(RESET_CYCLES * FMT_PERIOD) rst_fmt_n = 1'b1;
  end

  // CHECK WINDOW
  // The reset synchronizers have no reset pin, so the reset reaches the logic only
  // after two clock edges. The window opens three cycles after that on each domain.
  logic    core_armed = 1'b0;
  logic    fmt_armed  = 1'b0;
  logic    checking   = 1'b0;
  realtime core_acted = -1.0;
  realtime fmt_acted  = -1.0;

  initial begin
    wait (dut.core_rst_n === 1'b0);
    core_acted = $realtime;
    repeat (SETTLE) @(posedge clk_core);
    core_armed = 1'b1;
  end

  initial begin
    wait (dut.fmt_rst_n === 1'b0);
    fmt_acted = $realtime;
    repeat (SETTLE) @(posedge clk_fmt);
    fmt_armed = 1'b1;
  end

  // OUTPUT CHECK
  string   names [OUTPUTS] = '{"host_desc_ready", "host_resp_valid", "fmt_cmd_valid", "fmt_chk_ready", "scan_out"};
  int      unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int      edges = 0;
  realtime opened = -1.0;
  logic [OUTPUTS-1:0] sample_unknown;

  always @(posedge clk_core or negedge clk_core or posedge clk_fmt or negedge clk_fmt) begin
    if (!checking && core_armed && fmt_armed) begin
      checking = 1'b1;
      opened = $realtime;
    end
    if (checking) begin
      sample_unknown = {$isunknown(scan_out), $isunknown(fmt_chk_ready), $isunknown(fmt_cmd_valid),
                        $isunknown(host_resp_valid), $isunknown(host_desc_ready)};
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (sample_unknown[output_index]) begin
          if (unknown[output_index] == 0) first_unknown[output_index] = $realtime;
          unknown[output_index]++;
        end
      end
      edges++;
    end
  end

  // RESULTS
  realtime ready_rose = -1.0;

  always @(posedge host_desc_ready) if (ready_rose < 0) ready_rose = $realtime;

  initial begin
    bit failed;
    failed = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) unknown[output_index] = 0;

    wait (rst_core_n && rst_fmt_n);
    repeat (RUN_CYCLES) @(posedge clk_core);

    if (core_acted < 0 || fmt_acted < 0 || !checking) begin
      $display("reset: core acted at %0.3f ns, formatter at %0.3f ns, window never opened, FAIL",
               core_acted, fmt_acted);
      failed = 1;
    end else begin
      $display("reset: core acted at %0.3f ns, formatter at %0.3f ns, checked %0d edges from %0.3f to %0.3f ns, PASS",
               core_acted, fmt_acted, edges, opened, $realtime);
    end
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index] == 0 && edges > 0)
        $display("%s: known at every edge, PASS", names[output_index]);
      else begin
        $display("%s: X or Z at %0d edges, first at %0.3f ns, FAIL", names[output_index], unknown[output_index],
                 first_unknown[output_index]);
        failed = 1;
      end
    end
    if (ready_rose < 0) $display("host_desc_ready: never rose within the run");
    else $display("host_desc_ready: rose at %0.3f ns, after the memory initialization", ready_rose);
    $display("xprop: %s", failed ? "FAIL" : "PASS");
    $finish;
  end
endmodule
