package wsb_ref_pkg;

  // SIZES AND CODES

  localparam int ZONES = 256;
  localparam int SLOTS = 1024;
  localparam int PRT_ENTRIES = 24;
  localparam int ZONE_ISSUE_LIMIT = 31;
  localparam int SEEN_AFTER_CYCLES = 24;
  localparam int MAX_ADMIT_LATENCY = 7;
  localparam int RECOVERY_CYCLES = 1500;   // well above the 300 cycles stated for recovery

  localparam int ADMITTED = 0;
  localparam int EARLY = 1;
  localparam int REJ_STATE = 2;
  localparam int REJ_POINTER = 3;
  localparam int REJ_BOUNDARY = 4;
  localparam int REJ_EARLY_BUSY = 5;
  localparam int REJ_HAZARD = 6;
  localparam int CFG_DONE = 8;
  localparam int CFG_BUSY = 9;
  localparam int INVALID = 15;

  localparam int SET_CAPACITY = 0;
  localparam int SET_TRACK = 1;
  localparam int ZONE_RESET = 2;
  localparam int ZONE_FINISH = 3;

  function automatic string status_name(int status);
    case (status)
      ADMITTED: return "ADMITTED";
      EARLY: return "EARLY";
      REJ_STATE: return "REJ_STATE";
      REJ_POINTER: return "REJ_POINTER";
      REJ_BOUNDARY: return "REJ_BOUNDARY";
      REJ_EARLY_BUSY: return "REJ_EARLY_BUSY";
      REJ_HAZARD: return "REJ_HAZARD";
      CFG_DONE: return "CFG_DONE";
      CFG_BUSY: return "CFG_BUSY";
      INVALID: return "INVALID";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  function automatic string status_set(bit [15:0] allowed);
    string text = "";
    for (int status = 0; status < 16; status++) begin
      if (allowed[status]) begin
        text = (text == "") ? status_name(status) : {text, " or ", status_name(status)};
      end
    end
    return text;
  endfunction

  function automatic logic [31:0] sector_bits(int count);
    if (count >= 32) return 32'hFFFF_FFFF;
    return (32'd1 << count) - 32'd1;
  endfunction

  // FIELD PACKING

  function automatic logic [63:0] pack_write(int zone, int offset, int length, int page, int tag);
    logic [63:0] word = '0;
    word[63:62] = 2'd0;
    word[61:54] = zone[7:0];
    word[53:38] = offset[15:0];
    word[37:32] = 6'(length - 1);
    word[31:12] = page[19:0];
    word[11:4] = tag[7:0];
    return word;
  endfunction

  function automatic logic [63:0] pack_config(int zone, int opcode, int value, int tag);
    logic [63:0] word = '0;
    word[63:62] = 2'd1;
    word[61:54] = zone[7:0];
    word[53:51] = opcode[2:0];
    word[50:34] = value[16:0];
    word[11:4] = tag[7:0];
    return word;
  endfunction

  // STIMULUS RANDOM NUMBERS

  // A private generator keeps the stimulus identical when a simulator reseeds $urandom.
  class wsb_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function int unsigned draw();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(draw() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function int sector_count();
      int pick = below(100);
      if (pick < 30) return 64;
      if (pick < 40) return 32;
      if (pick < 50) return 33;
      if (pick < 58) return 1;
      return 1 + below(64);
    endfunction
  endclass

  // TRANSACTIONS

  class wsb_desc;
    int seq;
    int epoch;
    logic [63:0] word;
    bit is_write;
    bit is_config;
    int zone;
    int offset;
    int length;
    int page;
    int tag;
    int opcode;
    int value;
    int capacity;
    real accepted_ns;
    longint accepted_cycle;
    bit [15:0] allowed;
    bit decided;
    int status;
    bit responded;
    longint responded_cycle;
    int slot;
    bit linked;
    bit held_early;
    bit retired;
    bit maybe_released;
    bit seen_issued;
    bit maybe_issued;
    int issues;
    int live_issues;
    int failures;
    bit waits_without_entry;
    real failed_ns;
    real released_ns;

    function new();
      seq = 0;
      epoch = 0;
      word = '0;
      is_write = 1'b0;
      is_config = 1'b0;
      zone = 0;
      offset = 0;
      length = 0;
      page = 0;
      tag = 0;
      opcode = 0;
      value = 0;
      capacity = 0;
      accepted_ns = 0.0;
      accepted_cycle = 0;
      allowed = '0;
      decided = 1'b0;
      status = -1;
      responded = 1'b0;
      responded_cycle = 0;
      slot = -1;
      linked = 1'b0;
      held_early = 1'b0;
      retired = 1'b0;
      maybe_released = 1'b0;
      seen_issued = 1'b0;
      maybe_issued = 1'b0;
      issues = 0;
      live_issues = 0;
      failures = 0;
      waits_without_entry = 1'b0;
      failed_ns = 0.0;
      released_ns = -1.0;
    endfunction

    function string name();
      if (is_write) begin
        return $sformatf("write tag %0d (zone %0d, offset %0d, %0d sectors, page %0d, slot %0d)",
                         tag, zone, offset, length, page, slot);
      end
      return $sformatf("packet tag %0d (type %0d, zone %0d, opcode %0d, value %0d)",
                       tag, word[63:62], zone, opcode, value);
    endfunction
  endclass

  class wsb_entry;
    wsb_desc owner;
    int zone;
    int start;
    int guard_min;
    int guard_max;
    bit certain;
    real inserted_ns;
    real removed_ns;

    function new(wsb_desc failed, int track, real now_ns);
      owner = failed;
      zone = failed.zone;
      start = failed.offset;
      guard_min = failed.offset + failed.length + track;
      guard_max = guard_min;
      certain = 1'b1;
      inserted_ns = now_ns;
      removed_ns = -1.0;
    endfunction

    function void widen(int track);
      int guard = owner.offset + owner.length + track;
      if (guard < guard_min) guard_min = guard;
      if (guard > guard_max) guard_max = guard;
    endfunction
  endclass

  class wsb_issue;
    wsb_desc desc;
    int epoch;
    bit live;
    int zone;
    int slot;
    int length;
    bit rewrite;
    bit half0_seen;
    logic [31:0] half0_mask;

    function new();
      desc = null;
      epoch = -1;
      live = 1'b0;
      zone = 0;
      slot = 0;
      length = 1;
      rewrite = 1'b0;
      half0_seen = 1'b0;
      half0_mask = '0;
    endfunction
  endclass

  class wsb_acted;
    wsb_desc desc;
    bit passed;
    real at_ns;

    function new(wsb_desc result_of, bit pass, real now_ns);
      desc = result_of;
      passed = pass;
      at_ns = now_ns;
    endfunction
  endclass

  // REFERENCE MODEL

  class wsb_ref;
    real core_period_ns;
    real fmt_period_ns;
    real seen_window_ns;
    real now_ns;
    int errors;
    int epoch;

    // configuration in force
    int capacity;
    int sectors_per_track;
    int track_before;
    real track_changed_ns;

    // zones
    int write_pointer[ZONES];
    bit zone_open[ZONES];
    wsb_desc early[ZONES];
    wsb_desc chain[ZONES][$];
    int next_issue[ZONES];
    bit rewinding[ZONES];
    int outstanding[ZONES];
    int peak_outstanding[ZONES];
    wsb_desc undecided[ZONES];
    real last_retire_ns[ZONES];

    // slots and the pending-rewrite table
    wsb_desc slot_owner[SLOTS];
    wsb_entry entries[$];
    int entries_held;
    wsb_desc without_entry[$];
    wsb_acted recent[$];

    // streams
    wsb_desc pending[$];
    wsb_desc late_pending[$];
    wsb_issue at_formatter[$];
    int old_at_formatter;
    real core_reset_ns;
    bit old_command_late;
    bit fmt_in_reset;
    real fmt_release_ns;
    wsb_desc by_page[int];
    wsb_desc by_seq[int];

    // statistics
    int linked_count;
    int retired_count;
    int status_count[16];
    int commands;
    int stale_commands;
    int rewrites;
    int discarded;
    int old_results;
    int failures_acted;
    int failures_without_entry;
    int lost_descriptors;
    int max_latency;
    int rolled_back;

    function new(real core_period, real fmt_period);
      core_period_ns = core_period;
      fmt_period_ns = fmt_period;
      seen_window_ns = SEEN_AFTER_CYCLES * core_period;
      now_ns = 0.0;
      errors = 0;
      epoch = 0;
      old_at_formatter = 0;
      core_reset_ns = -1.0e9;
      old_command_late = 1'b0;
      fmt_in_reset = 1'b0;
      fmt_release_ns = -1.0e9;
      linked_count = 0;
      retired_count = 0;
      foreach (status_count[status]) status_count[status] = 0;
      commands = 0;
      stale_commands = 0;
      rewrites = 0;
      discarded = 0;
      old_results = 0;
      failures_acted = 0;
      failures_without_entry = 0;
      lost_descriptors = 0;
      max_latency = 0;
      rolled_back = 0;
      foreach (peak_outstanding[zone]) peak_outstanding[zone] = 0;
      clear_core();
    endfunction

    function void error(string check, string detail);
      errors++;
      if (errors <= 40) begin
        $display("ERROR at %0.3f ns, %s: %s", now_ns, check, detail);
      end
    endfunction

    function void note(string text);
      $display("note at %0.3f ns: %s", now_ns, text);
    endfunction

    function void clear_core();
      capacity = 65536;
      sectors_per_track = 256;
      track_before = 256;
      track_changed_ns = -1.0e9;
      for (int zone = 0; zone < ZONES; zone++) begin
        write_pointer[zone] = 0;
        zone_open[zone] = 1'b1;
        early[zone] = null;
        chain[zone].delete();
        next_issue[zone] = 0;
        rewinding[zone] = 1'b0;
        outstanding[zone] = 0;
        undecided[zone] = null;
        last_retire_ns[zone] = -1.0e9;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_owner[slot] = null;
      end
      entries.delete();
      entries_held = 0;
      without_entry.delete();
      recent.delete();
      pending.delete();
      linked_count = 0;
      retired_count = 0;
    endfunction

    // DESCRIPTOR DECISION

    function int entry_presence(wsb_entry entry, real at_ns);
      if (entry.inserted_ns > at_ns) return 0;
      if (entry.removed_ns >= 0.0 && entry.removed_ns <= at_ns - seen_window_ns) return 0;
      if (entry.certain && entry.inserted_ns <= at_ns - seen_window_ns &&
          (entry.removed_ns < 0.0 || entry.removed_ns > at_ns)) return 2;
      return 1;
    endfunction

    // A removal followed by an insert on the next formatter edge: a descriptor accepted after the
    // removal's result and before the inserted entry's own removal that meets both entries cannot miss
    // both. The insert may be learnt only after the acceptance, so this is asked again at the response.
    function bit pair_hazard(wsb_desc desc);
      int finish = desc.offset + desc.length;
      foreach (entries[first]) begin
        wsb_entry removed = entries[first];
        if (removed.zone != desc.zone || removed.removed_ns < 0.0 || !removed.certain) continue;
        if (removed.removed_ns > desc.accepted_ns) continue;
        if (!(desc.offset < removed.guard_min && finish > removed.start)) continue;
        foreach (entries[second]) begin
          wsb_entry inserted = entries[second];
          if (inserted.zone != desc.zone || !inserted.certain) continue;
          if (inserted.removed_ns >= 0.0 && inserted.removed_ns <= desc.accepted_ns) continue;
          if (inserted.inserted_ns <= removed.removed_ns || inserted.inserted_ns > removed.removed_ns + 1.5 * fmt_period_ns) continue;
          if (desc.offset < inserted.guard_min && finish > inserted.start) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int write_status(wsb_desc desc, bit hazard);
      int finish = desc.offset + desc.length;
      int pointer = write_pointer[desc.zone];
      wsb_desc held = early[desc.zone];
      if (!zone_open[desc.zone]) return REJ_STATE;
      if (finish > desc.capacity) return REJ_BOUNDARY;
      if (desc.offset < pointer) return REJ_POINTER;
      if (desc.offset == pointer && held != null && finish > held.offset) return REJ_POINTER;
      if (hazard) return REJ_HAZARD;
      if (desc.offset > pointer && held != null) return REJ_EARLY_BUSY;
      if (desc.offset == pointer) return ADMITTED;
      return EARLY;
    endfunction

    function void decide(wsb_desc desc);
      int zone = desc.zone;
      desc.decided = 1'b1;
      if (desc.word[3:0] != 4'd0 || desc.word[63:62] >= 2'd2) begin
        desc.allowed = 16'(1) << INVALID;
        return;
      end
      if (desc.is_config) begin
        case (desc.opcode)
          SET_CAPACITY: begin
            desc.allowed = 16'(1) << ((desc.value == 0 || desc.value > 65536) ? INVALID : CFG_DONE);
          end
          SET_TRACK: begin
            desc.allowed = 16'(1) << ((desc.value > 1023) ? INVALID : CFG_DONE);
          end
          ZONE_RESET: begin
            bit all_maybe = early[zone] == null;
            foreach (chain[zone][index]) begin
              if (!chain[zone][index].maybe_released) all_maybe = 1'b0;
            end
            if (early[zone] != null || (chain[zone].size() > 0 && !all_maybe)) begin
              desc.allowed = 16'(1) << CFG_BUSY;
            end else if (chain[zone].size() > 0 || last_retire_ns[zone] > desc.accepted_ns - seen_window_ns) begin
              desc.allowed = (16'(1) << CFG_BUSY) | (16'(1) << CFG_DONE);
              desc.decided = 1'b0;
              undecided[zone] = desc;
            end else begin
              desc.allowed = 16'(1) << CFG_DONE;
            end
          end
          ZONE_FINISH: begin
            desc.allowed = 16'(1) << ((early[zone] != null) ? CFG_BUSY : CFG_DONE);
          end
          default: begin
            desc.allowed = 16'(1) << INVALID;
          end
        endcase
      end else begin
        bit sure = 1'b0;
        bit maybe = 1'b0;
        int finish = desc.offset + desc.length;
        int with_hazard;
        int without_hazard;
        foreach (entries[index]) begin
          wsb_entry entry = entries[index];
          int presence;
          if (entry.zone != zone) continue;
          presence = entry_presence(entry, desc.accepted_ns);
          if (presence == 0) continue;
          if (desc.offset < entry.guard_max && finish > entry.start) begin
            if (presence == 2 && desc.offset < entry.guard_min) sure = 1'b1;
            else maybe = 1'b1;
          end
        end
        if (!sure && maybe && pair_hazard(desc)) sure = 1'b1;
        with_hazard = write_status(desc, 1'b1);
        without_hazard = write_status(desc, 1'b0);
        if (sure) begin
          desc.allowed = 16'(1) << with_hazard;
        end else if (maybe && with_hazard != without_hazard) begin
          desc.allowed = (16'(1) << with_hazard) | (16'(1) << without_hazard);
          if (without_hazard == ADMITTED || without_hazard == EARLY) begin
            desc.decided = 1'b0;
            undecided[zone] = desc;
          end
        end else begin
          desc.allowed = 16'(1) << without_hazard;
        end
      end
      if (desc.decided) begin
        for (int status = 0; status < 16; status++) begin
          if (desc.allowed[status]) begin
            apply(desc, status);
            break;
          end
        end
      end
    endfunction

    function void apply(wsb_desc desc, int status);
      int zone = desc.zone;
      case (status)
        ADMITTED: begin
          link(desc);
        end
        EARLY: begin
          early[zone] = desc;
          desc.held_early = 1'b1;
        end
        CFG_DONE: begin
          case (desc.opcode)
            SET_CAPACITY: capacity = desc.value;
            SET_TRACK: change_track(desc.value);
            ZONE_RESET: begin
              while (chain[zone].size() > 0) begin
                if (chain[zone][0].maybe_released) finish_release(chain[zone][0]);
                else break;
              end
              write_pointer[zone] = 0;
              zone_open[zone] = 1'b1;
            end
            ZONE_FINISH: zone_open[zone] = 1'b0;
            default: ;
          endcase
        end
        default: ;
      endcase
    endfunction

    function void change_track(int track);
      track_before = sectors_per_track;
      sectors_per_track = track;
      track_changed_ns = now_ns;
      foreach (entries[index]) begin
        if (entries[index].removed_ns < 0.0 && entries[index].inserted_ns > now_ns - seen_window_ns) begin
          entries[index].widen(track);
        end
      end
    endfunction

    function void link(wsb_desc desc);
      int zone = desc.zone;
      join_chain(desc);
      write_pointer[zone] = desc.offset + desc.length;
      if (early[zone] != null && early[zone].offset == write_pointer[zone]) begin
        wsb_desc held = early[zone];
        early[zone] = null;
        held.held_early = 1'b0;
        join_chain(held);
        write_pointer[zone] = held.offset + held.length;
      end
    endfunction

    function void join_chain(wsb_desc desc);
      desc.linked = 1'b1;
      if (fmt_in_reset || now_ns < fmt_release_ns + 16 * core_period_ns) begin
        desc.maybe_issued = 1'b1;
      end
      chain[desc.zone].push_back(desc);
      linked_count++;
    endfunction

    function void resolve(wsb_desc desc, int status);
      desc.allowed = 16'(1) << status;
      desc.decided = 1'b1;
      if (undecided[desc.zone] == desc) undecided[desc.zone] = null;
      apply(desc, status);
    endfunction

    function bit zone_blocked(int zone);
      return undecided[zone] != null;
    endfunction

    // SLOTS

    function void bind_slot(wsb_desc desc, int slot, string how);
      wsb_desc owner;
      if (desc.slot >= 0) begin
        if (desc.slot != slot) begin
          error("slot number", $sformatf("%s carries slot %0d in the %s, slot %0d before", desc.name(), slot, how, desc.slot));
        end
        return;
      end
      owner = slot_owner[slot];
      if (owner != null && owner.maybe_released) begin
        finish_release(owner);
      end
      if (owner != null && !owner.retired) begin
        error("slot free at decision", $sformatf("slot %0d given to %s while it still holds %s", slot, desc.name(), owner.name()));
      end
      slot_owner[slot] = desc;
      desc.slot = slot;
    endfunction

    // HOST STREAM

    function wsb_desc accept(int seq, logic [63:0] word, real at_ns, longint cycle);
      wsb_desc desc = new();
      now_ns = at_ns;
      desc.seq = seq;
      desc.epoch = epoch;
      desc.word = word;
      desc.is_write = word[63:62] == 2'd0;
      desc.is_config = word[63:62] == 2'd1;
      desc.zone = int'(word[61:54]);
      desc.offset = int'(word[53:38]);
      desc.length = int'(word[37:32]) + 1;
      desc.page = int'(word[31:12]);
      desc.tag = int'(word[11:4]);
      desc.opcode = int'(word[53:51]);
      desc.value = int'(word[50:34]);
      desc.capacity = capacity;
      desc.accepted_ns = at_ns;
      desc.accepted_cycle = cycle;
      by_seq[seq] = desc;
      if (desc.is_write) by_page[desc.page] = desc;
      foreach (without_entry[index]) begin
        if (at_ns >= without_entry[index].failed_ns + seen_window_ns) begin
          error("host_desc_ready hold", $sformatf("%s accepted while %s, which failed without a rewrite entry at %0.3f ns, is not released",
                desc.name(), without_entry[index].name(), without_entry[index].failed_ns));
          break;
        end
      end
      decide(desc);
      pending.push_back(desc);
      return desc;
    endfunction

    function void lose(int seq);
      lost_descriptors++;
    endfunction

    function void response(logic [31:0] word, real at_ns, longint cycle, longint ready_low_cycle);
      wsb_desc desc;
      int tag = int'(word[31:24]);
      int status = int'(word[23:20]);
      int slot = int'(word[19:10]);
      int latency;
      now_ns = at_ns;
      if (pending.size() == 0) begin
        error("response", $sformatf("response tag %0d %s with no descriptor waiting for one", tag, status_name(status)));
        return;
      end
      desc = pending.pop_front();
      if (tag != desc.tag) begin
        error("response order", $sformatf("response carries tag %0d, the oldest waiting descriptor is %s", tag, desc.name()));
      end
      if (!desc.decided && desc.is_write && pair_hazard(desc)) begin
        desc.allowed = 16'(1) << write_status(desc, 1'b1);
      end
      if (word[9:0] != 10'd0) begin
        error("response reserved bits", $sformatf("%s: reserved bits 0x%0h", desc.name(), word[9:0]));
      end
      if (!desc.allowed[status]) begin
        error("response status", $sformatf("%s answered %s, expected %s", desc.name(), status_name(status), status_set(desc.allowed)));
        if (!desc.decided) begin
          for (int choice = 0; choice < 16; choice++) begin
            if (desc.allowed[choice]) begin
              resolve(desc, choice);
              break;
            end
          end
        end
      end else if (!desc.decided) begin
        resolve(desc, status);
      end
      desc.status = status;
      desc.responded = 1'b1;
      desc.responded_cycle = cycle;
      status_count[status]++;
      if (status == ADMITTED || status == EARLY) begin
        if (desc.allowed[status]) bind_slot(desc, slot, "response");
      end else if (slot != 0) begin
        error("response slot", $sformatf("%s answered %s with slot %0d, expected 0", desc.name(), status_name(status), slot));
      end
      latency = int'(cycle - desc.accepted_cycle - 1);
      if (ready_low_cycle < desc.accepted_cycle - 8) begin
        if (latency > max_latency) max_latency = latency;
        if (latency > MAX_ADMIT_LATENCY) begin
          error("admit latency", $sformatf("%s: response valid %0d core cycles after acceptance, limit %0d",
                desc.name(), latency, MAX_ADMIT_LATENCY));
        end
      end
    endfunction

    function void response_during_reset(logic [31:0] word, real at_ns);
      now_ns = at_ns;
      if (late_pending.size() > 0 && late_pending[0].tag == int'(word[31:24])) begin
        void'(late_pending.pop_front());
      end else begin
        error("response during core reset", $sformatf("response tag %0d matches no descriptor accepted before the reset", word[31:24]));
      end
    endfunction

    // FORMATTER STREAMS

    function wsb_issue command(logic [63:0] word, real at_ns, real presented_ns);
      wsb_issue issue = new();
      wsb_desc desc;
      wsb_desc expected;
      int zone = int'(word[63:56]);
      int page = int'(word[33:14]);
      int slot = int'(word[13:4]);
      bit rewrite = word[3];
      now_ns = at_ns;
      commands++;
      issue.zone = zone;
      issue.slot = slot;
      issue.length = int'(word[39:34]) + 1;
      issue.rewrite = rewrite;
      if (!by_page.exists(page)) begin
        error("command", $sformatf("command zone %0d offset %0d slot %0d carries page %0d, which no write descriptor carried",
              zone, word[55:40], slot, page));
        at_formatter.push_back(issue);
        return issue;
      end
      desc = by_page[page];
      issue.desc = desc;
      if (desc.epoch != epoch) begin
        issue.epoch = desc.epoch;
        old_command(desc, at_ns, presented_ns);
        old_at_formatter++;
        at_formatter.push_back(issue);
        return issue;
      end
      issue.epoch = epoch;
      if (old_at_formatter > 0) begin
        error("command after core reset", $sformatf("command for %s sent while %0d commands from before the core reset have no last result",
              desc.name(), old_at_formatter));
      end
      zone = desc.zone;
      if (undecided[zone] == desc && desc.allowed[ADMITTED]) begin
        resolve(desc, ADMITTED);
      end
      while (chain[zone].size() > 0 && chain[zone][0].maybe_released && chain[zone][0] != desc) begin
        finish_release(chain[zone][0]);
      end
      if (chain[zone].size() > 0 && chain[zone][0] == desc && desc.maybe_released) begin
        desc.maybe_released = 1'b0;
        rolled_back++;
      end
      issue.live = 1'b1;
      if (rewinding[zone]) begin
        if (chain[zone].size() > 0 && chain[zone][0] == desc) begin
          rewinding[zone] = 1'b0;
          next_issue[zone] = 0;
        end else begin
          issue.live = 1'b0;
        end
      end
      expected = (next_issue[zone] < chain[zone].size()) ? chain[zone][next_issue[zone]] : null;
      if (expected != desc) begin
        int found = -1;
        foreach (chain[zone][index]) begin
          if (chain[zone][index] == desc) found = index;
        end
        if (expected == null) begin
          error("chain order", $sformatf("command for %s, but zone %0d has nothing left to issue%s", desc.name(), zone,
                desc.retired ? " (that slot was retired)" : ""));
        end else begin
          error("chain order", $sformatf("zone %0d: command for %s, expected %s", zone, desc.name(), expected.name()));
        end
        if (found < 0) begin
          issue.live = 1'b0;
          issue.desc = null;
          at_formatter.push_back(issue);
          return issue;
        end
        next_issue[zone] = found;
      end
      if (word[63:56] != 8'(desc.zone) || word[55:40] != 16'(desc.offset) || int'(word[39:34]) != desc.length - 1) begin
        error("command fields", $sformatf("command zone %0d offset %0d len_m1 %0d for %s", word[63:56], word[55:40], word[39:34], desc.name()));
      end
      if (word[2:0] != 3'd0) begin
        error("command reserved bits", $sformatf("command for %s has reserved bits %0d", desc.name(), word[2:0]));
      end
      bind_slot(desc, slot, "command");
      if (desc.seen_issued && !rewrite) begin
        error("rewrite flag", $sformatf("command for %s issued before has rewrite 0", desc.name()));
      end else if (!desc.seen_issued && !desc.maybe_issued && rewrite) begin
        error("rewrite flag", $sformatf("first command for %s has rewrite 1", desc.name()));
      end
      if (rewrite) rewrites++;
      desc.seen_issued = 1'b1;
      desc.issues++;
      next_issue[zone]++;
      if (issue.live) begin
        desc.live_issues++;
        outstanding[zone]++;
        if (outstanding[zone] > peak_outstanding[zone]) peak_outstanding[zone] = outstanding[zone];
        if (outstanding[zone] > ZONE_ISSUE_LIMIT) begin
          error("zone issue limit", $sformatf("zone %0d has %0d commands acted on and without last result, limit %0d",
                zone, outstanding[zone], ZONE_ISSUE_LIMIT));
        end
      end else begin
        stale_commands++;
      end
      at_formatter.push_back(issue);
      return issue;
    endfunction

    function void old_command(wsb_desc desc, real at_ns, real presented_ns);
      real limit = core_reset_ns + 4 * core_period_ns + 4 * fmt_period_ns;
      if (at_ns <= limit) return;
      if (!old_command_late && presented_ns <= limit) begin
        old_command_late = 1'b1;
        return;
      end
      error("command after core reset", $sformatf("command for %s from before the core reset at %0.3f ns was still sent",
            desc.name(), core_reset_ns));
    endfunction

    function void result(logic [47:0] word, real at_ns);
      wsb_issue issue;
      wsb_desc desc;
      wsb_acted acted;
      int slot = int'(word[47:38]);
      bit last = word[37];
      bit all_pass = word[36];
      logic [31:0] mask = word[34:3];
      bit pass;
      now_ns = at_ns;
      if (at_formatter.size() == 0) begin
        error("check result", $sformatf("result for slot %0d with no command at the formatter", slot));
        return;
      end
      issue = at_formatter[0];
      if (slot != issue.slot || word[2] != issue.rewrite) begin
        error("check result", $sformatf("result slot %0d rewrite %0d for a command to slot %0d rewrite %0d", slot, word[2], issue.slot, issue.rewrite));
      end
      if (!last) begin
        issue.half0_seen = 1'b1;
        issue.half0_mask = mask;
        return;
      end
      void'(at_formatter.pop_front());
      if (issue.epoch != epoch) begin
        old_at_formatter--;
        old_results++;
        return;
      end
      if (!issue.live || issue.desc == null) begin
        discarded++;
        return;
      end
      desc = issue.desc;
      outstanding[desc.zone]--;
      if (all_pass) begin
        pass = 1'b1;
      end else if (desc.length <= 32) begin
        pass = (mask & sector_bits(desc.length)) == sector_bits(desc.length);
      end else begin
        pass = issue.half0_seen && issue.half0_mask == 32'hFFFF_FFFF &&
               (mask & sector_bits(desc.length - 32)) == sector_bits(desc.length - 32);
      end
      if (chain[desc.zone].size() == 0 || chain[desc.zone][0] != desc) begin
        error("bench model", $sformatf("acted result for %s, which is not the oldest slot of its zone", desc.name()));
        return;
      end
      acted = new(desc, pass, at_ns);
      recent.push_back(acted);
      while (recent.size() > 0 && recent[0].at_ns < at_ns - 2 * seen_window_ns) void'(recent.pop_front());
      if (pass) begin
        release_slot(desc);
      end else begin
        fail_slot(desc);
      end
    endfunction

    function void release_slot(wsb_desc desc);
      int zone = desc.zone;
      void'(chain[zone].pop_front());
      if (next_issue[zone] > 0) next_issue[zone]--;
      desc.retired = 1'b1;
      desc.released_ns = now_ns;
      retired_count++;
      last_retire_ns[zone] = now_ns;
      foreach (entries[index]) begin
        if (entries[index].owner == desc && entries[index].removed_ns < 0.0) begin
          entries[index].removed_ns = now_ns;
          entries_held--;
        end
      end
      foreach (without_entry[index]) begin
        if (without_entry[index] == desc) begin
          without_entry.delete(index);
          break;
        end
      end
      desc.waits_without_entry = 1'b0;
      while (entries.size() > 0 && entries[0].removed_ns >= 0.0 && entries[0].removed_ns < now_ns - 2 * seen_window_ns) begin
        void'(entries.pop_front());
      end
    endfunction

    function void fail_slot(wsb_desc desc);
      int zone = desc.zone;
      bit has_entry = 1'b0;
      failures_acted++;
      desc.failures++;
      foreach (at_formatter[index]) begin
        if (at_formatter[index].epoch == epoch && at_formatter[index].live && at_formatter[index].desc != null &&
            at_formatter[index].desc.zone == zone) begin
          at_formatter[index].live = 1'b0;
        end
      end
      outstanding[zone] = 0;
      rewinding[zone] = 1'b1;
      foreach (entries[index]) begin
        if (entries[index].owner == desc && entries[index].removed_ns < 0.0) has_entry = 1'b1;
      end
      if (has_entry) return;
      if (desc.waits_without_entry) begin
        // A second failure with room in the table may or may not insert, so such an entry is uncertain.
        // The host hold lasts until the release either way.
        if (entries_held < PRT_ENTRIES) begin
          wsb_entry entry = new(desc, sectors_per_track, now_ns);
          entry.certain = 1'b0;
          entries.push_back(entry);
          entries_held++;
        end
        return;
      end
      if (entries_held < PRT_ENTRIES) begin
        wsb_entry entry = new(desc, sectors_per_track, now_ns);
        if (track_changed_ns > now_ns - 8 * core_period_ns) entry.widen(track_before);
        entries.push_back(entry);
        entries_held++;
      end else begin
        desc.waits_without_entry = 1'b1;
        desc.failed_ns = now_ns;
        without_entry.push_back(desc);
        failures_without_entry++;
      end
    endfunction

    function void finish_release(wsb_desc desc);
      int zone = desc.zone;
      while (chain[zone].size() > 0) begin
        wsb_desc head = chain[zone][0];
        if (!head.maybe_released) begin
          error("bench model", $sformatf("%s released out of order after a formatter reset", desc.name()));
          return;
        end
        head.maybe_released = 1'b0;
        release_slot(head);
        if (head == desc) return;
      end
    endfunction

    // RESETS

    function void core_reset_seen(real fall_ns, real at_ns);
      now_ns = at_ns;
      core_reset_ns = fall_ns;
      old_command_late = 1'b0;
      late_pending = pending;
      foreach (at_formatter[index]) begin
        if (at_formatter[index].epoch == epoch) old_at_formatter++;
      end
      epoch++;
      clear_core();
    endfunction

    function void core_reset_acted();
      late_pending.delete();
    endfunction

    function void fmt_reset_begin(real at_ns);
      now_ns = at_ns;
      fmt_in_reset = 1'b1;
      // Results accepted in the last window may still sit in the crossing and be dropped with the
      // commands, so a pass among them is undone until the block shows whether it acted on it.
      for (int index = recent.size() - 1; index >= 0; index--) begin
        wsb_acted acted = recent[index];
        wsb_desc desc = acted.desc;
        if (acted.at_ns <= at_ns - seen_window_ns || desc.epoch != epoch) continue;
        if (acted.passed) begin
          // A later result that the block surely acted on means every earlier one was acted on too.
          if (slot_owner[desc.slot] != desc) break;
          if (desc.retired) begin
            desc.retired = 1'b0;
            desc.maybe_released = 1'b1;
            chain[desc.zone].push_front(desc);
            retired_count--;
            foreach (entries[position]) begin
              if (entries[position].owner == desc && entries[position].removed_ns == acted.at_ns) begin
                entries[position].removed_ns = -1.0;
                entries[position].certain = 1'b0;
                entries_held++;
              end
            end
          end
        end else begin
          foreach (entries[position]) begin
            if (entries[position].owner == desc) entries[position].certain = 1'b0;
          end
          foreach (without_entry[position]) begin
            if (without_entry[position] == desc) begin
              without_entry.delete(position);
              break;
            end
          end
        end
      end
      recent.delete();
      at_formatter.delete();
      old_at_formatter = 0;
      for (int zone = 0; zone < ZONES; zone++) begin
        next_issue[zone] = 0;
        rewinding[zone] = 1'b0;
        outstanding[zone] = 0;
        foreach (chain[zone][index]) begin
          if (!chain[zone][index].seen_issued) chain[zone][index].maybe_issued = 1'b1;
        end
      end
    endfunction

    function void fmt_reset_end(real at_ns);
      now_ns = at_ns;
      fmt_in_reset = 1'b0;
      fmt_release_ns = at_ns;
    endfunction

    // END OF TRAFFIC

    // A pass that was undone by a formatter reset and never reissued was acted on by the block.
    function void settle_undone(real at_ns);
      if (fmt_in_reset || at_ns < fmt_release_ns + RECOVERY_CYCLES * core_period_ns) return;
      for (int zone = 0; zone < ZONES; zone++) begin
        while (chain[zone].size() > 0 && chain[zone][0].maybe_released) begin
          if (chain[zone].size() > 1 && chain[zone][1].seen_issued && !chain[zone][1].maybe_released) break;
          finish_release(chain[zone][0]);
        end
      end
    endfunction

    function bit settled(real at_ns);
      now_ns = at_ns;
      settle_undone(at_ns);
      return pending.size() == 0 && at_formatter.size() == 0 && linked_count == retired_count;
    endfunction

    function int live_slots();
      int count = linked_count - retired_count;
      for (int zone = 0; zone < ZONES; zone++) begin
        if (early[zone] != null) count++;
      end
      return count;
    endfunction

    function void final_check(real at_ns);
      now_ns = at_ns;
      settle_undone(at_ns + RECOVERY_CYCLES * core_period_ns);
      if (pending.size() > 0) begin
        error("lost response", $sformatf("%0d descriptors never answered, first %s", pending.size(), pending[0].name()));
      end
      for (int zone = 0; zone < ZONES; zone++) begin
        if (chain[zone].size() > 0) begin
          error("retirement", $sformatf("zone %0d: %0d slots never retired, oldest %s (issued %0d times)", zone,
                chain[zone].size(), chain[zone][0].name(), chain[zone][0].issues));
        end
        if (early[zone] != null) begin
          error("retirement", $sformatf("zone %0d: early write %s was never linked", zone, early[zone].name()));
        end
      end
      if (at_formatter.size() > 0) begin
        error("lost result", $sformatf("%0d commands at the formatter without a last result", at_formatter.size()));
      end
      if (without_entry.size() > 0) begin
        error("retirement", $sformatf("%s failed without an entry and was never released", without_entry[0].name()));
      end
    endfunction

    function void report();
      string text = "";
      for (int status = 0; status < 16; status++) begin
        if (status_count[status] > 0) text = {text, $sformatf(" %s %0d", status_name(status), status_count[status])};
      end
      $display("responses:%s", text);
      $display("commands %0d (rewrite %0d, discarded %0d), failures acted on %0d (%0d without entry), results from before a core reset %0d",
               commands, rewrites, discarded, failures_acted, failures_without_entry, old_results);
      $display("descriptors lost in a core reset %0d, results undone by a formatter reset %0d, largest uncontended admit latency %0d",
               lost_descriptors, rolled_back, max_latency);
    endfunction
  endclass

endpackage
