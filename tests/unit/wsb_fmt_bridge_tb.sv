`timescale 1ns / 1ps

module wsb_fmt_bridge_tb;

  localparam realtime CorePeriod = 8.474;
  localparam realtime FmtPeriod = 11.111;
  localparam realtime Never = 1.0e12;
  localparam int Offsets = 16;

  typedef enum int {
    CoreAlone,
    FmtAlone,
    BothTogether,
    BothShifted,
    FmtThenCore,
    CoreThenFmt,
    EndTogether
  } scenario_t;

  typedef struct {
    bit      is_core;
    bit      is_flush;
    realtime start;
    realtime stop;
    realtime seen;       // first clk_fmt edge with core_down high
  } window_t;

  typedef struct {
    logic [63:0] data;
    realtime     pushed;
  } command_t;

  typedef struct {
    int unsigned serial;
    int          results_left;
    realtime     pushed;
  } pending_t;

  typedef struct {
    logic [47:0] data;
    realtime     command_pushed;
    realtime     accepted;
  } result_t;

  // CLOCKS, RESET PINS AND DUT

  logic        clk_core = 1'b0;
  logic        clk_fmt = 1'b0;
  logic        rst_core_pin = 1'b0;
  logic        rst_fmt_pin = 1'b0;
  logic        core_rst_n;
  logic        fmt_rst_n;

  logic        cmd_push;
  logic [63:0] cmd_data;
  logic        cmd_full;
  logic        chk_valid;
  logic [47:0] chk_data;
  logic        chk_pop;
  logic        chk_flush = 1'b0;
  logic        fmt_down;
  logic        fmt_cmd_valid;
  logic        fmt_cmd_ready = 1'b0;
  logic [63:0] fmt_cmd_data;
  logic        fmt_chk_valid = 1'b0;
  logic        fmt_chk_ready;
  logic [47:0] fmt_chk_data = '0;

  realtime     core_phase = 0.0;
  realtime     fmt_phase = 0.0;
  bit          clocks_go = 1'b0;

  initial begin
    wait (clocks_go);
    #(core_phase);
    forever begin
      #(CorePeriod / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_go);
    #(fmt_phase);
    forever begin
      #5.555;
      clk_fmt = 1'b1;
      #5.556;
      clk_fmt = 1'b0;
    end
  end

  wsb_reset_sync u_core_reset (
      .clk      (clk_core),
      .rst_n_in (rst_core_pin),
      .scan_mode(1'b0),
      .rst_n_out(core_rst_n)
  );

  wsb_reset_sync u_fmt_reset (
      .clk      (clk_fmt),
      .rst_n_in (rst_fmt_pin),
      .scan_mode(1'b0),
      .rst_n_out(fmt_rst_n)
  );

  wsb_fmt_bridge dut (
      .clk_core     (clk_core),
      .core_rst_n   (core_rst_n),
      .clk_fmt      (clk_fmt),
      .fmt_rst_n    (fmt_rst_n),
      .scan_en      (1'b0),
      .cmd_push     (cmd_push),
      .cmd_data     (cmd_data),
      .cmd_full     (cmd_full),
      .chk_valid    (chk_valid),
      .chk_data     (chk_data),
      .chk_pop      (chk_pop),
      .chk_flush    (chk_flush),
      .fmt_down     (fmt_down),
      .fmt_cmd_valid(fmt_cmd_valid),
      .fmt_cmd_ready(fmt_cmd_ready),
      .fmt_cmd_data (fmt_cmd_data),
      .fmt_chk_valid(fmt_chk_valid),
      .fmt_chk_ready(fmt_chk_ready),
      .fmt_chk_data (fmt_chk_data)
  );

  // SCOREBOARD STATE

  window_t     windows[$];
  command_t    pushed[$];           // pushed by the core, not yet taken by the formatter
  pending_t    pending[$];          // taken by the formatter, results still to send
  result_t     returned[$];         // accepted from the formatter, not yet popped by the core

  int          errors = 0;
  int          commands_checked = 0;
  int          results_checked = 0;
  int unsigned command_serial = 0;
  int unsigned result_serial = 0;
  int          outstanding = 0;     // commands taken less last results accepted

  bit          push_enable = 1'b0;
  int          push_rate = 80;
  int          ready_rate = 80;
  int          pop_rate = 80;
  int          result_rate = 60;
  bit          fmt_stall = 1'b0;
  bit          push_want = 1'b0;
  bit          pop_want = 1'b0;

  bit          saw_push = 1'b0;
  bit          saw_result = 1'b0;
  bit          core_down_before = 1'b0;
  bit          cmd_waiting = 1'b0;  // valid and not taken at the previous clk_fmt edge
  logic [63:0] cmd_waiting_data;
  realtime     fmt_edge_before = 0.0;

  // Pointer clears seen in this trial: command write, command read, check write, check read.
  bit [3:0]    cleared = '0;

  always @(negedge dut.u_cmd_fifo.wr_ptr_rst_n) cleared[0] = 1'b1;
  always @(negedge dut.u_cmd_fifo.rd_ptr_rst_n) cleared[1] = 1'b1;
  always @(negedge dut.u_chk_fifo.wr_ptr_rst_n) cleared[2] = 1'b1;
  always @(negedge dut.u_chk_fifo.rd_ptr_rst_n) cleared[3] = 1'b1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0t] ERROR %s", $realtime, message);
    end
  endfunction

  function automatic bit command_droppable(realtime command_pushed, realtime now);
    foreach (windows[index]) begin
      if (!windows[index].is_flush && windows[index].start < now && command_pushed < windows[index].stop) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit result_from_before(result_t result, window_t window);
    return result.accepted < window.stop || (window.is_core && result.command_pushed < window.stop);
  endfunction

  function automatic bit result_droppable(result_t result, realtime now);
    foreach (windows[index]) begin
      if (windows[index].start < now && result_from_before(result, windows[index])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string reset_name(window_t window);
    if (window.is_core) begin
      return "core";
    end
    return "formatter";
  endfunction

  function automatic int open_window(bit is_core, bit is_flush);
    window_t window;
    window.is_core = is_core;
    window.is_flush = is_flush;
    window.start = $realtime;
    window.stop = Never;
    window.seen = Never;
    windows.push_back(window);
    return windows.size() - 1;
  endfunction

  // CORE MODEL

  assign cmd_push = push_want && !cmd_full;
  assign chk_pop = pop_want;

  always @(posedge clk_core) begin
    if (cmd_push) begin
      command_t command;
      command.data = cmd_data;
      command.pushed = $realtime;
      pushed.push_back(command);
      saw_push = 1'b1;
      command_serial++;
      cmd_data <= {command_serial, $urandom()};
    end

    if (chk_valid && chk_pop) begin
      int found;
      found = -1;
      foreach (returned[index]) begin
        if (found < 0 && returned[index].data == chk_data) begin
          found = index;
        end
      end
      if (found < 0) begin
        fail($sformatf("result %h delivered but never accepted, or delivered twice", chk_data));
      end else begin
        for (int index = 0; index < found; index++) begin
          if (!result_droppable(returned[0], $realtime)) begin
            fail($sformatf("result %h lost (accepted %0t)", returned[0].data, returned[0].accepted));
          end
          void'(returned.pop_front());
        end
        foreach (windows[index]) begin
          if (!windows[index].is_flush && windows[index].stop < $realtime && result_from_before(returned[0], windows[index])) begin
            fail($sformatf("result %h accepted at %0t delivered after the %0s reset of %0t to %0t", returned[0].data,
                           returned[0].accepted, reset_name(windows[index]), windows[index].start, windows[index].stop));
          end
        end
        void'(returned.pop_front());
        results_checked++;
      end
    end

    push_want <= push_enable && ($urandom_range(99) < push_rate);
    pop_want <= $urandom_range(99) < pop_rate;
  end

  // Interface rules on the core side are checked between edges.
  always @(negedge clk_core) begin
    if (!core_rst_n && !cmd_full) begin
      fail("cmd_full low during core reset");
    end
    if (fmt_down && !cmd_full) begin
      fail("cmd_full low while fmt_down is high");
    end
    if ((!core_rst_n || fmt_down || chk_flush) && chk_valid) begin
      fail("chk_valid high during reset, fmt_down or chk_flush");
    end
  end

  // FORMATTER MODEL

  always @(posedge clk_fmt) begin
    if (dut.core_down && !core_down_before) begin
      for (int index = windows.size() - 1; index >= 0; index--) begin
        if (windows[index].is_core && windows[index].seen == Never) begin
          windows[index].seen = $realtime;
          break;
        end
      end
    end

    // new command at the port, loaded on the previous edge
    if (fmt_cmd_valid && !cmd_waiting && fmt_rst_n) begin
      foreach (pushed[index]) begin
        if (pushed[index].data == fmt_cmd_data) begin
          foreach (windows[window_index]) begin
            if (!windows[window_index].is_flush && pushed[index].pushed < windows[window_index].stop) begin
              if (windows[window_index].is_core && windows[window_index].seen <= fmt_edge_before) begin
                fail($sformatf("command %h pushed at %0t presented after the core reset was seen at %0t",
                               fmt_cmd_data, pushed[index].pushed, windows[window_index].seen));
              end
              if (!windows[window_index].is_core && windows[window_index].stop <= fmt_edge_before) begin
                fail($sformatf("command %h pushed at %0t presented after the formatter reset of %0t to %0t",
                               fmt_cmd_data, pushed[index].pushed, windows[window_index].start,
                               windows[window_index].stop));
              end
            end
          end
        end
      end
      if (core_down_before || dut.drop_mode) begin
        fail("command presented in drop mode");
      end
    end
    if (cmd_waiting && fmt_rst_n && (!fmt_cmd_valid || fmt_cmd_data != cmd_waiting_data)) begin
      fail("command withdrawn or changed before it was taken");
    end

    if (fmt_cmd_valid && fmt_cmd_ready) begin
      int found;
      found = -1;
      foreach (pushed[index]) begin
        if (found < 0 && pushed[index].data == fmt_cmd_data) begin
          found = index;
        end
      end
      if (found < 0) begin
        fail($sformatf("command %h taken but never pushed, or taken twice", fmt_cmd_data));
      end else begin
        pending_t entry;
        for (int index = 0; index < found; index++) begin
          if (!command_droppable(pushed[0].pushed, $realtime)) begin
            fail($sformatf("command %h pushed at %0t lost", pushed[0].data, pushed[0].pushed));
          end
          void'(pushed.pop_front());
        end
        entry.serial = fmt_cmd_data[63:32];
        entry.results_left = $urandom_range(1, 2);
        entry.pushed = pushed[0].pushed;
        pending.push_back(entry);
        void'(pushed.pop_front());
        outstanding++;
        commands_checked++;
      end
    end

    if (fmt_chk_valid && fmt_chk_ready && pending.size() == 0) begin
      fail("result accepted with no command outstanding at the formatter");
    end else if (fmt_chk_valid && fmt_chk_ready) begin
      result_t result;
      result.data = fmt_chk_data;
      result.command_pushed = pending[0].pushed;
      result.accepted = $realtime;
      returned.push_back(result);
      saw_result = 1'b1;
      pending[0].results_left--;
      if (pending[0].results_left == 0) begin
        void'(pending.pop_front());
        outstanding--;
      end
    end

    cmd_waiting = fmt_cmd_valid && !fmt_cmd_ready && fmt_rst_n;
    cmd_waiting_data = fmt_cmd_data;
    core_down_before = dut.core_down;
    fmt_edge_before = $realtime;

    // The formatter is reset with the bridge and forgets its work.
    if (!fmt_rst_n) begin
      pending.delete();
      outstanding = 0;
      fmt_cmd_ready <= 1'b0;
      fmt_chk_valid <= 1'b0;
    end else begin
      fmt_cmd_ready <= !fmt_stall && ($urandom_range(99) < ready_rate);
      if (!fmt_chk_valid || fmt_chk_ready) begin
        if (pending.size() > 0 && $urandom_range(99) < result_rate) begin
          bit last;
          last = pending[0].results_left == 1;
          result_serial++;
          fmt_chk_valid <= 1'b1;
          fmt_chk_data <= {pending[0].serial[9:0], last, result_serial, 5'd0};
        end else begin
          fmt_chk_valid <= 1'b0;
        end
      end
    end
  end

  always @(negedge clk_fmt) begin
    if (!fmt_rst_n && (fmt_cmd_valid || fmt_chk_ready)) begin
      fail("formatter port active during formatter reset");
    end
    if (fmt_rst_n && dut.inflight != 11'(outstanding)) begin
      fail($sformatf("in-flight count %0d, expected %0d", dut.inflight, outstanding));
    end
  end

  // RESETS

  realtime core_reset_length;
  realtime fmt_reset_length;

  task automatic core_reset(realtime length);
    int index = open_window(1'b1, 1'b0);
    rst_core_pin = 1'b0;
    #(length);
    rst_core_pin = 1'b1;
    windows[index].stop = $realtime;
  endtask

  task automatic fmt_reset(realtime length);
    int index = open_window(1'b0, 1'b0);
    rst_fmt_pin = 1'b0;
    #(length);
    rst_fmt_pin = 1'b1;
    windows[index].stop = $realtime;
  endtask

  task automatic apply_resets(scenario_t scenario, realtime shift, realtime core_length, realtime fmt_length);
    case (scenario)
      CoreAlone: core_reset(core_length);
      FmtAlone: fmt_reset(fmt_length);
      BothTogether: begin
        fork
          core_reset(core_length);
          fmt_reset(fmt_length);
        join
      end
      default: begin
        fork
          begin
            if (shift < 0.0) #(-shift);
            core_reset(core_length);
          end
          begin
            if (shift > 0.0) #(shift);
            fmt_reset(fmt_length);
          end
        join
      end
    endcase
  endtask

  task automatic flush_pulses(int count);
    repeat (count) begin
      int index;
      repeat ($urandom_range(5, 60)) @(posedge clk_core);
      #1.0;
      index = open_window(1'b0, 1'b1);
      chk_flush = 1'b1;
      repeat ($urandom_range(1, 6)) @(posedge clk_core);
      #1.0;
      chk_flush = 1'b0;
      windows[index].stop = $realtime;
    end
  endtask

  // TRIAL STEPS

  task automatic randomize_traffic();
    push_rate = $urandom_range(30, 100);
    ready_rate = $urandom_range(20, 100);
    pop_rate = $urandom_range(20, 100);
    result_rate = $urandom_range(20, 100);
  endtask

  task automatic wait_for_transfer(bit on_result);
    saw_push = 1'b0;
    saw_result = 1'b0;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      if (on_result) begin
        @(posedge clk_fmt);
        if (saw_result) begin
          return;
        end
      end else begin
        @(posedge clk_core);
        if (saw_push) begin
          return;
        end
      end
    end
    fail($sformatf("no transfer to align the reset to (cmd_full %b, fmt_cmd_valid %b, chk_valid %b, drop %b, inflight %0d)",
                   cmd_full, fmt_cmd_valid, chk_valid, dut.drop_mode, dut.inflight));
  endtask

  task automatic drain(output bit quiet);
    push_enable = 1'b0;
    fmt_stall = 1'b0;
    ready_rate = 100;
    pop_rate = 100;
    result_rate = 100;
    quiet = 1'b0;
    for (int cycle = 0; cycle < 4000 && !quiet; cycle++) begin
      @(posedge clk_fmt);
      quiet = !fmt_cmd_valid && dut.cmd_empty && pending.size() == 0 && !fmt_chk_valid && !dut.drop_mode
          && dut.inflight == '0 && fmt_rst_n && core_rst_n && !fmt_down && !cmd_full;
    end
    repeat (20) @(posedge clk_core);
    quiet = quiet && !chk_valid && dut.chk_empty;
  endtask

  task automatic run_trial(int number, scenario_t scenario, bit on_result, realtime offset, realtime shift,
                           realtime core_length, realtime fmt_length, bit use_flush);
    int  errors_before = errors;
    int  commands_before = commands_checked;
    int  results_before = results_checked;
    bit  quiet;

    randomize_traffic();
    push_enable = 1'b1;
    repeat ($urandom_range(20, 200)) @(posedge clk_core);
    wait_for_transfer(on_result);
    cleared = '0;
    fmt_stall = $urandom_range(3) == 0;
    #(offset);
    fork
      apply_resets(scenario, shift, core_length, fmt_length);
      if (use_flush) flush_pulses(3);
    join
    fmt_stall = 1'b0;
    repeat ($urandom_range(100, 400)) @(posedge clk_core);

    // A reset alone never clears a pointer. Both resets at the minimum
    // length from the same instant clear every pointer.
    if ((scenario == CoreAlone || scenario == FmtAlone) && cleared != '0) begin
      fail($sformatf("FIFO pointers cleared by one reset alone (%b)", cleared));
    end
    if (scenario == BothTogether && cleared != '1) begin
      fail($sformatf("FIFO pointers not all cleared by both resets (%b)", cleared));
    end

    drain(quiet);
    if (!quiet) begin
      fail("bridge did not drain after the reset");
    end
    foreach (pushed[index]) begin
      if (!command_droppable(pushed[index].pushed, $realtime)) begin
        fail($sformatf("command %h pushed at %0t never reached the formatter", pushed[index].data, pushed[index].pushed));
      end
    end
    foreach (returned[index]) begin
      if (!result_droppable(returned[index], $realtime)) begin
        fail($sformatf("result %h accepted at %0t never reached the core", returned[index].data, returned[index].accepted));
      end
    end
    pushed.delete();
    returned.delete();
    windows.delete();

    if (errors != errors_before) begin
      string transfer;
      if (on_result) begin
        transfer = "result";
      end else begin
        transfer = "command";
      end
      $display("trial %0d FAILED: scenario %s on %s, offset %.3f ns, shift %.3f ns, %0d errors", number, scenario.name(),
               transfer, offset, shift, errors - errors_before);
    end else if (commands_checked == commands_before || results_checked == results_before) begin
      fail("trial moved no traffic");
      $display("trial %0d FAILED: no traffic", number);
    end
  endtask

  // SEQUENCE

  initial begin
    automatic int seed = 1;
    automatic int random_trials = 200;
    automatic real core_cycles = 8.0;
    automatic real fmt_cycles = 8.0;
    automatic int number = 0;
    automatic int failed = 0;
    automatic int errors_before;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("random_trials=%d", random_trials));
    void'($value$plusargs("core_reset_cycles=%f", core_cycles));
    void'($value$plusargs("fmt_reset_cycles=%f", fmt_cycles));
    void'($urandom(seed));
    core_reset_length = core_cycles * CorePeriod;
    fmt_reset_length = fmt_cycles * FmtPeriod;
    $display("seed %0d, core reset %.3f ns, formatter reset %.3f ns", seed, core_reset_length, fmt_reset_length);

    cmd_data = {command_serial, $urandom()};
    core_phase = $urandom_range(0, 8474) / 1000.0;
    fmt_phase = $urandom_range(0, 11111) / 1000.0;
    clocks_go = 1'b1;

    // power-up with both resets asserted
    #(200.0);
    rst_core_pin = 1'b1;
    rst_fmt_pin = 1'b1;
    repeat (20) @(posedge clk_fmt);
    if (fmt_cmd_valid || chk_valid || !dut.cmd_empty || !dut.chk_empty) begin
      fail("FIFOs not empty after power-up reset");
    end

    // sweep of the reset start across a command and a result transfer
    for (int on_result = 0; on_result < 2; on_result++) begin
      for (int scenario = CoreAlone; scenario <= EndTogether; scenario++) begin
        for (int step = 0; step < Offsets; step++) begin
          automatic realtime offset = step * (CorePeriod + FmtPeriod) / Offsets;
          automatic realtime shift = -64.0 + 8.0 * step;
          // One reset ends from 10 ns before to 35 ns after the other starts.
          if (scenario == FmtThenCore) begin
            shift = -fmt_reset_length - 10.0 + 3.0 * step;
          end
          if (scenario == CoreThenFmt) begin
            shift = core_reset_length + 10.0 - 3.0 * step;
          end
          // The formatter reset ends from 20 ns before to 25 ns after the core reset.
          if (scenario == EndTogether) begin
            shift = core_reset_length - fmt_reset_length - 20.0 + 3.0 * step;
          end
          errors_before = errors;
          run_trial(number, scenario_t'(scenario), on_result[0], offset, shift, core_reset_length, fmt_reset_length,
                    1'b0);
          failed += errors != errors_before;
          number++;
        end
      end
    end

    // random trials with longer resets and chk_flush pulses
    for (int trial = 0; trial < random_trials; trial++) begin
      automatic scenario_t scenario = scenario_t'($urandom_range(EndTogether));
      automatic realtime offset = $urandom_range(0, 20000) / 1000.0;
      automatic realtime shift = ($urandom_range(0, 200000) / 1000.0) - 100.0;
      automatic realtime core_length = core_reset_length * (1.0 + $urandom_range(0, 3) * $urandom_range(0, 100) / 100.0);
      automatic realtime fmt_length = fmt_reset_length * (1.0 + $urandom_range(0, 3) * $urandom_range(0, 100) / 100.0);
      errors_before = errors;
      run_trial(number, scenario, $urandom_range(1) == 1, offset, shift, core_length, fmt_length,
                $urandom_range(3) == 0);
      failed += errors != errors_before;
      number++;
    end

    $display("%0d commands and %0d results checked, %0d errors", commands_checked, results_checked, errors);
    $display("bridge: %0d passed, %0d failed", number - failed, failed);
    if (failed != 0 || errors != 0) begin
      $fatal(1, "bridge unit test failed");
    end
    $finish;
  end

endmodule

`ifdef RANDOM_SYNC
// Synchronizer model that resolves a first-stage change late on random
// edges. It replaces rtl/wsb_sync.sv so that every crossing sees the full
// one-cycle spread of a real synchronizer.
module wsb_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] d_before;
  int               late_percent = 50;

  // With +slow_pointers every Gray pointer change is late and every level
  // change is on time, the worst case for a pointer that jumps in a reset.
  // With +slow_sync every change is late.
  initial begin
    if ($test$plusargs("slow_pointers")) begin
      late_percent = WIDTH > 1 ? 100 : 0;
    end
    if ($test$plusargs("slow_sync")) begin
      late_percent = 100;
    end
  end

  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (d[bit_index] !== d_before[bit_index] && $urandom_range(99) < late_percent) begin
        meta[bit_index] <= meta[bit_index];
      end else begin
        meta[bit_index] <= d[bit_index];
      end
    end
    d_before <= d;
    q <= meta;
  end

endmodule
`endif
