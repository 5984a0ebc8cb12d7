`define WAIT_FOR(condition, limit, what) \
  begin \
    int waited = 0; \
    while (!(condition)) begin \
      @(posedge clk_core); \
      waited++; \
      if (waited > (limit)) timed_out(what); \
    end \
  end

module wsb_tb;
  import wsb_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS

  real core_period_ns = 8.474;
  real fmt_period_ns = 11.111;
  real fmt_phase_ns = 1.0;
  logic clk_core = 1'b0;
  logic clk_fmt = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fmt_n = 1'b0;

  // PORTS

  logic host_desc_valid = 1'b0;
  logic host_desc_ready;
  logic [63:0] host_desc_data = '0;
  logic host_resp_valid;
  logic host_resp_ready = 1'b1;
  logic [31:0] host_resp_data;
  logic fmt_cmd_valid;
  logic fmt_cmd_ready;
  logic [63:0] fmt_cmd_data;
  logic fmt_chk_valid;
  logic fmt_chk_ready;
  logic [47:0] fmt_chk_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic cmd_ready_q = 1'b0;
  logic chk_valid_q = 1'b0;
  logic [47:0] chk_data_q = '0;

  assign fmt_cmd_ready = cmd_ready_q & rst_fmt_n;
  assign fmt_chk_valid = chk_valid_q & rst_fmt_n;
  assign fmt_chk_data = chk_data_q;

  wsb dut (
    .clk_core(clk_core),
    .clk_fmt(clk_fmt),
    .rst_core_n(rst_core_n),
    .rst_fmt_n(rst_fmt_n),
    .host_desc_valid(host_desc_valid),
    .host_desc_ready(host_desc_ready),
    .host_desc_data(host_desc_data),
    .host_resp_valid(host_resp_valid),
    .host_resp_ready(host_resp_ready),
    .host_resp_data(host_resp_data),
    .fmt_cmd_valid(fmt_cmd_valid),
    .fmt_cmd_ready(fmt_cmd_ready),
    .fmt_cmd_data(fmt_cmd_data),
    .fmt_chk_valid(fmt_chk_valid),
    .fmt_chk_ready(fmt_chk_ready),
    .fmt_chk_data(fmt_chk_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS

  localparam int GEN_NONE = 0;
  localparam int GEN_RANDOM = 1;
  localparam int GEN_MANY_ZONES = 2;
  localparam int GEN_ONE_ZONE = 3;
  localparam int GEN_FILL = 4;

  string test_name = "workload";
  int seed = 1;
  wsb_ref sb;
  wsb_random host_rng;
  wsb_random fmt_rng;
  bit finished = 1'b0;

  // host side knobs
  int generator = GEN_NONE;
  int desc_gap_percent = 0;
  int resp_ready_percent = 100;
  int resp_ready_forced = -1;
  int random_zones[$];
  int stream_zone_base = 0;
  int stream_zone_count = 48;
  int stream_length = 64;
  int fill_zone_base = 100;
  int generated = 0;

  // formatter knobs
  int cmd_ready_percent = 100;
  bit cmd_ready_off = 1'b0;
  int result_gap_percent = 0;
  int latency_min = 4;
  int latency_spread = 0;
  bit hold_results = 1'b0;
  int result_budget = -1;        // result words still to send, or -1 for no limit
  bit hold_rewrites = 1'b0;
  int rewrite_passes = 0;
  bit block_after_fail = 1'b0;
  int fail_percent = 0;
  int mask_pass_percent = 0;
  bit watch_chk_stall = 1'b0;
  logic [31:0] fail_plan[int];   // by page, bit n fails the n-th command
  bit fail_always[int];          // pages that fail at every check while listed
  int attempts[int];             // commands taken, by page
  int pair_slots[2] = '{-1, -1}; // slots whose first commands fail, so that both wait without an entry
  int pair_pages[2] = '{-1, -1};
  bit pair_release = 1'b0;       // lets the first slot of the pair pass

  // issue order knobs
  bit order_check = 1'b0;
  bit order_exempt[int];         // zones left out of the C-SCAN check, by zone
  bit order_outside[int];        // zones that enter the window at no known time, out of the expected order too
  int order_last_key = -1;
  int order_checked = 0;
  bit refill_check = 1'b0;
  bit refill_waiting[int];       // parked zones of the refill check, by zone
  int refill_first = -1;
  int refill_last = -1;
  int refill_checked = 0;
  int refill_group = -1;         // finder's group pointer, or -1 while the bench cannot know it
  int refill_member[16] = '{default: -1};   // member pointer of each group, or -1 while unknown

  // HOST SIDE

  longint core_cycle = 0;
  int core_low_run = 0;
  int core_high_run = 0;
  int core_last_low_run = 0;
  bit core_armed = 1'b0;
  real core_fall_ns = 0.0;
  longint last_accept_cycle = -10;
  longint resp_ready_low_cycle = 0;
  bit resp_waiting = 1'b0;
  logic [31:0] resp_waiting_data = '0;
  bit host_taken = 1'b0;
  bit init_reported = 1'b0;
  localparam int INIT_CYCLES_AT_LEAST = 400;   // initialisation takes about 520
  int presented_seq = 0;
  int next_seq = 1;
  logic [63:0] host_queue[$];
  int host_queue_seq[$];
  bit lost_seq[int];
  int accepted_count = 0;
  bit measuring = 1'b0;
  longint admit_cycles[$];
  real drain_ns[$];
  real retire_ns[$];

  always @(negedge rst_core_n) core_fall_ns = $realtime;

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      core_low_run++;
      core_high_run = 0;
    end else begin
      if (core_low_run > 0) core_last_low_run = core_low_run;
      core_low_run = 0;
      core_high_run++;
    end
    if (!core_armed && core_low_run >= 4) core_armed = 1'b1;
    if (core_armed && !finished) begin
      core_checks();
      drive_host();
      if (sb.errors > 40) finish_run();
    end
  end

  function automatic void core_checks();
    bit in_reset = core_low_run >= 4 || (core_high_run >= 1 && core_high_run <= 2 && core_last_low_run >= 4);
    bit reset_window = core_low_run >= 1 && core_low_run <= 3;
    bit near_reset = core_low_run > 0 || core_high_run <= 3;
    if (core_low_run == 1) sb.core_reset_seen(core_fall_ns, $realtime);
    if (core_low_run == 4) sb.core_reset_acted();

    // ready and valid during reset and initialisation
    if (in_reset && host_desc_ready) fail("reset rule", "host_desc_ready high while the core logic is in reset");
    if (core_low_run > 0) init_reported = 1'b0;
    if (!init_reported && host_desc_ready && core_high_run >= 1 && core_high_run < INIT_CYCLES_AT_LEAST && core_last_low_run >= 4) begin
      fail("initialisation", $sformatf("host_desc_ready high %0d core cycles after the core reset, before the memories can be cleared", core_high_run));
      init_reported = 1'b1;
    end
    if (in_reset && host_resp_valid) fail("reset rule", "host_resp_valid high while the core logic is in reset");

    // response stream
    if (resp_waiting && !near_reset) begin
      if (!host_resp_valid) fail("valid rule", "host_resp_valid fell while the response waited");
      else if (host_resp_data != resp_waiting_data) fail("valid rule", "host_resp_data changed while the response waited");
    end
    if (host_resp_valid && host_resp_ready && !in_reset) begin
      if (reset_window) sb.response_during_reset(host_resp_data, $realtime);
      else sb.response(host_resp_data, $realtime, core_cycle, resp_ready_low_cycle);
    end
    resp_waiting = host_resp_valid && !host_resp_ready;
    resp_waiting_data = host_resp_data;
    if (!host_resp_ready) resp_ready_low_cycle = core_cycle;

    // descriptor stream
    if (host_desc_valid && host_desc_ready) begin
      if (last_accept_cycle == core_cycle - 1) fail("admission rate", "descriptors accepted on two consecutive core cycles");
      last_accept_cycle = core_cycle;
      if (in_reset || reset_window) begin
        sb.lose(presented_seq);
        lost_seq[presented_seq] = 1'b1;
      end else begin
        void'(sb.accept(presented_seq, host_desc_data, $realtime, core_cycle));
        accepted_count++;
        if (measuring) admit_cycles.push_back(core_cycle);
      end
      host_taken = 1'b1;
    end
  endfunction

  function automatic void drive_host();
    if (!host_desc_valid || host_taken) begin
      logic [63:0] word;
      int seq;
      host_taken = 1'b0;
      if (next_descriptor(word, seq)) begin
        host_desc_valid <= 1'b1;
        host_desc_data <= word;
        presented_seq = seq;
      end else begin
        host_desc_valid <= 1'b0;
      end
    end
    if (resp_ready_forced >= 0) host_resp_ready <= resp_ready_forced[0];
    else host_resp_ready <= resp_ready_percent >= 100 || host_rng.chance(resp_ready_percent);
  endfunction

  function automatic bit blocked(logic [63:0] word);
    if (word[63:62] == 2'd0 || (word[63:62] == 2'd1 && (word[53:51] == 3'(ZONE_RESET) || word[53:51] == 3'(ZONE_FINISH)))) begin
      return sb.zone_blocked(int'(word[61:54]));
    end
    return 1'b0;
  endfunction

  function automatic bit next_descriptor(output logic [63:0] word, output int seq);
    word = '0;
    seq = 0;
    if (desc_gap_percent > 0 && host_rng.chance(desc_gap_percent)) return 1'b0;
    if (host_queue.size() > 0) begin
      if (blocked(host_queue[0])) return 1'b0;
      word = host_queue.pop_front();
      seq = host_queue_seq.pop_front();
      return 1'b1;
    end
    case (generator)
      GEN_RANDOM: return random_descriptor(word, seq);
      GEN_MANY_ZONES: return stream_descriptor(stream_zone_base + generated % stream_zone_count, word, seq);
      GEN_ONE_ZONE: return stream_descriptor(stream_zone_base, word, seq);
      GEN_FILL: return fill_descriptor(word, seq);
      default: return 1'b0;
    endcase
  endfunction

  // DESCRIPTOR SOURCES

  function automatic int take_seq();
    int seq = next_seq;
    next_seq++;
    return seq;
  endfunction

  function automatic int send(logic [63:0] word, int seq);
    host_queue.push_back(word);
    host_queue_seq.push_back(seq);
    return seq;
  endfunction

  function automatic int write(int zone, int offset, int length);
    int seq = take_seq();
    return send(pack_write(zone, offset, length, seq, seq), seq);
  endfunction

  function automatic int packet(int zone, int opcode, int value);
    int seq = take_seq();
    return send(pack_config(zone, opcode, value, seq), seq);
  endfunction

  function automatic int raw(logic [63:0] word);
    int seq = take_seq();
    word[11:4] = 8'(seq);
    return send(word, seq);
  endfunction

  function automatic bit stream_descriptor(int zone, output logic [63:0] word, output int seq);
    int pointer = sb.write_pointer[zone];
    word = '0;
    seq = 0;
    if (pointer + stream_length > sb.capacity) return 1'b0;
    seq = take_seq();
    word = pack_write(zone, pointer, stream_length, seq, seq);
    generated++;
    return 1'b1;
  endfunction

  function automatic bit fill_descriptor(output logic [63:0] word, output int seq);
    int zone = fill_zone_base + generated % 16;
    seq = take_seq();
    word = pack_write(zone, sb.write_pointer[zone], 1, seq, seq);
    generated++;
    return 1'b1;
  endfunction

  function automatic logic [63:0] invalid_word(int seq);
    logic [63:0] word = {host_rng.draw(), host_rng.draw()};
    case (host_rng.below(4))
      0: word[63:62] = 2'd2 + 2'(host_rng.below(2));
      1: begin
        word[63:62] = 2'd0;
        word[3:0] = 4'd1 + 4'(host_rng.below(15));
      end
      2: begin
        word[63:62] = 2'd1;
        word[53:51] = 3'd4 + 3'(host_rng.below(4));
        word[3:0] = 4'd0;
      end
      default: begin
        word[63:62] = 2'd1;
        word[3:0] = 4'd8;
      end
    endcase
    word[31:12] = 20'(seq);
    word[11:4] = 8'(seq);
    return word;
  endfunction

  function automatic bit random_descriptor(output logic [63:0] word, output int seq);
    int zone = random_zones[host_rng.below(random_zones.size())];
    int pick;
    int pointer;
    int length;
    wsb_desc held;
    word = '0;
    seq = 0;
    for (int tries = 0; tries < 8 && sb.zone_blocked(zone); tries++) begin
      zone = random_zones[host_rng.below(random_zones.size())];
    end
    if (sb.zone_blocked(zone)) return 1'b0;
    seq = take_seq();
    pick = host_rng.below(100);
    pointer = sb.write_pointer[zone];
    held = sb.early[zone];
    length = host_rng.sector_count();
    if (pick < 3) begin
      word = pack_config(zone, SET_TRACK, host_rng.chance(10) ? 1024 : host_rng.below(48), seq);
    end else if (pick < 4) begin
      int capacities[6] = '{512, 1024, 4096, 65536, 65536, 0};
      word = pack_config(zone, SET_CAPACITY, capacities[host_rng.below(6)], seq);
    end else if (pick < 7 || (pick < 30 && pointer + 64 > sb.capacity)) begin
      word = pack_config(zone, ZONE_RESET, 0, seq);
    end else if (pick < 8) begin
      word = pack_config(zone, ZONE_FINISH, 0, seq);
    end else if (pick < 10) begin
      word = invalid_word(seq);
    end else if (pick < 14) begin
      word = pack_write(zone, (pointer > 0) ? host_rng.below(pointer) : 0, length, seq, seq);
    end else if (pick < 24 && held == null) begin
      word = pack_write(zone, pointer + 1 + host_rng.below(80), length, seq, seq);
    end else begin
      if (held != null) begin
        int gap = held.offset - pointer;
        if (gap <= 64 && host_rng.chance(60)) length = gap;
        else if (gap < length && host_rng.chance(70)) length = gap;
      end
      word = pack_write(zone, pointer, length, seq, seq);
    end
    return 1'b1;
  endfunction

  // FORMATTER SIDE

  longint fmt_cycle = 0;
  int fmt_low_run = 0;
  int fmt_high_run = 0;
  int fmt_last_low_run = 0;
  bit fmt_armed = 1'b0;
  bit cmd_waiting = 1'b0;
  logic [63:0] cmd_waiting_data = '0;
  real cmd_presented_ns = 0.0;
  logic [47:0] fmt_words[$];
  longint fmt_due[$];
  bit fmt_first[$];
  bit fmt_rewrite[$];
  bit fmt_fails[$];
  int fmt_page[$];
  real first_command_ns[int];
  real rewrite_command_ns[int];
  real last_result_ns[int];
  longint last_result_core[int];   // core edges before the last result, by page
  longint first_result_core[int];
  int last_results_taken = 0;
  int taken_commands = 0;
  int stall_run = 0;

  always @(posedge clk_fmt) begin
    fmt_cycle++;
    if (!rst_fmt_n) begin
      fmt_low_run++;
      fmt_high_run = 0;
    end else begin
      if (fmt_low_run > 0) fmt_last_low_run = fmt_low_run;
      fmt_low_run = 0;
      fmt_high_run++;
    end
    if (!fmt_armed && fmt_low_run >= 4) fmt_armed = 1'b1;
    if (fmt_armed && !finished) begin
      fmt_checks();
      drive_formatter();
    end
  end

  function automatic void fmt_checks();
    bit in_reset = fmt_low_run >= 4 || (fmt_high_run >= 1 && fmt_high_run <= 2 && fmt_last_low_run >= 4);
    bit near_reset = fmt_low_run > 0 || fmt_high_run <= 3;
    if (fmt_low_run == 1) begin
      sb.fmt_reset_begin($realtime);
      fmt_words.delete();
      fmt_due.delete();
      fmt_first.delete();
      fmt_rewrite.delete();
      fmt_fails.delete();
      fmt_page.delete();
    end
    if (fmt_high_run == 1 && fmt_last_low_run > 0) sb.fmt_reset_end($realtime);

    // ready and valid during reset
    if (in_reset && fmt_cmd_valid) fail("reset rule", "fmt_cmd_valid high while the formatter side is in reset");
    if (in_reset && fmt_chk_ready) fail("reset rule", "fmt_chk_ready high while the formatter side is in reset");

    // command stream
    if (cmd_waiting && !near_reset) begin
      if (!fmt_cmd_valid) fail("valid rule", "fmt_cmd_valid fell while the command waited");
      else if (fmt_cmd_data != cmd_waiting_data) fail("valid rule", "fmt_cmd_data changed while the command waited");
    end
    if (fmt_cmd_valid && !cmd_waiting) cmd_presented_ns = $realtime;
    if (fmt_cmd_valid && fmt_cmd_ready) begin
      if (order_check) check_issue_order(fmt_cmd_data);
      if (refill_check) check_refill_order(fmt_cmd_data);
      void'(sb.command(fmt_cmd_data, $realtime, cmd_presented_ns));
      if (!first_command_ns.exists(int'(fmt_cmd_data[33:14]))) first_command_ns[int'(fmt_cmd_data[33:14])] = $realtime;
      if (fmt_cmd_data[3] && !rewrite_command_ns.exists(int'(fmt_cmd_data[33:14]))) rewrite_command_ns[int'(fmt_cmd_data[33:14])] = $realtime;
      take_command(fmt_cmd_data);
      if (measuring) drain_ns.push_back($realtime);
    end
    cmd_waiting = fmt_cmd_valid && !fmt_cmd_ready;
    cmd_waiting_data = fmt_cmd_data;

    // result stream
    if (fmt_chk_valid && fmt_chk_ready) begin
      sb.result(fmt_chk_data, $realtime);
      if (measuring && fmt_chk_data[37]) retire_ns.push_back($realtime);
      if (fmt_chk_data[37]) begin
        last_result_ns[fmt_page[0]] = $realtime;
        last_result_core[fmt_page[0]] = core_cycle;
        if (!first_result_core.exists(fmt_page[0])) first_result_core[fmt_page[0]] = core_cycle;
        last_results_taken++;
      end
      if (block_after_fail && fmt_chk_data[37] && fmt_fails[0]) cmd_ready_off = 1'b1;
      void'(fmt_words.pop_front());
      void'(fmt_due.pop_front());
      void'(fmt_first.pop_front());
      void'(fmt_rewrite.pop_front());
      void'(fmt_fails.pop_front());
      void'(fmt_page.pop_front());
      chk_valid_q = 1'b0;
    end
    if (watch_chk_stall && fmt_chk_valid && !fmt_chk_ready) begin
      stall_run++;
      if (stall_run == 9) fail("check stream", "fmt_chk_ready low for more than 8 formatter cycles with a result waiting");
    end else begin
      stall_run = 0;
    end
  endfunction

  // C-SCAN ORDER
  // Only used while every zone with an unissued slot has been waiting long enough to be in the drain window,
  // and no zone is rewinding. A zone at its 31 outstanding commands cannot be issued and is passed over.
  function automatic void check_issue_order(logic [63:0] command);
    int zone = int'(command[63:56]);
    int key = zone * 65536 + int'(command[55:40]);
    int upper = -1;
    int lowest = -1;
    int expected;
    if (order_exempt.exists(zone) || order_outside.exists(zone) || order_last_key < 0) begin
      order_last_key = key;
      return;
    end
    for (int candidate = 0; candidate < ZONES; candidate++) begin
      int head;
      if (sb.rewinding[candidate]) return;
      if (order_outside.exists(candidate)) continue;
      if (sb.next_issue[candidate] >= sb.chain[candidate].size()) continue;
      if (sb.outstanding[candidate] >= ZONE_ISSUE_LIMIT) continue;
      head = candidate * 65536 + sb.chain[candidate][sb.next_issue[candidate]].offset;
      if (head >= order_last_key && (upper < 0 || head < upper)) upper = head;
      if (lowest < 0 || head < lowest) lowest = head;
    end
    expected = (upper >= 0) ? upper : lowest;
    order_checked++;
    if (key != expected) begin
      string step = (upper >= 0) ? "upward" : "at the wrap";
      fail("issue order", $sformatf("command zone %0d offset %0d after key {%0d, %0d}, C-SCAN gives zone %0d offset %0d %s",
           zone, command[55:40], order_last_key / 65536, order_last_key % 65536, expected / 65536, expected % 65536, step));
    end
    order_last_key = key;
  endfunction

  // REFILL ORDER
  // Every window entry but one holds a zone that stays in the window, so the parked zones pass through the
  // free entry one at a time and are issued in the order in which the finder loads them as the candidate.
  // Each load moves the pointers that choose the next one from the parked zones still waiting.
  function automatic void check_refill_order(logic [63:0] command);
    int zone = int'(command[63:56]);
    int expected;
    if (!refill_waiting.exists(zone)) return;
    expected = (refill_last < 0) ? refill_first : refill_pick();
    refill_checked++;
    if (expected < 0) begin
      fail("refill order", $sformatf("zone %0d issued after zone %0d with finder pointers that the bench does not know", zone, refill_last));
    end else if (zone != expected) begin
      fail("refill order", $sformatf("zone %0d issued after zone %0d, round-robin over the parked zones gives zone %0d", zone, refill_last, expected));
    end
    refill_waiting.delete(zone);
    refill_last = zone;
    refill_loaded(zone);
  endfunction

  // The first group at or above the group pointer that has a parked zone, else the lowest such group.
  // Within it the lowest parked zone at or above the group's member pointer, else its lowest parked zone.
  // A pointer that the bench does not know gives -1 wherever it would decide the pick.
  function automatic int refill_pick();
    int offer[16];
    int groups = 0;
    int first = -1;
    int upper = -1;
    for (int group = 0; group < 16; group++) begin
      int members = 0;
      int lowest = -1;
      int above = -1;
      for (int member = 15; member >= 0; member--) begin
        if (refill_waiting.exists(group * 16 + member)) begin
          members++;
          lowest = member;
          if (member >= refill_member[group]) above = member;
        end
      end
      if (members > 1 && refill_member[group] < 0) return -1;
      offer[group] = (above >= 0) ? group * 16 + above : (lowest >= 0) ? group * 16 + lowest : -1;
    end
    foreach (offer[group]) begin
      if (offer[group] < 0) continue;
      groups++;
      if (first < 0) first = offer[group];
      if (upper < 0 && group >= refill_group) upper = offer[group];
    end
    if (groups > 1 && refill_group < 0) return -1;
    return (upper >= 0) ? upper : first;
  endfunction

  function automatic void refill_loaded(int zone);
    refill_member[zone / 16] = (zone + 1) % 16;
    refill_group = (zone / 16 + 1) % 16;
  endfunction

  // Zones loaded in an order that the bench does not see. A group's member pointer is known afterwards
  // only if one of the zones was in that group.
  function automatic void refill_loaded_unseen(int zones[$]);
    int count[16] = '{default: 0};
    foreach (zones[index]) count[zones[index] / 16]++;
    foreach (zones[index]) refill_member[zones[index] / 16] = (count[zones[index] / 16] == 1) ? (zones[index] + 1) % 16 : -1;
    refill_group = (zones.size() == 1) ? (zones[0] / 16 + 1) % 16 : -1;
  endfunction

  // The result word stays on the port until taken, so only a free port loads the next word.
  function automatic void drive_formatter();
    cmd_ready_q <= !cmd_ready_off && (cmd_ready_percent >= 100 || fmt_rng.chance(cmd_ready_percent));
    if (!rst_fmt_n) begin
      chk_valid_q <= 1'b0;
      return;
    end
    if (chk_valid_q) return;
    if (fmt_words.size() > 0 && fmt_due[0] <= fmt_cycle && !hold_results && result_budget != 0 &&
        !(hold_rewrites && fmt_first[0] && fmt_rewrite[0] && rewrite_passes == 0) &&
        !(result_gap_percent > 0 && fmt_rng.chance(result_gap_percent))) begin
      if (hold_rewrites && fmt_first[0] && fmt_rewrite[0]) rewrite_passes--;
      if (result_budget > 0) result_budget--;
      chk_valid_q <= 1'b1;
      chk_data_q <= fmt_words[0];
    end
  endfunction

  function automatic logic [47:0] result_word(int slot, bit last, bit all_pass, bit half, logic [31:0] mask, bit rewrite);
    logic [47:0] word;
    word[47:38] = 10'(slot);
    word[37] = last;
    word[36] = all_pass;
    word[35] = half;
    word[34:3] = mask;
    word[2] = rewrite;
    word[1:0] = 2'(fmt_rng.below(4));
    return word;
  endfunction

  function automatic void push_word(logic [47:0] word, longint due, bit first, bit rewrite, bit fails, int page);
    fmt_words.push_back(word);
    fmt_due.push_back(due);
    fmt_first.push_back(first);
    fmt_rewrite.push_back(rewrite);
    fmt_fails.push_back(fails);
    fmt_page.push_back(page);
  endfunction

  function automatic void take_command(logic [63:0] command);
    int page = int'(command[33:14]);
    int length = int'(command[39:34]) + 1;
    int slot = int'(command[13:4]);
    bit rewrite = command[3];
    int attempt = attempts.exists(page) ? attempts[page] : 0;
    bit fail;
    bit mask_pass;
    longint due = fmt_cycle + latency_min + ((latency_spread > 0) ? fmt_rng.below(latency_spread + 1) : 0);
    attempts[page] = attempt + 1;
    taken_commands++;
    foreach (pair_slots[index]) if (slot == pair_slots[index] && attempt == 0 && !fail_plan.exists(page)) pair_pages[index] = page;
    if (fail_always.exists(page)) fail = 1'b1;
    else if (fail_plan.exists(page)) fail = attempt < 32 && fail_plan[page][attempt];
    else if (page == pair_pages[0] || page == pair_pages[1]) fail = pair_fails(page, attempt);
    else fail = fail_percent > 0 && fmt_rng.chance(fail_percent);
    mask_pass = !fail && mask_pass_percent > 0 && fmt_rng.chance(mask_pass_percent);
    if (!fail && !mask_pass) begin
      push_word(result_word(slot, 1'b1, 1'b1, 1'b0, fmt_rng.draw(), rewrite), due, 1'b1, rewrite, 1'b0, page);
    end else begin
      // Sectors beyond the slot get random bits, because the block must ignore them.
      logic [31:0] mask0 = sector_bits(length) | ~sector_bits(length) & fmt_rng.draw();
      logic [31:0] mask1 = sector_bits(length - 32) | ~sector_bits(length - 32) & fmt_rng.draw();
      if (fail) begin
        int sector = fmt_rng.below(length);
        if (sector < 32) mask0[sector] = 1'b0;
        else mask1[sector - 32] = 1'b0;
        if (fmt_rng.chance(30)) mask0 = mask0 & fmt_rng.draw();
      end
      if (length <= 32) begin
        push_word(result_word(slot, 1'b1, 1'b0, 1'b0, mask0, rewrite), due, 1'b1, rewrite, fail, page);
      end else begin
        push_word(result_word(slot, 1'b0, 1'b0, 1'b0, mask0, rewrite), due, 1'b1, rewrite, fail, page);
        push_word(result_word(slot, 1'b1, 1'b0, 1'b1, mask1, rewrite), due, 1'b0, rewrite, fail, page);
      end
    end
  endfunction

  // The first slot of the pair fails until the case lets it pass, and the second until the first is released.
  function automatic bit pair_fails(int page, int attempt);
    if (attempt == 0) return 1'b1;
    if (page == pair_pages[0]) return !pair_release;
    return desc_of(pair_pages[0]) == null || !desc_of(pair_pages[0]).retired;
  endfunction

  function automatic bit slot_held(int slot);
    return sb.slot_owner[slot] != null && !sb.slot_owner[slot].retired;
  endfunction

  function automatic bit pair_failed(int index);
    return desc_of(pair_pages[index]) != null && desc_of(pair_pages[index]).failures > 0;
  endfunction

  // CLOCK GENERATION

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
    end
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The formatter clock starts at a phase drawn from the seed, so each seed crosses differently.
  initial begin
    int phase_seed = 1;
    if ($value$plusargs("seed=%d", phase_seed)) begin
    end
    fmt_phase_ns = 0.25 + ((phase_seed * 3571) % 10000) / 1000.0;
    #(fmt_phase_ns);
    forever begin
      clk_fmt = 1'b1;
      #5.555;
      clk_fmt = 1'b0;
      #5.556;
    end
  end

  // HELPERS

  function automatic void fail(string check, string detail);
    sb.now_ns = $realtime;
    sb.error(check, detail);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    sb.report();
    if (sb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", sb.errors, test_name);
    $finish;
  endfunction

  function automatic void timed_out(string what);
    fail("time-out", $sformatf("waiting for %s", what));
    finish_run();
  endfunction

  function automatic bit answered(int seq);
    return lost_seq.exists(seq) || (sb.by_seq.exists(seq) && sb.by_seq[seq].responded);
  endfunction

  function automatic wsb_desc desc_of(int seq);
    return sb.by_seq.exists(seq) ? sb.by_seq[seq] : null;
  endfunction

  function automatic bit host_idle();
    return host_queue.size() == 0 && !host_desc_valid && generator == GEN_NONE;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic expect_status(int seq, int status);
    wsb_desc desc;
    `WAIT_FOR(answered(seq), 4000, $sformatf("the response to tag %0d", seq % 256))
    desc = desc_of(seq);
    if (desc == null) begin
      fail("directed case", $sformatf("descriptor tag %0d was lost in a reset", seq % 256));
    end else if (desc.status != status) begin
      fail("directed case", $sformatf("%s answered %s, the case needs %s", desc.name(), status_name(desc.status), status_name(status)));
    end
  endtask

  task automatic wait_answered();
    `WAIT_FOR(host_queue.size() == 0 && !host_desc_valid && sb.pending.size() == 0, 6000, "the host stream to be answered")
  endtask

  task automatic wait_settled(int limit);
    `WAIT_FOR(host_idle() && sb.settled($realtime) && fmt_words.size() == 0, limit, "the traffic to drain")
  endtask

  task automatic wait_retired(int seq);
    `WAIT_FOR(desc_of(seq) != null && desc_of(seq).retired, 8000, $sformatf("the slot of tag %0d to be released", seq % 256))
  endtask

  task automatic wait_failures(int seq, int count);
    `WAIT_FOR(desc_of(seq) != null && desc_of(seq).failures >= count, 8000, $sformatf("failure %0d of tag %0d", count, seq % 256))
    wait_cycles(SEEN_AFTER_CYCLES + 6);
  endtask

  task automatic wait_issues(int seq, int count);
    `WAIT_FOR(attempts.exists(seq) && attempts[seq] >= count, 8000, $sformatf("command %0d of tag %0d", count, seq % 256))
  endtask

  task automatic reset_core(real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_fmt(real length_ns);
    rst_fmt_n = 1'b0;
    #(length_ns);
    rst_fmt_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    `WAIT_FOR(host_desc_ready && rst_core_n && core_high_run > 2, 3000, "host_desc_ready after the core reset")
  endtask

  task automatic fill_all_slots();
    int previous;
    wait_settled(20000);
    cmd_ready_off = 1'b1;
    generated = 0;
    generator = GEN_FILL;
    `WAIT_FOR(sb.live_slots() >= SLOTS, 6000, "all 1024 slots to be admitted with the formatter stopped")
    previous = accepted_count;
    wait_cycles(300);
    if (accepted_count != previous || sb.live_slots() != SLOTS) begin
      fail("slot count", $sformatf("%0d descriptors accepted with every slot held", accepted_count - previous));
    end
    generator = GEN_NONE;
    cmd_ready_off = 1'b0;
    wait_settled(20000);
    if (!host_desc_ready) fail("slot count", "host_desc_ready low after every slot was released");
    $display("note: all %0d slots were held at once and released", SLOTS);
  endtask

  // TESTS

  task automatic test_decisions();
    int first;
    int held;
    int busy;

    // ordinary writes
    for (int zone = 0; zone < 8; zone++) begin
      int lengths[6] = '{1, 8, 32, 33, 64, 17};
      int offset = 0;
      foreach (lengths[index]) begin
        void'(write(zone, offset, lengths[index]));
        offset += lengths[index];
      end
    end
    wait_settled(8000);
    for (int seq = 1; seq < next_seq; seq++) expect_status(seq, ADMITTED);

    // early writes
    expect_status(write(10, 0, 8), ADMITTED);
    expect_status(write(10, 16, 8), EARLY);
    expect_status(write(10, 24, 8), REJ_EARLY_BUSY);
    expect_status(write(10, 8, 16), REJ_POINTER);
    expect_status(write(10, 4, 4), REJ_POINTER);
    expect_status(packet(10, ZONE_FINISH, 0), CFG_BUSY);
    expect_status(packet(10, ZONE_RESET, 0), CFG_BUSY);
    expect_status(write(10, 8, 8), ADMITTED);
    expect_status(write(10, 24, 8), ADMITTED);
    expect_status(write(11, 40, 8), EARLY);
    expect_status(write(11, 0, 16), ADMITTED);
    expect_status(write(11, 16, 25), REJ_POINTER);
    expect_status(write(11, 16, 24), ADMITTED);
    expect_status(write(11, 48, 1), ADMITTED);

    // back to back in one zone, early linked at once
    first = write(12, 64, 64);
    void'(write(12, 0, 64));
    void'(write(12, 128, 1));
    expect_status(first, EARLY);
    expect_status(first + 1, ADMITTED);
    expect_status(first + 2, ADMITTED);

    // capacity and boundary
    expect_status(packet(0, SET_CAPACITY, 0), INVALID);
    expect_status(packet(0, SET_CAPACITY, 65537), INVALID);
    expect_status(packet(0, SET_CAPACITY, 128), CFG_DONE);
    expect_status(write(13, 0, 64), ADMITTED);
    expect_status(write(13, 64, 64), ADMITTED);
    expect_status(write(13, 128, 1), REJ_BOUNDARY);
    expect_status(write(14, 100, 64), REJ_BOUNDARY);
    expect_status(write(14, 65, 63), EARLY);
    expect_status(write(14, 0, 64), ADMITTED);
    expect_status(write(14, 64, 1), ADMITTED);
    expect_status(write(14, 128, 1), REJ_BOUNDARY);

    // closed zone
    expect_status(packet(13, ZONE_FINISH, 0), CFG_DONE);
    expect_status(write(13, 128, 1), REJ_STATE);
    expect_status(write(13, 0, 1), REJ_STATE);
    expect_status(write(13, 300, 1), REJ_STATE);
    wait_settled(8000);
    wait_cycles(SEEN_AFTER_CYCLES + 6);
    expect_status(packet(13, ZONE_RESET, 0), CFG_DONE);
    expect_status(write(13, 0, 64), ADMITTED);
    expect_status(packet(0, SET_CAPACITY, 65536), CFG_DONE);
    expect_status(write(13, 64, 64), ADMITTED);
    expect_status(write(13, 128, 1), ADMITTED);

    // idle zone while another zone discards results after its rewind
    wait_settled(8000);
    hold_results = 1'b1;
    fail_plan[next_seq] = 32'b1;
    first = write(28, 0, 8);
    for (int index = 1; index < 4; index++) void'(write(28, index * 8, 8));
    wait_issues(first + 3, 1);
    result_budget = 1;
    hold_results = 1'b0;
    wait_failures(first, 1);
    expect_status(packet(204, ZONE_RESET, 0), CFG_DONE);
    result_budget = -1;
    wait_settled(8000);

    // zone reset while busy
    hold_results = 1'b1;
    busy = write(16, 0, 64);
    wait_issues(busy, 1);
    expect_status(packet(16, ZONE_RESET, 0), CFG_BUSY);
    expect_status(packet(16, ZONE_FINISH, 0), CFG_DONE);
    expect_status(write(16, 64, 8), REJ_STATE);
    cmd_ready_off = 1'b1;
    held = write(17, 0, 8);
    expect_status(held, ADMITTED);
    wait_cycles(40);
    expect_status(packet(17, ZONE_RESET, 0), CFG_BUSY);
    cmd_ready_off = 1'b0;
    hold_results = 1'b0;
    wait_retired(busy);
    wait_retired(held);
    wait_cycles(SEEN_AFTER_CYCLES + 6);
    expect_status(packet(16, ZONE_RESET, 0), CFG_DONE);
    expect_status(write(16, 0, 8), ADMITTED);
    expect_status(packet(17, ZONE_RESET, 0), CFG_DONE);
    expect_status(write(17, 0, 8), ADMITTED);
    first = write(18, 0, 8);
    void'(packet(18, ZONE_RESET, 0));
    expect_status(first, ADMITTED);
    expect_status(first + 1, CFG_BUSY);

    // packets that are invalid
    expect_status(raw(64'h8000_0000_0000_0000), INVALID);
    expect_status(raw(64'hC123_4567_89AB_CDE0), INVALID);
    expect_status(raw(pack_write(19, 0, 8, next_seq, 0) | 64'h1), INVALID);
    expect_status(raw(pack_write(19, 0, 8, next_seq, 0) | 64'h8), INVALID);
    expect_status(write(19, 0, 8), ADMITTED);
    for (int opcode = 4; opcode < 8; opcode++) expect_status(packet(19, opcode, 0), INVALID);
    expect_status(raw(pack_config(19, ZONE_FINISH, 0, 0) | 64'h2), INVALID);
    expect_status(write(19, 8, 8), ADMITTED);
    expect_status(packet(0, SET_TRACK, 1024), INVALID);
    expect_status(packet(0, SET_TRACK, 1023), CFG_DONE);
    expect_status(raw(pack_config(0, SET_TRACK, 256, 0) | 64'h0000_0003_FFFF_F000), CFG_DONE);
    expect_status(raw(pack_config(0, SET_CAPACITY, 65536, 0) | 64'h0000_0002_ABCD_E000), CFG_DONE);
    wait_settled(8000);
  endtask

  task automatic test_hazard();
    int failed;
    int next;
    int later;
    int first;
    int second;
    int other;

    expect_status(packet(0, SET_TRACK, 16), CFG_DONE);
    fail_plan[next_seq] = 32'b1;
    failed = write(20, 0, 16);
    hold_rewrites = 1'b1;
    wait_failures(failed, 1);

    // refused within the failed range and one track after it
    expect_status(write(20, 16, 8), REJ_HAZARD);
    expect_status(write(20, 31, 1), REJ_HAZARD);
    expect_status(write(20, 20, 64), REJ_HAZARD);
    expect_status(write(20, 32, 8), EARLY);
    expect_status(write(20, 16, 16), REJ_HAZARD);
    expect_status(write(21, 0, 8), ADMITTED);
    expect_status(write(21, 8, 8), ADMITTED);
    hold_rewrites = 1'b0;
    wait_retired(failed);
    wait_cycles(SEEN_AFTER_CYCLES + 6);
    expect_status(write(20, 16, 16), ADMITTED);
    expect_status(write(20, 40, 8), ADMITTED);

    // guard taken with the track size at the failure
    expect_status(packet(0, SET_TRACK, 64), CFG_DONE);
    fail_plan[next_seq] = 32'b1;
    failed = write(24, 0, 8);
    hold_rewrites = 1'b1;
    wait_failures(failed, 1);
    expect_status(packet(0, SET_TRACK, 16), CFG_DONE);
    expect_status(write(24, 71, 1), REJ_HAZARD);
    expect_status(write(24, 72, 8), EARLY);
    expect_status(write(24, 71, 1), REJ_HAZARD);
    expect_status(write(24, 8, 64), REJ_HAZARD);
    hold_rewrites = 1'b0;
    wait_retired(failed);
    wait_cycles(SEEN_AFTER_CYCLES + 6);
    expect_status(write(24, 8, 64), ADMITTED);

    // a rewrite that fails twice, with a write refused and retried
    fail_plan[next_seq] = 32'b11;
    failed = write(25, 0, 16);
    hold_rewrites = 1'b1;
    wait_failures(failed, 1);
    expect_status(write(25, 16, 8), REJ_HAZARD);
    rewrite_passes = 1;
    wait_failures(failed, 2);
    expect_status(write(25, 16, 8), REJ_HAZARD);
    rewrite_passes = 1;
    wait_retired(failed);
    hold_rewrites = 1'b0;
    wait_cycles(SEEN_AFTER_CYCLES + 6);
    later = write(25, 16, 8);
    expect_status(later, ADMITTED);
    wait_retired(later);
    if (desc_of(failed).issues != 3) fail("directed case", $sformatf("%s issued %0d times, the case needs 3", desc_of(failed).name(), desc_of(failed).issues));

    // two adjacent slots of one zone both fail
    hold_results = 1'b1;
    fail_plan[next_seq] = 32'b1;
    first = write(26, 0, 8);
    fail_plan[next_seq] = 32'b11;
    second = write(26, 8, 8);
    wait_issues(second, 1);
    hold_results = 1'b0;
    wait_retired(second);
    if (desc_of(first).failures != 1 || desc_of(second).failures != 1) begin
      fail("directed case", "adjacent failures were not both acted on once");
    end

    // zone 5: A fails, B passes behind it, and neither B nor its slot may be released early
    expect_status(packet(0, SET_TRACK, 64), CFG_DONE);
    hold_results = 1'b1;
    fail_plan[next_seq] = 32'b1;
    first = write(5, 0, 64);
    second = write(5, 64, 64);
    wait_issues(second, 1);
    hold_rewrites = 1'b1;
    hold_results = 1'b0;
    wait_issues(first, 2);
    wait_cycles(60);
    for (int zone = 30; zone < 38; zone++) void'(write(zone, 0, 8));
    wait_answered();
    hold_rewrites = 1'b0;
    wait_retired(second);
    if (desc_of(second).issues < 2) fail("directed case", "slot B of zone 5 was not rewritten after A");

    // zone reset requested while a failing check of the zone is outstanding
    hold_results = 1'b1;
    fail_plan[next_seq] = 32'b1;
    failed = write(9, 0, 64);
    wait_issues(failed, 1);
    wait_cycles(20);
    expect_status(packet(9, ZONE_RESET, 0), CFG_BUSY);
    hold_rewrites = 1'b1;
    hold_results = 1'b0;
    wait_failures(failed, 1);
    expect_status(packet(9, ZONE_RESET, 0), CFG_BUSY);
    rewrite_passes = 1;
    wait_retired(failed);
    hold_rewrites = 1'b0;
    wait_cycles(SEEN_AFTER_CYCLES + 6);
    expect_status(packet(9, ZONE_RESET, 0), CFG_DONE);
    other = write(9, 0, 64);
    expect_status(other, ADMITTED);
    wait_retired(other);
    wait_settled(8000);
  endtask

  // Each of the first writes fails once and is held, so the table fills and the last failure finds no entry.
  task automatic fill_rewrite_table(int zone_base, int count, output int without);
    int seqs[$];
    int commands_before = taken_commands;
    int failures_before = sb.failures_acted;
    hold_results = 1'b1;
    hold_rewrites = 1'b1;
    rewrite_passes = 0;
    watch_chk_stall = 1'b1;
    result_gap_percent = 50;
    for (int index = 0; index < count; index++) begin
      fail_plan[next_seq] = 32'b1;
      seqs.push_back(write(zone_base + index, 0, 8));
    end
    wait_answered();
    `WAIT_FOR(taken_commands >= commands_before + count, 4000, "every first command to reach the formatter")
    hold_results = 1'b0;
    `WAIT_FOR(sb.failures_acted >= failures_before + count, 4000, "every first result to return")
    without = -1;
    foreach (seqs[index]) begin
      if (desc_of(seqs[index]).waits_without_entry) without = seqs[index];
    end
    if (without < 0) fail("rewrite table", $sformatf("%0d failures outstanding and none went without an entry", count));
  endtask

  task automatic test_prt_full();
    int without;
    int probe;
    int previous;

    // one failure more than the table holds, ahead of any rewrite pass
    expect_status(packet(0, SET_TRACK, 16), CFG_DONE);
    fill_rewrite_table(40, PRT_ENTRIES + 1, without);
    wait_cycles(SEEN_AFTER_CYCLES + 6);
    previous = accepted_count;
    for (int zone = 120; zone < 124; zone++) void'(write(zone, 0, 8));
    wait_cycles(400);
    if (accepted_count != previous) fail("host_desc_ready hold", "descriptors accepted while a slot without an entry waits");
    hold_rewrites = 1'b0;
    if (without >= 0) wait_retired(without);
    wait_answered();
    wait_settled(10000);
    watch_chk_stall = 1'b0;

    // the slot without an entry is in flight when the formatter resets
    fill_rewrite_table(160, PRT_ENTRIES + 1, without);
    wait_cycles(SEEN_AFTER_CYCLES + 6);
    probe = write(130, 0, 8);
    if (without >= 0) begin
      `WAIT_FOR(attempts[without] >= 2, 4000, "the rewrite of the slot without an entry")
    end
    wait_cycles(SEEN_AFTER_CYCLES + 6);
    #(0.3 * fmt_period_ns);
    reset_fmt(8 * fmt_period_ns);
    wait_cycles(400);
    if (answered(probe)) fail("host_desc_ready hold", "host stream reopened before the slot without an entry passed");
    hold_rewrites = 1'b0;
    if (without >= 0) wait_retired(without);
    expect_status(probe, ADMITTED);
    wait_settled(10000);
    watch_chk_stall = 1'b0;
    result_gap_percent = 0;

    pair_without_entry();
  endtask

  // TWO SLOTS OF ONE NO-ENTRY WORD
  // Writes are admitted with every result held until slots 420 and 421, neighbours in one 32-slot word of
  // the no-entry vector, both belong to writes of the case. Their first commands fail while the table is
  // full, so both wait without an entry at once. A probe write is presented once the hold is due, and the
  // first slot is released ahead of the second. The probe must wait until the second is released too.
  task automatic pair_without_entry();
    int previous = taken_commands;
    int without_before = sb.failures_without_entry;
    int base[int];
    int probe;

    // the table filled by first commands, whose results are held with every other one
    hold_results = 1'b1;
    for (int zone = 40; zone < 40 + PRT_ENTRIES; zone++) begin
      fail_plan[next_seq] = 32'b1;
      void'(write(zone, sb.write_pointer[zone], 8));
    end
    wait_answered();
    `WAIT_FOR(taken_commands >= previous + PRT_ENTRIES, 2000, "the commands that fill the rewrite table")

    // single-sector writes to 100 zones, a write to each in turn, until both slots are held
    pair_slots = '{420, 421};
    for (int zone = 128; zone < 228; zone++) base[zone] = sb.write_pointer[zone];
    for (int round = 0; round < (SLOTS - PRT_ENTRIES) / 100 && !(slot_held(420) && slot_held(421)); round++) begin
      for (int zone = 128; zone < 228; zone++) void'(write(zone, base[zone] + round, 1));
      wait_answered();
    end
    `WAIT_FOR(taken_commands >= previous + sb.live_slots(), 4000, "every held slot to be issued")
    if (pair_pages[0] < 0 || pair_pages[1] < 0) fail("directed case", "slot 420 or 421 was not given to a single-sector write");

    // both fail without an entry, then the first is released
    hold_results = 1'b0;
    watch_chk_stall = 1'b1;
    `WAIT_FOR(pair_failed(0) && pair_failed(1), 6000, "both slots of the pair to fail")
    foreach (pair_pages[index]) begin
      if (!desc_of(pair_pages[index]).waits_without_entry) fail("directed case", $sformatf("%s got a rewrite entry", desc_of(pair_pages[index]).name()));
    end
    wait_cycles(SEEN_AFTER_CYCLES + 6);
    probe = write(124, sb.write_pointer[124], 8);
    wait_cycles(20);
    pair_release = 1'b1;
    wait_retired(pair_pages[0]);
    if (desc_of(pair_pages[1]).retired) fail("directed case", "the second slot of the pair was released with the first");
    wait_retired(pair_pages[1]);
    expect_status(probe, ADMITTED);
    if (sb.failures_without_entry != without_before + 2) begin
      fail("directed case", $sformatf("%0d failures without an entry, the case makes 2", sb.failures_without_entry - without_before));
    end
    $display("note: slots %0d and %0d waited without an entry at once, in zones %0d and %0d, after %0d and %0d failures",
             pair_slots[0], pair_slots[1], desc_of(pair_pages[0]).zone, desc_of(pair_pages[1]).zone,
             desc_of(pair_pages[0]).failures, desc_of(pair_pages[1]).failures);
    pair_slots = '{-1, -1};
    pair_pages = '{-1, -1};
    pair_release = 1'b0;
    wait_settled(10000);
    watch_chk_stall = 1'b0;
  endtask

  task automatic test_backpressure();
    desc_gap_percent = 30;
    resp_ready_percent = 70;
    cmd_ready_percent = 60;
    result_gap_percent = 30;
    latency_min = 1;
    latency_spread = 20;
    fail_percent = 5;
    mask_pass_percent = 5;
    random_zones = '{1, 2, 3, 4, 5, 6, 7, 8, 60, 61, 62, 63, 64, 65, 66, 67};
    generator = GEN_RANDOM;
    wait_cycles(3000);
    finish_random();

    // response backpressure with sustained admission
    desc_gap_percent = 0;
    resp_ready_percent = 100;
    cmd_ready_percent = 100;
    result_gap_percent = 0;
    latency_min = 4;
    latency_spread = 0;
    fail_percent = 0;
    mask_pass_percent = 0;
    resp_ready_forced = 1;
    stream_zone_base = 140;
    stream_zone_count = 32;
    stream_length = 8;
    generator = GEN_MANY_ZONES;
    wait_cycles(100);
    for (int low = 1; low <= 16; low++) begin
      int start;
      resp_ready_forced = 0;
      wait_cycles(low);
      resp_ready_forced = 1;
      wait_cycles(10);
      start = accepted_count;
      wait_cycles(40);
      if (accepted_count - start < 19) begin
        fail("admission after response stall", $sformatf("%0d descriptors in 40 cycles after host_resp_ready was low for %0d cycles",
                 accepted_count - start, low));
      end
    end
    generator = GEN_NONE;
    resp_ready_forced = -1;
    wait_settled(10000);
  endtask

  task automatic finish_random();
    generator = GEN_NONE;
    wait_answered();
    expect_status(packet(0, SET_CAPACITY, 65536), CFG_DONE);
    foreach (random_zones[index]) begin
      int zone = random_zones[index];
      for (int round = 0; round < 40 && sb.early[zone] != null; round++) begin
        int gap = sb.early[zone].offset - sb.write_pointer[zone];
        int seq = write(zone, sb.write_pointer[zone], (gap > 64) ? 64 : gap);
        `WAIT_FOR(answered(seq), 4000, "a write that closes an early gap")
        if (desc_of(seq).status != ADMITTED) wait_cycles(200);
      end
      if (sb.early[zone] != null) fail("directed case", $sformatf("early write of zone %0d could not be linked", zone));
    end
    wait_settled(30000);
  endtask

  task automatic test_random();
    desc_gap_percent = 20;
    resp_ready_percent = 80;
    cmd_ready_percent = 75;
    result_gap_percent = 20;
    latency_min = 1;
    latency_spread = 30;
    fail_percent = 6;
    mask_pass_percent = 5;
    random_zones = '{0, 3, 17, 40, 41, 77, 128, 129, 200, 201, 254, 255};
    expect_status(packet(0, SET_CAPACITY, 1024), CFG_DONE);
    expect_status(packet(0, SET_TRACK, 8), CFG_DONE);
    generator = GEN_RANDOM;
    wait_cycles(4000);
    finish_random();
  endtask

  // A core reset sets every pointer to 0, so a write queued across one must start at 0 to stay at the pointer.
  function automatic int fresh_offset(string kind, int zone);
    return (kind == "fmt") ? sb.write_pointer[zone] : 0;
  endfunction

  // A write without reset gives the times of its command and result. The reset start is then swept from
  // the acceptance of a fresh write to past its result, one core cycle apart around the two transfers.
  task automatic reset_sweep(string kind, int zone_base);
    int trigger;
    int zone = zone_base;
    real command_cycles;
    real result_cycles;
    int offsets[$];

    trigger = write(zone, sb.write_pointer[zone], 33);
    wait_retired(trigger);
    command_cycles = (first_command_ns[trigger] - desc_of(trigger).accepted_ns) / core_period_ns;
    result_cycles = (last_result_ns[trigger] - desc_of(trigger).accepted_ns) / core_period_ns;
    for (int offset = 0; offset < int'(command_cycles) - 5; offset += 3) offsets.push_back(offset);
    for (int offset = (int'(command_cycles) > 8) ? int'(command_cycles) - 5 : 0; offset <= int'(result_cycles) + 4; offset++) offsets.push_back(offset);
    $display("note: %s reset swept over %0d starts, command %0.1f and result %0.1f core cycles after acceptance",
             kind, offsets.size(), command_cycles, result_cycles);
    cmd_ready_percent = 60;

    foreach (offsets[step]) begin
      real start_ns;
      zone = zone_base + 1 + step * 6;
      fail_plan[next_seq + 1] = 32'b1;
      trigger = write(zone, fresh_offset(kind, zone), 33);
      void'(write(zone + 1, fresh_offset(kind, zone + 1), 64));
      void'(write(zone + 2, fresh_offset(kind, zone + 2), 8));
      `WAIT_FOR(desc_of(trigger) != null || lost_seq.exists(trigger), 3000, "the write that starts a reset step")
      start_ns = (desc_of(trigger) != null) ? desc_of(trigger).accepted_ns : $realtime;
      start_ns += (offsets[step] + 0.05 + 0.9 * host_rng.below(1000) / 1000.0) * core_period_ns;
      if (start_ns > $realtime) #(start_ns - $realtime);

      // writes queued as the reset falls are presented through it and in the first cycle after it
      if (kind != "fmt") rst_core_n = 1'b0;
      if (kind != "core") rst_fmt_n = 1'b0;
      for (int index = 3; index < 6; index++) void'(write(zone + index, fresh_offset(kind, zone + index), 16));
      case (kind)
        "core": #(8 * core_period_ns);
        "fmt": #(8 * fmt_period_ns);
        default: begin
          #(8 * core_period_ns);
          rst_core_n = 1'b1;
          #(8 * fmt_period_ns - 8 * core_period_ns);
        end
      endcase
      rst_core_n = 1'b1;
      rst_fmt_n = 1'b1;
      if (kind != "fmt") wait_core_ready();
      wait_settled(8000);
    end
    cmd_ready_percent = 100;
  endtask

  task automatic test_core_reset();
    int seqs[$];

    // core reset with commands at the formatter, their results held until new slots exist
    latency_min = 2;
    hold_results = 1'b1;
    for (int zone = 0; zone < 8; zone++) begin
      if (zone % 3 == 0) fail_plan[next_seq] = 32'b1;
      void'(write(zone, 0, 16));
      void'(write(zone, 16, 64));
      void'(write(zone, 80, 8));
    end
    wait_answered();
    `WAIT_FOR(taken_commands >= 12, 4000, "commands to reach the formatter")
    #(0.37 * core_period_ns);
    reset_core(8 * core_period_ns);
    wait_core_ready();
    for (int zone = 0; zone < 8; zone++) begin
      seqs.push_back(write(zone, 0, 8));
      seqs.push_back(write(zone, 8, 8));
    end
    foreach (seqs[index]) expect_status(seqs[index], ADMITTED);
    hold_results = 1'b0;
    wait_settled(10000);
    for (int round = 0; round < 40; round++) begin
      int zone = round % 8;
      void'(write(zone, sb.write_pointer[zone] + (round / 8) * 4, 4));
    end
    wait_settled(10000);

    // reset start swept over a write and its transfers
    reset_sweep("core", 16);
  endtask

  task automatic test_fmt_reset();
    int failed;
    int first;
    int last;
    int seqs[$];
    int commands_before;

    // over 32 slots outstanding on several zones, zone 3 at its limit
    hold_results = 1'b1;
    for (int index = 0; index < 40; index++) seqs.push_back(write(3, index * 8, 8));
    for (int zone = 0; zone < 6; zone++) begin
      if (zone != 3) for (int index = 0; index < 4; index++) void'(write(zone, index * 16, 16));
    end
    fail_plan[seqs[4]] = 32'b10;
    wait_answered();
    for (int previous = -1; previous != taken_commands; ) begin
      previous = taken_commands;
      wait_cycles(200);
    end
    $display("note: %0d commands outstanding at the formatter reset, zone 3 peaked at %0d", sb.at_formatter.size(), sb.peak_outstanding[3]);
    #(0.61 * fmt_period_ns);
    reset_fmt(8 * fmt_period_ns);
    hold_results = 1'b0;
    wait_settled(20000);

    // one zone alone at the formatter when it resets
    hold_results = 1'b1;
    first = sb.write_pointer[216];
    for (int index = 0; index < 3; index++) last = write(216, first + index * 8, 8);
    wait_issues(last, 1);
    wait_cycles(20);
    reset_fmt(8 * fmt_period_ns);
    hold_results = 1'b0;
    wait_settled(10000);

    // every zone with slots at the formatter, in the window or parked when the formatter resets
    hold_results = 1'b1;
    commands_before = taken_commands;
    for (int zone = 0; zone < ZONES; zone++) begin
      int pointer = sb.write_pointer[zone];
      if (zone % 11 == 5) fail_plan[next_seq] = 32'b10;
      void'(write(zone, pointer, 8));
      void'(write(zone, pointer + 8, 24));
    end
    `WAIT_FOR(taken_commands >= commands_before + 320, 6000, "320 commands to reach the formatter")
    cmd_ready_off = 1'b1;
    wait_answered();
    #(0.29 * fmt_period_ns);
    reset_fmt(8 * fmt_period_ns);
    cmd_ready_off = 1'b0;
    hold_results = 1'b0;
    wait_settled(20000);

    // a failed slot waits for its rewrite when the formatter resets
    fail_plan[next_seq] = 32'b1;
    failed = write(7, sb.write_pointer[7], 16);
    void'(write(7, sb.write_pointer[7] + 16, 16));
    void'(write(7, sb.write_pointer[7] + 32, 16));
    block_after_fail = 1'b1;
    wait_failures(failed, 1);
    reset_fmt(8 * fmt_period_ns);
    block_after_fail = 1'b0;
    cmd_ready_off = 1'b0;
    wait_settled(10000);
    if (desc_of(failed).live_issues != 2) fail("directed case", $sformatf("%s acted on %0d times, the case needs 2", desc_of(failed).name(), desc_of(failed).live_issues));

    // reset start swept over a write and its transfers
    latency_min = 1;
    reset_sweep("fmt", 16);
  endtask

  task automatic test_zones();
    int offsets[ZONES];
    int failed[$];
    int done_packets[$];
    int refused[$];

    // a full drain window, refilled from parked zones
    latency_min = 12;
    latency_spread = 8;
    foreach (offsets[zone]) offsets[zone] = 0;
    for (int round = 0; round < 4; round++) begin
      cmd_ready_off = 1'b1;
      for (int slot = 0; slot < 3; slot++) begin
        for (int index = 0; index < 64; index++) begin
          int zone = (round * 64 + 96 + index) % ZONES;
          if (slot == 0 && index % 9 == 4) fail_plan[next_seq] = 32'b1;
          void'(write(zone, offsets[zone], 8 + slot * 24));
          offsets[zone] += 8 + slot * 24;
        end
      end
      wait_answered();
      wait_cycles(60);
      cmd_ready_off = 1'b0;
      wait_settled(10000);
    end

    // every zone with two slots outstanding and some failures
    result_gap_percent = 20;
    for (int zone = 0; zone < ZONES; zone++) begin
      if (zone % 5 == 2) fail_plan[next_seq] = 32'b1;
      if (zone % 7 == 3) fail_plan[next_seq + 1] = 32'b1;
      void'(write(zone, offsets[zone], 16));
      void'(write(zone, offsets[zone] + 16, 40));
      offsets[zone] += 56;
    end
    wait_settled(20000);
    result_gap_percent = 0;

    // finish and reopen every zone
    wait_cycles(SEEN_AFTER_CYCLES + 6);
    for (int zone = 0; zone < ZONES; zone++) done_packets.push_back(packet(zone, ZONE_FINISH, 0));
    for (int zone = 0; zone < ZONES; zone += 17) refused.push_back(write(zone, offsets[zone], 1));
    for (int zone = 0; zone < ZONES; zone++) done_packets.push_back(packet(zone, ZONE_RESET, 0));
    foreach (done_packets[index]) expect_status(done_packets[index], CFG_DONE);
    foreach (refused[index]) expect_status(refused[index], REJ_STATE);
    foreach (offsets[zone]) offsets[zone] = 0;

    // failures far into their zones, so the guards carry the high offset bits
    expect_status(packet(0, SET_TRACK, 32), CFG_DONE);
    for (int count = 0; count < 120; count++) begin
      for (int zone = 240; zone < 248; zone++) begin
        if (count < 64 + 8 * (zone - 240)) begin
          void'(write(zone, offsets[zone], 64));
          offsets[zone] += 64;
        end
      end
    end
    wait_settled(20000);
    hold_rewrites = 1'b1;
    rewrite_passes = 0;
    for (int zone = 240; zone < 248; zone++) begin
      fail_plan[next_seq] = 32'b1;
      failed.push_back(write(zone, offsets[zone], 8));
      offsets[zone] += 8;
    end
    foreach (failed[index]) wait_failures(failed[index], 1);
    for (int zone = 240; zone < 248; zone++) begin
      expect_status(write(zone, offsets[zone], 1), REJ_HAZARD);
      expect_status(write(zone, offsets[zone] + 31, 1), REJ_HAZARD);
      expect_status(write(zone, offsets[zone] + 32, 8), EARLY);
    end
    hold_rewrites = 1'b0;
    foreach (failed[index]) wait_retired(failed[index]);
    wait_cycles(SEEN_AFTER_CYCLES + 6);
    for (int zone = 240; zone < 248; zone++) expect_status(write(zone, offsets[zone], 32), ADMITTED);
    latency_min = 4;
    latency_spread = 0;
    refill_alike();
    discard_held();
    fill_all_slots();
  endtask

  // DISCARDED RESULTS READ FROM THE TABLES
  // One zone of every group fails the first of three slots, low nibble 5 in even groups and 10 in odd
  // ones, and every group also has a zone of the other nibble with two slots. Results are let through
  // in steps: the 16 failures, then the other zones' results once every rewrite has been issued, then
  // the stale results. So each discard count is read from the zone table and not from a pending write,
  // and a discard write that reaches another zone of its low nibble meets results that must be acted
  // on. While the rewrites are outstanding each failed zone must still meet its rewrite entry, and new
  // writes must not be given a slot that is still held.
  task automatic discard_held();
    int failing[16];
    int firsts[16];
    int failed[16];
    int others[$];

    wait_settled(20000);
    result_budget = 0;
    for (int group = 0; group < 16; group++) begin
      failing[group] = group * 16 + ((group % 2 == 0) ? 5 : 10);
      firsts[group] = sb.write_pointer[failing[group]];
      fail_plan[next_seq] = 32'b1;
      failed[group] = write(failing[group], firsts[group], 8);
    end
    foreach (failed[group]) wait_issues(failed[group], 1);
    for (int group = 0; group < 16; group++) begin
      int zone = group * 16 + ((group % 2 == 0) ? 10 : 5);
      int offset = sb.write_pointer[zone];
      others.push_back(write(zone, offset, 8));
      others.push_back(write(zone, offset + 8, 8));
    end
    foreach (others[index]) wait_issues(others[index], 1);
    others.delete();
    for (int group = 0; group < 16; group++) begin
      others.push_back(write(failing[group], firsts[group] + 8, 8));
      others.push_back(write(failing[group], firsts[group] + 16, 8));
    end
    foreach (others[index]) wait_issues(others[index], 1);

    // failures, then the other zones once the rewrites are out
    result_budget = 16;
    foreach (failed[group]) wait_failures(failed[group], 1);
    foreach (failed[group]) `WAIT_FOR(rewrite_command_ns.exists(failed[group]), 4000, "the rewrite of a failed slot")
    wait_cycles(20);
    result_budget = 32;
    `WAIT_FOR(result_budget == 0 && !chk_valid_q, 4000, "the other zones' results")

    // stale results, then probes while the rewrites are held
    result_budget = 32;
    `WAIT_FOR(result_budget == 0 && !chk_valid_q, 4000, "the stale results")
    wait_cycles(SEEN_AFTER_CYCLES + 6);
    for (int group = 0; group < 16; group++) expect_status(write(failing[group], firsts[group] + 24, 1), REJ_HAZARD);
    for (int index = 0; index < 8; index++) void'(write(index * 16 + 1, sb.write_pointer[index * 16 + 1], 4));
    wait_answered();
    result_budget = -1;
    wait_settled(20000);
  endtask

  // REFILL OF ZONES IN ONE ROUND-ROBIN PLACE
  // The finder is idle with its round-robin pointer at group 3 when a zone of group 10 is rewound and a
  // new zone of group 0 or group 1 is admitted, some frames apart in either order. Round-robin puts both
  // new zones behind the rewound zone alike, so the order of the two commands must change at the same
  // frame for either group. The rewound zone changes every trial, so that its entry is always gone.
  task automatic refill_alike();
    int pointer_zone = 36;
    int groups[$];
    longint accepted[$];
    int latencies[$];
    longint results[$];
    bit new_first[$];
    int lowest = 1000;
    int crossing[2] = '{1000, 1000};
    int last_new[2] = '{-1000, -1000};
    int outcome[2][int];           // by frame: 1 new zone first, 0 rewrite first

    wait_settled(20000);
    for (int step = -9; step <= 7; step++) begin
      for (int trial = 0; trial < 4; trial++) begin
        int group = trial % 2;
        int failing_zone = 160 + groups.size() % 8;
        int new_zone = group * 16 + 4;
        int failed;
        int pointer;
        int admitted;
        longint accept_cycle;

        // the failing zone and then the pointer zone are refilled and issued, so the finder is idle
        hold_results = 1'b1;
        fail_plan[next_seq] = 32'b01;
        failed = write(failing_zone, sb.write_pointer[failing_zone], 8);
        wait_issues(failed, 1);
        pointer = write(pointer_zone, sb.write_pointer[pointer_zone], 8);
        wait_issues(pointer, 1);
        wait_cycles(20);

        // the new zone accepted on a chosen edge, the failing result released step cycles after it
        accept_cycle = core_cycle + 12;
        if (int'(accept_cycle % 2) != trial / 2) accept_cycle++;
        fork
          queue_write_at(accept_cycle, new_zone, sb.write_pointer[new_zone], 8, admitted);
          begin
            while (core_cycle < accept_cycle + step) begin
              @(posedge clk_core);
              #0.1;
            end
            result_budget = 1;
            hold_results = 1'b0;
          end
        join
        wait_answered();
        `WAIT_FOR(rewrite_command_ns.exists(failed) && first_command_ns.exists(admitted), 2000, "the rewrite and the new zone's command")
        result_budget = -1;
        wait_settled(4000);

        groups.push_back(group);
        accepted.push_back(desc_of(admitted).accepted_cycle);
        latencies.push_back(int'(desc_of(admitted).responded_cycle - desc_of(admitted).accepted_cycle - 1));
        results.push_back(first_result_core[failed] + 1);
        new_first.push_back(first_command_ns[admitted] < rewrite_command_ns[failed]);
        if (latencies[$] < lowest) lowest = latencies[$];
      end
    end

    // frame of the new zone's acceptance against the pop of the failing result
    foreach (groups[index]) begin
      int frame = frame_of(accepted[index], latencies[index], lowest, results[index]);
      if (new_first[index] && frame > last_new[groups[index]]) last_new[groups[index]] = frame;
      if (!new_first[index] && frame < crossing[groups[index]]) crossing[groups[index]] = frame;
      outcome[groups[index]][frame] = new_first[index];
    end
    for (int group = 0; group < 2; group++) begin
      if (last_new[group] >= crossing[group] || last_new[group] < -100 || crossing[group] > 100) begin
        fail("refill order", $sformatf("group %0d zone issued first up to frame %0d and after the rewrite from frame %0d",
             group, last_new[group], crossing[group]));
      end
    end
    foreach (outcome[0][frame]) begin
      if (outcome[1].exists(frame) && outcome[0][frame] != outcome[1][frame]) begin
        string early_group = outcome[0][frame] ? "0" : "1";
        fail("refill order", $sformatf("at frame %0d only the group %s zone is issued before the rewrite", frame, early_group));
      end
    end
    $display("note: refill of a new zone against a rewind over %0d trials, rewrite first from frame %0d for group 0 and from frame %0d for group 1",
             groups.size(), crossing[0], crossing[1]);
  endtask

  task automatic test_both_reset();
    latency_min = 1;
    reset_sweep("both", 16);
  endtask

  // Position p of the round takes the zone of rank (multiplier * p + start) mod count, and count - 1
  // positions follow the first. With a count of 31 every two positions meet as neighbours in key order
  // over the multipliers, in both orders. Position 0 is admitted first with more slots than the command
  // path holds while the formatter is stopped; it is left out of the check because it was issued while
  // the other zones were still being admitted.
  // With a count of 32 the window is full, and a parked zone admitted last becomes the candidate and
  // waits. Its zone then differs from that of every entry, which the order flops must not follow. The
  // parked zone enters at no known time, so it is left out of the expected order.
  task automatic scan_round(int count, int multiplier, int start, int spread, int parked = -1);
    int zones[32];
    int offsets[32];
    for (int position = 0; position < count; position++) begin
      zones[position] = ((multiplier * position + start) % count) * 8 + spread;
      offsets[position] = sb.write_pointer[zones[position]];
    end
    order_exempt.delete();
    order_outside.delete();
    order_exempt[zones[0]] = 1'b1;
    if (parked >= 0) order_outside[parked] = 1'b1;
    cmd_ready_off = 1'b1;

    // first zone fills the command path
    for (int index = 0; index < 16; index++) begin
      void'(write(zones[0], offsets[0], 4));
      offsets[0] += 4;
    end
    wait_answered();
    wait_cycles(20);

    // the other zones wait in the window, spaced so that they enter it in position order
    for (int position = 1; position < count; position++) begin
      void'(write(zones[position], offsets[position], 1 + position % 8));
      offsets[position] += 1 + position % 8;
      wait_cycles(4);
    end
    for (int position = 1; position < count; position++) begin
      if ((position + multiplier) % 2 == 1) void'(write(zones[position], offsets[position], 8));
    end
    wait_answered();
    wait_cycles(40);
    if (parked >= 0) begin
      void'(write(parked, sb.write_pointer[parked], 4));
      wait_answered();
      wait_cycles(40);
    end

    order_last_key = -1;
    order_check = 1'b1;
    cmd_ready_off = 1'b0;
    wait_settled(10000);
    order_check = 1'b0;
  endtask

  task automatic test_order();
    int zones[$];
    int limited = 0;

    // C-SCAN over a full window
    latency_min = 4;
    latency_spread = 0;
    for (int multiplier = 1; multiplier < 31; multiplier++) scan_round(31, multiplier, (multiplier * 11 + 7) % 31, multiplier % 8);

    // full window with a waiting candidate below or above every zone
    for (int round = 0; round < 32; round++) begin
      int multiplier = 2 * (round % 16) + 1;
      int spread = 1 + round % 6;
      scan_round(32, multiplier, (round * 13 + 3) % 32, spread, (round < 16) ? spread - 1 : 249 + spread);
    end
    order_outside.delete();
    $display("note: C-SCAN order checked on %0d commands", order_checked);

    // 32 zones of 32 slots each, every check result withheld
    hold_results = 1'b1;
    for (int index = 0; index < 32; index++) zones.push_back((index * 37 + 11) % ZONES);
    foreach (zones[index]) begin
      int offset = sb.write_pointer[zones[index]];
      for (int slot = 0; slot < 32; slot++) begin
        void'(write(zones[index], offset, 2));
        offset += 2;
      end
    end
    wait_answered();
    for (int previous = -1; previous != taken_commands; ) begin
      previous = taken_commands;
      wait_cycles(100);
    end
    foreach (zones[index]) if (sb.peak_outstanding[zones[index]] >= ZONE_ISSUE_LIMIT) limited++;
    $display("note: %0d commands held at the formatter, %0d of 32 zones at %0d outstanding", sb.at_formatter.size(), limited, ZONE_ISSUE_LIMIT);
    hold_results = 1'b0;
    wait_settled(20000);

    refill_round_robin();
  endtask

  // Parked zones come in pairs from neighbouring groups with the same member. Five groups hold two parked
  // zones, and the member pointers are set so that four of them offer their upper zone first. So in the
  // pairs 29 and 45, 79 and 95, 120 and 136, 150 and 166, and 221 and 237, the second is picked while the
  // first is the candidate and shares its low four bits. Group 12 holds twelve and its member pointer starts
  // at 9, so it is the last group left, wraps from zone 206 to 195, and each of its last nine zones is
  // picked while the zone before it, of the same group, is still the candidate.
  task automatic refill_round_robin();
    int parked[$] = '{3, 19, 29, 45, 49, 65, 79, 95, 98, 114, 120, 136, 150, 166, 172, 188,
                      195, 196, 197, 198, 199, 200, 201, 202, 203, 204, 205, 206, 211, 221, 237};
    int pointer_zones[$] = '{23, 72, 116, 200, 215};
    int fillers[$];
    int offsets[$];
    int plug = 250;
    int previous;

    // member pointers of the groups with more than one parked zone, but group 10, which its one filler sets
    refill_member = '{default: -1};
    refill_group = -1;
    foreach (pointer_zones[index]) void'(write(pointer_zones[index], sb.write_pointer[pointer_zones[index]], 1));
    wait_settled(4000);
    refill_loaded_unseen(pointer_zones);

    // 31 fillers of 32 slots, written a slot of each in turn
    for (int zone = 128; fillers.size() < 31; zone++) begin
      bit taken = zone == plug;
      foreach (parked[index]) if (parked[index] == zone) taken = 1'b1;
      if (!taken) fillers.push_back(zone);
    end
    foreach (fillers[index]) offsets.push_back(sb.write_pointer[fillers[index]]);
    hold_results = 1'b1;
    previous = taken_commands;
    for (int slot = 0; slot < ZONE_ISSUE_LIMIT + 1; slot++) begin
      foreach (fillers[index]) void'(write(fillers[index], offsets[index] + slot, 1));
    end

    // The formatter stops while every filler is still several commands short of its limit, so the fillers
    // fill the command path and each keeps slots to issue in its entry. A filler that reached its limit
    // before its last slot was admitted would leave the window and could not come back. A plug zone of one
    // slot then keeps the free entry while the parked zones are admitted. Plug and parked zones take the 32
    // slots that the fillers leave.
    `WAIT_FOR(taken_commands >= previous + 31 * 26, 6000, "806 filler commands")
    cmd_ready_off = 1'b1;
    wait_answered();
    wait_cycles(60);
    refill_loaded_unseen(fillers);
    void'(write(plug, sb.write_pointer[plug], 1));
    wait_answered();
    wait_cycles(20);
    refill_loaded(plug);
    void'(write(parked[0], sb.write_pointer[parked[0]], 1));
    wait_answered();
    wait_cycles(20);
    for (int index = 1; index < parked.size(); index++) void'(write(parked[index], sb.write_pointer[parked[index]], 1));
    wait_answered();
    wait_cycles(60);

    // fillers issue up to their limit while the parked zones pass one at a time
    refill_waiting.delete();
    foreach (parked[index]) refill_waiting[parked[index]] = 1'b1;
    refill_first = parked[0];
    refill_last = -1;
    refill_checked = 0;
    refill_check = 1'b1;
    cmd_ready_off = 1'b0;
    `WAIT_FOR(refill_waiting.size() == 0, 8000, "every parked zone to be issued")
    refill_check = 1'b0;
    $display("note: refill order checked on %0d parked zones", refill_checked);
    hold_results = 1'b0;
    wait_settled(20000);
  endtask

  // REFILL PAST A FAILING ZONE
  // One zone of every group fails at every check and comes back to the finder every 30 core cycles or so.
  // Zone 61 is above zone 48 of group 3 and must still get an entry, because the 17 busy zones fit in the
  // window.
  task automatic test_refill();
    int failing[$];
    int seqs[$];
    int waiting[3];
    int base = sb.write_pointer[61];
    int fewest = 1000;
    longint admitted;

    latency_min = 4;
    latency_spread = 0;
    for (int group = 0; group < 16; group++) begin
      int zone = group * 16 + group / 4;
      failing.push_back(zone);
      fail_always[next_seq] = 1'b1;
      seqs.push_back(write(zone, sb.write_pointer[zone], 8));
    end
    foreach (seqs[index]) expect_status(seqs[index], ADMITTED);
    wait_cycles(500);

    // three slots of zone 61 behind the failing zones
    foreach (seqs[index]) if (desc_of(seqs[index]).failures < fewest) fewest = desc_of(seqs[index]).failures;
    if (fewest < 5) fail("directed case", $sformatf("a failing slot failed only %0d times before zone 61 was admitted", fewest));
    foreach (waiting[index]) waiting[index] = write(61, base + 4 * index, 4);
    foreach (waiting[index]) expect_status(waiting[index], ADMITTED);
    admitted = desc_of(waiting[0]).accepted_cycle;
    while (!attempts.exists(waiting[0]) && core_cycle < admitted + 2000) @(posedge clk_core);
    if (attempts.exists(waiting[0])) begin
      $display("note: zone 61 issued %0d core cycles after its admission, its group's failing zone %0d failed %0d times",
               int'(core_cycle - admitted), failing[3], desc_of(seqs[3]).failures);
    end else begin
      fail("refill", $sformatf("zone 61 had no command in 2000 core cycles after its admission, while zone %0d failed %0d times",
           failing[3], desc_of(seqs[3]).failures));
    end

    // failures stopped, so that every slot drains
    fail_always.delete();
    foreach (waiting[index]) wait_retired(waiting[index]);
    wait_settled(10000);
  endtask

  // LATE PENDING-REWRITE INSERT
  // A trial fails X at 0 and S at 8 of one zone, so that the rewrite of X passes and removes its entry
  // on one formatter edge and S fails and inserts its own on the next. Probes follow the pass by 1 to 30
  // core cycles. The track sizes of a trial's kind make a probe meet both entries or neither, the
  // removed entry only, or the inserted entry only.
  localparam int PROBE_BOTH = 0;
  localparam int PROBE_NEITHER = 1;
  localparam int PROBE_REMOVED = 2;
  localparam int PROBE_INSERTED = 3;

  int probe_seqs[$];
  int probe_kinds[$];
  longint probe_references[$];   // first core edge after the passing result of the probe's trial

  // Frame of an acceptance against the pop of a check result, given the first core edge after the result.
  // A descriptor answered one cycle later than the shortest latency waited for phase 0, and the result is
  // popped at the end of the first phase 1 cycle after its pointer has crossed the two-flop synchronizer.
  function automatic int frame_of(longint accepted, int latency, int lowest, longint result_edge);
    longint start = accepted + latency - lowest;
    longint pop = result_edge + 1;
    pop += (pop % 2 == start % 2) ? 2 : 1;
    return int'((start - pop) >>> 1);
  endfunction

  task automatic queue_write_at(longint cycle, int zone, int offset, int length, output int seq);
    while (core_cycle < cycle - 2) begin
      @(posedge clk_core);
      #0.1;
    end
    seq = write(zone, offset, length);
  endtask

  task automatic queue_probe(longint reference, longint cycle, int zone, int kind);
    int offsets[4] = '{16, 32, 24, 16};
    int seq;
    queue_write_at(cycle, zone, offsets[kind], 4, seq);
    probe_seqs.push_back(seq);
    probe_kinds.push_back(kind);
    probe_references.push_back(reference);
  endtask

  // Kind PROBE_BOTH sends a train of probes, gap cycles apart, one of which meets neither entry.
  task automatic late_insert_trial(int zone, int kind, int offset, int gap, int count, int neither_at);
    int track_removed = (kind == PROBE_REMOVED) ? 32 : (kind == PROBE_INSERTED) ? 0 : 16;
    int track_inserted = (kind == PROBE_REMOVED) ? 8 : 16;
    int removed;
    int failed;
    int taken;
    real apart_ns;
    longint reference;

    // X fails once, S twice, and the first result of S is discarded by the rewind of X
    expect_status(packet(0, SET_TRACK, track_removed), CFG_DONE);
    hold_results = 1'b1;
    fail_plan[next_seq] = 32'b01;
    removed = write(zone, 0, 8);
    fail_plan[next_seq] = 32'b010;
    failed = write(zone, 8, 8);
    wait_issues(failed, 1);
    result_budget = 1;
    hold_results = 1'b0;
    wait_failures(removed, 1);
    expect_status(packet(0, SET_TRACK, track_inserted), CFG_DONE);
    wait_issues(failed, 2);
    result_budget = 1;
    `WAIT_FOR(fmt_words.size() == 2 && !chk_valid_q, 2000, "the discarded result of S")
    wait_cycles(10);

    // pass of X and failure of S on consecutive formatter edges
    taken = last_results_taken;
    result_budget = -1;
    wait (last_results_taken > taken);
    reference = last_result_core[removed] + 1;
    fork
      begin
        wait (last_results_taken > taken + 1);
        apart_ns = last_result_ns[failed] - last_result_ns[removed];
        hold_results = 1'b1;
      end
      begin
        if (kind == PROBE_BOTH) begin
          for (int index = 0; index < count; index++) begin
            queue_probe(reference, reference + offset + index * gap, zone, (index == neither_at) ? PROBE_NEITHER : PROBE_BOTH);
          end
        end else begin
          queue_probe(reference, reference + offset, zone, kind);
        end
      end
    join
    if (apart_ns > 1.5 * fmt_period_ns) begin
      fail("late insert", $sformatf("results of zone %0d %0.3f ns apart, not on consecutive formatter edges", zone, apart_ns));
    end

    // rewrite of S passes, then an early probe is linked
    wait_answered();
    hold_results = 1'b0;
    wait_retired(failed);
    if (sb.early[zone] != null) begin
      wait_cycles(SEEN_AFTER_CYCLES + 6);
      expect_status(write(zone, sb.write_pointer[zone], sb.early[zone].offset - sb.write_pointer[zone]), ADMITTED);
    end
    wait_settled(4000);
  endtask

  task automatic test_late_insert();
    int lowest = 1000;
    int frames[$];
    int removed_seen = -1000;
    int removed_missed = 1000;
    int inserted_seen = 1000;
    int late = 0;
    int trial = 0;
    int kinds[3] = '{PROBE_BOTH, PROBE_REMOVED, PROBE_INSERTED};

    latency_min = 2;
    for (int offset = 1; offset <= 12; offset++) begin
      foreach (kinds[index]) begin
        late_insert_trial(20 + trial, kinds[index], offset, 2 + offset % 4, 6, trial % 6);
        trial++;
      end
    end
    for (int offset = 1; offset <= 2; offset++) begin
      late_insert_trial(20 + trial, PROBE_BOTH, offset, 2, 8, 7);
      trial++;
    end

    // frames from the ports
    foreach (probe_seqs[index]) begin
      wsb_desc desc = desc_of(probe_seqs[index]);
      int latency = int'(desc.responded_cycle - desc.accepted_cycle - 1);
      if (latency < lowest) lowest = latency;
    end
    foreach (probe_seqs[index]) begin
      wsb_desc desc = desc_of(probe_seqs[index]);
      frames.push_back(frame_of(desc.accepted_cycle, int'(desc.responded_cycle - desc.accepted_cycle - 1), lowest, probe_references[index]));
    end

    // The first frame that misses the removed entry matched after the removal, one frame before the insert,
    // so its probes find the inserted entry only by the compare on the decision edge.
    foreach (probe_seqs[index]) begin
      wsb_desc desc = desc_of(probe_seqs[index]);
      bit refused = desc.status == REJ_HAZARD;
      if (probe_kinds[index] == PROBE_REMOVED && refused && frames[index] > removed_seen) removed_seen = frames[index];
      if (probe_kinds[index] == PROBE_REMOVED && !refused && frames[index] < removed_missed) removed_missed = frames[index];
      if (probe_kinds[index] == PROBE_INSERTED && refused && frames[index] < inserted_seen) inserted_seen = frames[index];
    end
    if (removed_missed != removed_seen + 1) begin
      fail("late insert", $sformatf("removed entry seen up to frame %0d and missed from frame %0d, the sweep must bracket one edge",
           removed_seen, removed_missed));
    end
    foreach (probe_seqs[index]) begin
      if ((probe_kinds[index] == PROBE_BOTH || probe_kinds[index] == PROBE_INSERTED) && frames[index] == removed_missed) late++;
    end
    $display("note: %0d trials, %0d probes, admit latency %0d or %0d, removed entry missed from frame %0d, inserted entry seen from frame %0d",
             trial, probe_seqs.size(), lowest, lowest + 1, removed_missed, inserted_seen);
    $display("note: late insert between match and decision hit %0d times", late);
    if (late == 0) fail("late insert", "no probe met an insert between its match and its decision");
  endtask

  function automatic real mean_interval_cycles(real first_ns, real last_ns, int count);
    if (count < 2) return 99.0;
    return (last_ns - first_ns) / core_period_ns / (count - 1);
  endfunction

  task automatic measure_phase(string phase, int warm_cycles, int window_cycles, inout real admit, inout real drain, inout real retire);
    real admit_now;
    real drain_now;
    real retire_now;
    wait_cycles(warm_cycles);
    admit_cycles.delete();
    drain_ns.delete();
    retire_ns.delete();
    measuring = 1'b1;
    wait_cycles(window_cycles);
    measuring = 1'b0;
    admit_now = (admit_cycles.size() < 2) ? 99.0 : real'(admit_cycles[$] - admit_cycles[0]) / (admit_cycles.size() - 1);
    drain_now = (drain_ns.size() < 2) ? 99.0 : mean_interval_cycles(drain_ns[0], drain_ns[$], drain_ns.size());
    retire_now = (retire_ns.size() < 2) ? 99.0 : mean_interval_cycles(retire_ns[0], retire_ns[$], retire_ns.size());
    $display("note: %s phase, %0d admitted, %0d drained, %0d retired: intervals %0.3f %0.3f %0.3f core cycles",
             phase, admit_cycles.size(), drain_ns.size(), retire_ns.size(), admit_now, drain_now, retire_now);
    if (admit_now > admit) admit = admit_now;
    if (drain_now > drain) drain = drain_now;
    if (retire_now > retire) retire = retire_now;
  endtask

  task automatic test_workload();
    real admit = 0.0;
    real drain = 0.0;
    real retire = 0.0;
    latency_min = 6;
    // +fmt_latency sets the formatter's latency in clk_fmt cycles, to find the longest
    // at which one zone alone keeps the rate
    if ($value$plusargs("fmt_latency=%d", latency_min)) begin
      $display("note: formatter latency %0d clk_fmt cycles", latency_min);
    end

    // many zones
    stream_zone_base = 0;
    stream_zone_count = ZONES;
    stream_length = 64;
    generator = GEN_MANY_ZONES;
    measure_phase("many-zone", 300, 2000, admit, drain, retire);
    generator = GEN_NONE;
    wait_settled(10000);

    // one zone streaming
    stream_zone_base = 200;
    generator = GEN_ONE_ZONE;
    measure_phase("single-zone", 300, 1400, admit, drain, retire);
    generator = GEN_NONE;
    wait_settled(10000);

    $display("FIGURE admit_interval %0.2f", admit);
    $display("FIGURE drain_interval %0.2f", drain);
    $display("FIGURE retire_interval %0.2f", retire);
    $display("FIGURE admit_latency %0d", sb.max_latency);
    if (admit >= 2.005 || drain >= 2.005 || retire >= 2.005) begin
      fail("sustained rate", $sformatf("intervals %0.3f %0.3f %0.3f core cycles, goal 2.0", admit, drain, retire));
    end
  endtask

  // MAIN SEQUENCE

  // A run may name several tests, separated by commas, which then follow each other.
  function automatic void split_tests(string names, ref string tests[$]);
    int start = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        tests.push_back(names.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  initial begin
    string tests[$];
    real core_reset_ns = 20 * 8.474;
    real fmt_reset_ns = 20 * 11.111;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
    end
    sb = new(core_period_ns, fmt_period_ns);
    host_rng = new(seed * 2 + 1);
    fmt_rng = new(seed * 2 + 2);
    $display("note: test %s, seed %0d, clk_core %0.3f ns, clk_fmt %0.3f ns from %0.3f ns", test_name, seed, core_period_ns, fmt_period_ns, fmt_phase_ns);

    // power-on reset, at the minimum length for the reset runs
    if (test_name.len() > 6 && test_name.substr(test_name.len() - 6, test_name.len() - 1) == "_reset") begin
      core_reset_ns = 8 * core_period_ns;
      fmt_reset_ns = 8 * fmt_period_ns;
    end
    fork
      begin
        #(core_reset_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(fmt_reset_ns);
        rst_fmt_n = 1'b1;
      end
    join
    wait_core_ready();

    split_tests(test_name, tests);
    foreach (tests[index]) case (tests[index])
      "workload": test_workload();
      "decisions": test_decisions();
      "hazard": test_hazard();
      "prt_full": test_prt_full();
      "backpressure": test_backpressure();
      "random": test_random();
      "core_reset": test_core_reset();
      "fmt_reset": test_fmt_reset();
      "both_reset": test_both_reset();
      "zones": test_zones();
      "order": test_order();
      "late_insert": test_late_insert();
      "refill": test_refill();
      default: fail("bench", $sformatf("unknown test %s", tests[index]));
    endcase

    wait_settled(20000);
    sb.final_check($realtime);
    finish_run();
  end

  initial begin
    real limit_us = 3000.0;
    if ($value$plusargs("watchdog_us=%f", limit_us)) begin
    end
    #(limit_us * 1000.0);
    fail("watchdog", $sformatf("test %s still running after %0.0f us", test_name, limit_us));
    finish_run();
  end

endmodule
