package cse_ref_model_pkg;
  import cse_tb_pkg::*;

  // number of model copies still consistent with the pins
  int model_worlds = 1;

  typedef struct {
    int queue;
    int wave;
    int op;
    int unit;
    int lines;
    int priority_level;
    int handle_low;
  } expected_command_t;

  typedef struct {
    int queue;
    int wave;
    int lines;
    bit [41:0] line_base;
    int gang;
    int received;
  } save_flight_t;

  typedef struct {
    int queue;
    int wave;
    int lines;
    bit [41:0] line_base;
    int gang;
    int next_index;
    longint command_cycle;
    int order;
  } restore_flight_t;

  typedef struct {
    line_t data;
    longint input_cycle;
    int gang;
  } expected_write_t;

  // one gang save carried out by the save context
  class save_job;
    int gang;
    int group;
    bit queue_in[QUEUES];
    bit todo[QUEUES][WAVES];
    int last_wave[QUEUES];
    int offset[QUEUES];
    int context_bit;
    bit started;
    longint created;
    int order;
    int group_size = 1;

    function new(int gang_number, int group_number, longint cycle);
      gang = gang_number;
      group = group_number;
      created = cycle;
      context_bit = -1;
      for (int q = 0; q < QUEUES; q++) begin
        last_wave[q] = -1;
        offset[q] = 0;
      end
    endfunction

    function save_job copy();
      save_job job = new this;
      return job;
    endfunction
  endclass

  class cse_ref_model;
    int gang_width;
    int window = 16;
    bit verbose;
    longint cycle;

    // register file
    bit [31:0] desc[QUEUES][8];
    bit enable_cleared[QUEUES];
    bit [31:0] entry[QUEUES][WAVES][2];

    // table bits written since power-up; the rest are unknown
    bit [31:0] desc_known[QUEUES][8];
    bit [31:0] entry_known[QUEUES][WAVES][2];
    bit [31:0] gang_drain_limit;
    bit [31:0] queue_drain_limit;
    bit [31:0] drain_time_limit;
    bit [31:0] irq_status;
    bit [31:0] irq_enable;
    bit [31:0] error_code;
    bit [31:0] error_info;
    bit [31:0] error_count;
    int errors_seen[int];

    // gangs
    int state[GANGS];
    int prior_state[GANGS];
    bit resume_held[GANGS];
    int held_slice[GANGS];
    bit suspend_held[GANGS];
    int slice[GANGS];
    bit [31:0] request_bits[GANGS];
    longint expiry_at[GANGS];
    longint expired_cycle[GANGS];
    longint running_cycle[GANGS];
    longint last_change[GANGS];
    bit commands_done[GANGS];
    int restore_lines_left[GANGS];
    int restore_order[GANGS];
    bit from_saved_load[GANGS];
    int writes_left[GANGS];
    bit drain_watch[QUEUES];
    longint drain_deadline[QUEUES];
    longint drain_fired[QUEUES];

    // waves
    bit live[QUEUES][WAVES];
    bit saved[QUEUES][WAVES];
    int wave_unit[QUEUES][WAVES];
    int wave_slot[QUEUES][WAVES];
    longint ended_at[QUEUES][WAVES];
    int save_handle[QUEUES][WAVES];

    // units
    bit [31:0] free_map[UNITS];
    longint freed_at[UNITS][SLOTS];
    int unit_free[UNITS];

    // restore sequencing
    int pending[$];
    int restore_sequence;
    int restore_gang;
    bit restore_granted;
    expected_command_t restore_commands[$];
    int demand[UNITS];
    restore_flight_t restore_flight[int];
    int read_expect[bit [47:0]];

    // save sequencing
    save_job jobs[$];
    int group_counter;
    int save_jobs_since_reset;
    int last_started_order;
    int last_started_bit;
    save_flight_t save_flight[int];
    expected_write_t expected_write[bit [47:0]][$];
    line_t memory[bit [41:0]];

    // races the specification leaves open
    longint decide_at[GANGS];
    longint suspend_at[GANGS];
    longint idle_edge[GANGS];
    longint unsure_lag[GANGS];
    int race_outcome[longint];
    int race_events;
    int write_races_okay;
    int write_races_refused;
    cse_ref_model spawned[$];
    bit dead;
    string death;

    // counters for the report
    int commands_seen;
    int writes_seen;
    int restore_lines_seen;
    int save_lines_seen;

    function new(int width);
      gang_width = width;
      for (int g = 0; g < GANGS; g++) idle_edge[g] = -1000;
      for (int q = 0; q < QUEUES; q++) begin
        for (int k = 0; k < 8; k++) begin
          desc[q][k] = '0;
          desc_known[q][k] = '0;
        end
        for (int w = 0; w < WAVES; w++) begin
          entry[q][w][0] = '0;
          entry[q][w][1] = '0;
          entry_known[q][w][0] = '0;
          entry_known[q][w][1] = '0;
        end
      end
      core_reset();
      irq_enable = 32'h1;
    endfunction

    // a core reset alone; the register values of the core domain return to their reset values
    function void core_reset();
      for (int g = 0; g < GANGS; g++) begin
        state[g] = ST_IDLE;
        prior_state[g] = ST_IDLE;
        resume_held[g] = 0;
        suspend_held[g] = 0;
        held_slice[g] = 0;
        slice[g] = 0;
        commands_done[g] = 0;
        restore_lines_left[g] = 0;
        writes_left[g] = 0;
        last_change[g] = cycle;
        decide_at[g] = -1;
        unsure_lag[g] = 0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        enable_cleared[q] = 1;
        drain_watch[q] = 0;
        drain_fired[q] = -1000;
        for (int w = 0; w < WAVES; w++) begin
          live[q][w] = 0;
          saved[q][w] = 0;
          save_handle[q][w] = -1;
          ended_at[q][w] = -1000;
        end
      end
      for (int u = 0; u < UNITS; u++) begin
        free_map[u] = '1;
        unit_free[u] = SLOTS;
        demand[u] = 0;
        for (int s = 0; s < SLOTS; s++) freed_at[u][s] = -1000;
      end
      pending.delete();
      restore_gang = -1;
      restore_granted = 0;
      restore_commands.delete();
      restore_flight.delete();
      read_expect.delete();
      jobs.delete();
      save_flight.delete();
      expected_write.delete();
      save_jobs_since_reset = 0;
      last_started_order = -1;
      last_started_bit = 1;
      gang_drain_limit = 0;
      queue_drain_limit = 0;
      drain_time_limit = 32'h010000;
      irq_status = 0;
      irq_enable = 32'h1;
      error_code = 0;
      error_info = 0;
      error_count = 0;
    endfunction

    // With several copies alive, a mismatch only drops this copy; the bench fails when none is left.
    function void fail(string message);
      if (model_worlds <= 1) bench_fail(message);
      else if (!dead) begin
        dead = 1;
        death = message;
      end
    endfunction

    function cse_ref_model copy();
      cse_ref_model world = new this;
      world.jobs = {};
      foreach (jobs[i]) world.jobs.push_back(jobs[i].copy());
      world.spawned = {};
      return world;
    endfunction

    // A prediction that needs a table field never written since power-up is a fault of the test, which
    // must write the field first.
    function void need(bit [31:0] known, bit [31:0] bits, string what, int q, int w = -1);
      if ((known & bits) != bits)
        fail($sformatf("%s of %s is unknown in bits %h (never written since power-up)", what,
                       w < 0 ? $sformatf("queue %0d", q) : $sformatf("q%0d w%0d", q, w), bits & ~known));
    endfunction

    // descriptor fields
    function bit enabled(int q);
      if (enable_cleared[q]) return 0;
      need(desc_known[q][3], 32'h0100_0000, "enable", q);
      return desc[q][3][24];
    endfunction

    function int gang_of(int q);
      if (enabled(q)) need(desc_known[q][3], 32'h0000_0F00, "gang", q);
      return int'(desc[q][3][11:8]);
    endfunction

    function int wave_count(int q);
      need(desc_known[q][3], 32'h0000_001F, "wave count", q);
      return int'(desc[q][3][4:0]);
    endfunction

    function int priority_of(int q);
      need(desc_known[q][3], 32'h000F_0000, "priority", q);
      return int'(desc[q][3][19:16]);
    endfunction

    function bit [41:0] base_of(int q);
      need(desc_known[q][0], 32'hFFFF_FFFF, "base", q);
      need(desc_known[q][1], 32'h0000_03FF, "base", q);
      return {desc[q][1][9:0], desc[q][0]};
    endfunction

    function int area_of(int q);
      need(desc_known[q][2], 32'h0000_FFFF, "area size", q);
      return int'(desc[q][2][15:0]);
    endfunction

    function int entry_unit(int q, int w);
      need(entry_known[q][w][0], 32'h0000_003F, "unit", q, w);
      return int'(entry[q][w][0][5:0]);
    endfunction

    function int entry_lines(int q, int w);
      need(entry_known[q][w][0], 32'h03FF_0000, "state size", q, w);
      return int'(entry[q][w][0][25:16]);
    endfunction

    function int entry_offset(int q, int w);
      need(entry_known[q][w][1], 32'h0000_3FFF, "save offset", q, w);
      return int'(entry[q][w][1][13:0]);
    endfunction

    function void members(int g, ref int list[$]);
      list.delete();
      for (int q = 0; q < QUEUES; q++)
        if (enabled(q) && gang_of(q) == g) list.push_back(q);
    endfunction

    function int member_index(int q);
      int list[$];
      members(gang_of(q), list);
      foreach (list[i]) if (list[i] == q) return i;
      return -1;
    endfunction

    function bit busy(int q);
      return enabled(q) && state[gang_of(q)] != ST_IDLE;
    endfunction

    function int queue_live(int q);
      int count = 0;
      for (int w = 0; w < WAVES; w++) count += live[q][w];
      return count;
    endfunction

    function int gang_live(int g);
      int list[$];
      int count = 0;
      members(g, list);
      foreach (list[i]) count += queue_live(list[i]);
      return count;
    endfunction

    function void set_state(int g, int value);
      if (verbose) $display("%0d model gang %0d state %0d -> %0d", cycle, g, state[g], value);
      if ((state[g] == ST_IDLE) != (value == ST_IDLE)) idle_edge[g] = cycle;
      state[g] = value;
      last_change[g] = cycle;
    endfunction

    function void record_error(int code, bit [31:0] info);
      errors_seen[code] = errors_seen.exists(code) ? errors_seen[code] + 1 : 1;
      if (error_count < 32'hFFFF) error_count++;
      if (!irq_status[0]) begin
        error_code = code;
        error_info = info;
        irq_status[0] = 1;
      end
    endfunction

    function bit irq_expected();
      return |(irq_status[2:0] & irq_enable[2:0]);
    endfunction

    // gang requests
    function void gang_transfer(bit [63:0] data);
      int op = int'(data[1:0]);
      int g = int'(data[7:2]);
      int length = int'(data[31:8]);
      if (op == 0 || op == 3 || g >= GANGS || (op == GANG_RESUME && length == 0)) begin
        record_error(E_GANG_REQUEST, data[31:0]);
        return;
      end
      if (op == GANG_RESUME) begin
        // a resume right behind a suspend finds the gang past its expiry
        case (decide_at[g] >= 0 ? ST_SAVING : state[g])
          ST_IDLE, ST_SAVED: begin
            if (resume_held[g]) record_error(E_GANG_REQUEST, data[31:0]);
            else begin
              prior_state[g] = state[g];
              slice[g] = length;
              request_bits[g] = data[31:0];
              set_state(g, ST_PENDING);
              pending.push_back(g);
            end
          end
          ST_DRAINING, ST_SAVING: begin
            if (resume_held[g]) record_error(E_GANG_REQUEST, data[31:0]);
            else begin
              resume_held[g] = 1;
              held_slice[g] = length;
              request_bits[g] = data[31:0];
            end
          end
          default: record_error(E_GANG_REQUEST, data[31:0]);
        endcase
      end else begin
        case (state[g])
          ST_RUNNING: begin
            if (decide_at[g] >= 0) record_error(E_GANG_REQUEST, data[31:0]);
            else begin
              suspend_at[g] = cycle;
              decide_at[g] = cycle + 2;
            end
          end
          ST_PENDING, ST_RESTORING: begin
            if (suspend_held[g]) record_error(E_GANG_REQUEST, data[31:0]);
            else suspend_held[g] = 1;
          end
          default: record_error(E_GANG_REQUEST, data[31:0]);
        endcase
      end
    endfunction

    // drain-or-save decision in the expiry cycle; extra counts waves as live that have already retired
    function bit [QUEUES-1:0] decision(int g, int extra[QUEUES]);
      int list[$];
      int total = 0;
      bit [QUEUES-1:0] saved_queues = '0;
      members(g, list);
      foreach (list[i]) total += queue_live(list[i]) + extra[list[i]];
      foreach (list[i]) begin
        int q = list[i];
        if (!(total <= int'(gang_drain_limit[9:0]) && queue_live(q) + extra[q] <= int'(queue_drain_limit[4:0])))
          saved_queues[q] = 1;
      end
      return saved_queues;
    endfunction

    function void expire(int g, int group);
      int extra[QUEUES];
      bit racing[QUEUES][WAVES];
      foreach (extra[q]) extra[q] = 0;
      foreach (racing[q, w]) racing[q][w] = 0;
      apply_decision(g, group, decision(g, extra), racing, cycle);
    endfunction

    function void apply_decision(int g, int group, bit [QUEUES-1:0] saved_queues, bit racing[QUEUES][WAVES],
                                 longint expired);
      int list[$];
      bit any_saved = 0;
      save_job job;
      members(g, list);
      job = new(g, group, cycle);
      foreach (list[i]) begin
        int q = list[i];
        if (!saved_queues[q]) begin
          drain_watch[q] = 1;
          drain_deadline[q] = expired + longint'(drain_time_limit[23:0]);
        end else begin
          any_saved = 1;
          job.queue_in[q] = 1;
          for (int w = 0; w < WAVES; w++) job.todo[q][w] = live[q][w] || racing[q][w];
        end
      end
      expired_cycle[g] = expired;
      if (any_saved) begin
        add_job(job);
        set_state(g, ST_SAVING);
      end else begin
        set_state(g, ST_DRAINING);
      end
    endfunction

    // The decision of a suspend is taken two cycles after its transfer. An ended event of the gang's waves
    // within two cycles of the transfer may be counted as live or as retired, so every distinct decision
    // gets its own copy of the model, and the pins tell later which copies were right.
    function void decide_suspends();
      for (int g = 0; g < GANGS; g++)
        if (decide_at[g] >= 0 && cycle >= decide_at[g]) begin
          decide_at[g] = -1;
          if (state[g] == ST_RUNNING) decide_suspend(g);
        end
    endfunction

    function void decide_suspend(int g);
      int list[$];
      int race_queue[$];
      int race_wave[$];
      bit racing[QUEUES][WAVES];
      int extra[QUEUES];
      bit [QUEUES-1:0] outcomes[$];
      int labels[$];
      longint id;
      foreach (racing[q, w]) racing[q][w] = 0;
      members(g, list);
      foreach (list[i])
        for (int w = 0; w < WAVES; w++)
          if (!live[list[i]][w] && ended_at[list[i]][w] >= suspend_at[g] - 2 && ended_at[list[i]][w] <= suspend_at[g] + 2) begin
            racing[list[i]][w] = 1;
            if (race_queue.size() < 3) begin
              race_queue.push_back(list[i]);
              race_wave.push_back(w);
            end
          end
      race_events += race_queue.size();
      for (int mask = 0; mask < (1 << race_queue.size()); mask++) begin
        bit [QUEUES-1:0] outcome;
        int label;
        int found = -1;
        foreach (extra[q]) extra[q] = 0;
        foreach (race_queue[i]) if (mask[i]) extra[race_queue[i]]++;
        outcome = decision(g, extra);
        label = mask == 0 ? 0 : mask == (1 << race_queue.size()) - 1 ? 1 : 2;
        foreach (outcomes[k]) if (outcomes[k] == outcome) found = k;
        if (found < 0) begin
          outcomes.push_back(outcome);
          labels.push_back(label);
        end else if (labels[found] != label && label < 2 && labels[found] == 2) labels[found] = label;
      end
      id = suspend_at[g] * GANGS + g;
      if (race_queue.size() > 0 && outcomes.size() == 1) race_outcome[id] = 3;
      for (int k = 1; k < outcomes.size(); k++) begin
        cse_ref_model world = copy();
        world.race_outcome[id] = labels[k];
        world.apply_decision(g, group_counter, outcomes[k], racing, suspend_at[g]);
        world.group_counter++;
        world.decide_suspends();
        world.tick_body();
        spawned.push_back(world);
        foreach (world.spawned[i]) spawned.push_back(world.spawned[i]);
        world.spawned = {};
      end
      if (outcomes.size() > 1) race_outcome[id] = labels[0];
      apply_decision(g, group_counter++, outcomes[0], racing, suspend_at[g]);
    endfunction

    // loading of the next pending gang; refusals are decided here
    function void load_next();
      while (restore_gang < 0 && pending.size() > 0) begin
        int g;
        int list[$];
        int code;
        int load[UNITS];
        bit from_saved;
        g = pending.pop_front();
        code = 0;
        from_saved = prior_state[g] == ST_SAVED;
        members(g, list);
        for (int u = 0; u < UNITS; u++) load[u] = 0;
        if (list.size() > gang_width) code = E_MEMBERS;
        if (code == 0)
          foreach (list[i]) begin
            int q;
            int count;
            int area_sum;
            q = list[i];
            count = wave_count(q);
            area_sum = 0;
            if (count > WAVES) begin
              code = E_ENTRY;
              break;
            end
            for (int w = 0; w < count; w++) begin
              area_sum += entry_lines(q, w);
              if (!from_saved || saved[q][w]) begin
                if (entry_unit(q, w) >= UNITS) code = E_ENTRY;
                else load[entry_unit(q, w)]++;
              end
            end
            if (code != 0) break;
            if (area_sum > area_of(q)) begin
              code = E_AREA;
              break;
            end
          end
        if (code == 0)
          for (int u = 0; u < UNITS; u++)
            if (load[u] > SLOTS) code = E_DEMAND;
        if (code != 0) begin
          record_error(code, request_bits[g]);
          set_state(g, prior_state[g]);
          continue;
        end
        restore_commands.delete();
        foreach (list[i]) begin
          int q = list[i];
          for (int w = 0; w < wave_count(q); w++)
            if (!from_saved || saved[q][w]) begin
              expected_command_t command;
              command.queue = q;
              command.wave = w;
              command.op = from_saved ? OP_RESTORE : OP_LAUNCH;
              command.unit = entry_unit(q, w);
              command.lines = entry_lines(q, w);
              command.priority_level = priority_of(q);
              command.handle_low = handle_low(i, w);
              restore_commands.push_back(command);
            end
        end
        for (int u = 0; u < UNITS; u++) demand[u] = load[u];
        restore_gang = g;
        restore_order[g] = ++restore_sequence;
        from_saved_load[g] = from_saved;
        restore_granted = 0;
        commands_done[g] = 0;
        restore_lines_left[g] = 0;
        unsure_lag[g] = 0;
        if (restore_commands.size() == 0) begin
          // Nothing to start, so the model moves the gang on at once. The block must load it first and
          // may wait for the restore context, so its slice can start later.
          unsure_lag[g] = 96;
          running_cycle[g] = cycle;
          for (int u = 0; u < UNITS; u++) unit_free[u] -= demand[u];
          commands_done[g] = 1;
          restore_gang = -1;
          set_state(g, ST_RESTORING);
          check_running(g);
        end
      end
    endfunction

    // restored gangs become running in restore order, so one without lines also waits for earlier
    // restores; a launched gang has no lines and does not wait
    function bit earlier_lines_left(int g);
      if (!from_saved_load[g]) return 0;
      foreach (restore_flight[h]) if (restore_flight[h].order < restore_order[g]) return 1;
      return 0;
    endfunction

    function void check_running(int g);
      if (state[g] == ST_RESTORING && commands_done[g] && restore_lines_left[g] == 0 && !earlier_lines_left(g)) begin
        set_state(g, ST_RUNNING);
        if (unsure_lag[g] > 0) unsure_lag[g] = 96;
        running_cycle[g] = cycle;
        expiry_at[g] = cycle + longint'(slice[g]);
      end
    endfunction

    // lowest free slot, allowing for slots freed too recently for the block to have seen
    function void check_slot(int u, int s, string what);
      if (!free_map[u][s]) begin
        fail($sformatf("%s: unit %0d slot %0d is not free", what, u, s));
        return;
      end
      for (int k = 0; k < s; k++)
        if (free_map[u][k] && freed_at[u][k] < cycle - window)
          fail($sformatf("%s: slot %0d of unit %0d is not the lowest free slot (%0d)", what, s, u, k));
    endfunction

    function void observe_command(bit [63:0] data);
      command_t command = decode_command(data);
      commands_seen++;
      if (data[63:47] != 0) fail($sformatf("command %h has reserved bits set", data));
      if (command.op == OP_SAVE) observe_save_command(command);
      else if (command.op == OP_LAUNCH || command.op == OP_RESTORE) observe_start_command(command);
      else fail($sformatf("command %h has op 3", data));
    endfunction

    function void observe_start_command(command_t command);
      expected_command_t expected;
      int g;
      int q = command.queue;
      int w = command.wave;
      string what = $sformatf("%s command q%0d w%0d", command.op == OP_LAUNCH ? "launch" : "restore", q, w);
      if (restore_gang < 0 || restore_commands.size() == 0) begin
        fail($sformatf("%s not expected (raw %h)", what, command.raw));
        return;
      end
      g = restore_gang;
      expected = restore_commands.pop_front();
      if (command.queue != expected.queue || command.wave != expected.wave || command.op != expected.op ||
          command.unit != expected.unit || command.lines != expected.lines ||
          command.priority_level != expected.priority_level || (command.handle & 10'h1FF) != expected.handle_low)
        fail($sformatf("%s (raw %h) differs from expected op %0d q%0d w%0d unit %0d lines %0d priority %0d handle %03h",
                             what, command.raw, expected.op, expected.queue, expected.wave, expected.unit,
                             expected.lines, expected.priority_level, expected.handle_low));
      q = expected.queue;
      w = expected.wave;
      if (!restore_granted) begin
        for (int u = 0; u < UNITS; u++)
          if ($countones(free_map[u]) < demand[u])
            fail($sformatf("gang %0d granted while unit %0d has %0d free slots for a demand of %0d",
                                 g, u, $countones(free_map[u]), demand[u]));
        for (int u = 0; u < UNITS; u++) unit_free[u] -= demand[u];
        restore_granted = 1;
        set_state(g, ST_RESTORING);
      end
      if (command.unit < UNITS) begin
        check_slot(command.unit, command.slot, what);
        free_map[command.unit][command.slot] = 0;
      end
      live[q][w] = 1;
      wave_unit[q][w] = command.unit;
      wave_slot[q][w] = command.slot;
      entry[q][w][0] = entry_word0(entry_unit(q, w), command.slot, entry_lines(q, w));
      entry[q][w][1] = {18'd0, entry[q][w][1][13:0]};
      entry_known[q][w][0] = '1;
      entry_known[q][w][1] |= 32'hFFFF_C000;
      if (expected.op == OP_RESTORE) begin
        restore_flight_t flight;
        saved[q][w] = 0;
        if (restore_flight.exists(command.handle))
          fail($sformatf("%s reuses restore handle %03h while q%0d w%0d has %0d of %0d lines to come", what,
                               command.handle, restore_flight[command.handle].queue, restore_flight[command.handle].wave,
                               restore_flight[command.handle].lines - restore_flight[command.handle].next_index,
                               restore_flight[command.handle].lines));
        flight.queue = q;
        flight.wave = w;
        flight.lines = expected.lines;
        flight.line_base = base_of(q) + 42'(entry_offset(q, w));
        flight.gang = g;
        flight.next_index = 0;
        flight.command_cycle = cycle;
        flight.order = restore_order[g];
        if (expected.lines > 0) begin
          restore_flight[command.handle] = flight;
          restore_lines_left[g] += expected.lines;
          for (int i = 0; i < expected.lines; i++) begin
            bit [47:0] address = {flight.line_base + 42'(i), 6'd0};
            read_expect[address] = read_expect.exists(address) ? read_expect[address] + 1 : 1;
          end
        end
      end
      if (restore_commands.size() == 0) begin
        commands_done[g] = 1;
        restore_gang = -1;
        check_running(g);
      end
    endfunction

    // the save job that a save command belongs to
    function int find_job(int q);
      forever begin
        int front_group;
        int found = -1;
        if (jobs.size() == 0) return -1;
        front_group = jobs[0].group;
        foreach (jobs[i]) begin
          if (jobs[i].group != front_group) break;
          if (jobs[i].queue_in[q] && found < 0) found = i;
        end
        foreach (jobs[i]) begin
          if (jobs[i].group != front_group) break;
          if (i != found && jobs[i].started && !job_commands_done(jobs[i])) begin
            fail($sformatf("save command for queue %0d while the save of gang %0d is unfinished (%s)", q,
                                 jobs[i].gang, job_left(jobs[i])));
            return found;
          end
        end
        if (found >= 0) return found;
        foreach (jobs[i]) begin
          if (jobs[i].group != front_group) break;
          if (!job_commands_done(jobs[i])) begin
            fail($sformatf("save command for queue %0d ahead of the save of gang %0d (%s)", q, jobs[i].gang,
                                 job_left(jobs[i])));
            return -1;
          end
        end
        while (jobs.size() > 0 && jobs[0].group == front_group) void'(jobs.pop_front());
      end
    endfunction

    // every gang save takes the next context bit, whether or not it sends a command
    function void add_job(save_job job);
      int count = 0;
      job.order = save_jobs_since_reset++;
      jobs.push_back(job);
      foreach (jobs[i]) if (jobs[i].group == job.group) count++;
      foreach (jobs[i]) if (jobs[i].group == job.group) jobs[i].group_size = count;
    endfunction

    // jobs of gangs that expired in the same cycle may be served in either order
    function bit in_group(save_job job);
      return job.group_size > 1;
    endfunction

    function string job_left(save_job job);
      string text = "waiting:";
      for (int q = 0; q < QUEUES; q++)
        if (job.queue_in[q])
          for (int w = job.last_wave[q] + 1; w < WAVES; w++)
            if (job.todo[q][w] && live[q][w]) text = {text, $sformatf(" q%0d w%0d", q, w)};
      return text;
    endfunction

    function bit job_commands_done(save_job job);
      for (int q = 0; q < QUEUES; q++)
        if (job.queue_in[q])
          for (int w = job.last_wave[q] + 1; w < WAVES; w++)
            if (job.todo[q][w] && live[q][w]) return 0;
      return 1;
    endfunction

    function void observe_save_command(command_t command);
      int q = command.queue;
      int w = command.wave;
      int index;
      save_job job;
      bit crossing = 0;
      string what = $sformatf("save command q%0d w%0d", q, w);
      index = find_job(q);
      if (index < 0) begin
        fail($sformatf("%s not expected (raw %h)", what, command.raw));
        return;
      end
      job = jobs[index];
      if (!job.todo[q][w] || w <= job.last_wave[q]) begin
        fail($sformatf("%s out of wave order or for a wave not live at expiry", what));
        return;
      end
      for (int k = job.last_wave[q] + 1; k < w; k++)
        if (job.todo[q][k] && live[q][k])
          fail($sformatf("%s skips live wave %0d", what, k));
      if (!live[q][w]) begin
        if (ended_at[q][w] >= cycle - window) crossing = 1;
        else fail($sformatf("%s for a wave that ended at cycle %0d", what, ended_at[q][w]));
      end
      if (command.unit != wave_unit[q][w] || command.slot != wave_slot[q][w] || command.lines != entry_lines(q, w) ||
          command.priority_level != priority_of(q) || (command.handle & 10'h1FF) != handle_low(member_index(q), w))
        fail($sformatf("%s (raw %h) differs from expected unit %0d slot %0d lines %0d priority %0d handle %03h",
                             what, command.raw, wave_unit[q][w], wave_slot[q][w], entry_lines(q, w), priority_of(q),
                             handle_low(member_index(q), w)));
      if (!job.started) begin
        job.started = 1;
        job.context_bit = (command.handle >> 9) & 1;
        // a gang save that sent no command may or may not have happened in the block, so the bit is
        // checked only against the gang save just before
        if (!in_group(job) && job.order == last_started_order + 1 && job.context_bit == last_started_bit)
          fail($sformatf("%s: context bit %0d again in gang save %0d since reset", what, job.context_bit,
                               job.order));
        last_started_order = job.order;
        last_started_bit = job.context_bit;
      end else if (((command.handle >> 9) & 1) != job.context_bit)
        fail($sformatf("%s: context bit changed within one gang save", what));
      // A handle is free again once every line of its save has arrived, even while that wave's event is
      // still due, so a wave of no lines frees it at once.
      if (save_flight.exists(command.handle)) begin
        save_flight_t earlier = save_flight[command.handle];
        if (earlier.received < earlier.lines)
          fail($sformatf("%s reuses save handle %03h while %0d of its lines are due", what, command.handle,
                         earlier.lines - earlier.received));
      end
      job.last_wave[q] = w;
      entry[q][w][1] = 32'(job.offset[q]);
      entry[q][w][0] = entry_word0(entry_unit(q, w), wave_slot[q][w], entry_lines(q, w));
      entry_known[q][w][0] = '1;
      entry_known[q][w][1] = '1;
      if (!crossing) begin
        save_flight_t flight;
        flight.queue = q;
        flight.wave = w;
        flight.lines = entry_lines(q, w);
        flight.line_base = base_of(q) + 42'(job.offset[q]);
        flight.gang = job.gang;
        flight.received = 0;
        save_flight[command.handle] = flight;
        save_handle[q][w] = command.handle;
      end
      job.offset[q] += entry_lines(q, w);
    endfunction

    function void observe_slot_free(bit [31:0] data);
      int kind = int'(data[0]);
      int q = int'(data[6:1]);
      int w = int'(data[10:7]);
      int u = int'(data[16:11]);
      int s = int'(data[21:17]);
      bit in_flight = save_handle[q][w] >= 0;
      if (!live[q][w] || (kind == SF_SAVED && !in_flight)) begin
        record_error(E_SLOT_FREE, data);
        return;
      end
      if (u != wave_unit[q][w] || s != wave_slot[q][w])
        bench_note($sformatf("slot-free event q%0d w%0d names unit %0d slot %0d, wave holds %0d/%0d",
                             q, w, u, s, wave_unit[q][w], wave_slot[q][w]));
      live[q][w] = 0;
      if (u < UNITS) begin
        free_map[u][s] = 1;
        freed_at[u][s] = cycle;
        unit_free[u]++;
      end
      if (kind == SF_SAVED) saved[q][w] = 1;
      else ended_at[q][w] = cycle;
      // The handle may name a later save by now, which the event leaves alone. The flight is read in an
      // if of its own after exists(), because Verilator adds a missing key on a read.
      if (in_flight) begin
        if (save_flight.exists(save_handle[q][w])) begin
          save_flight_t flight = save_flight[save_handle[q][w]];
          if (flight.queue == q && flight.wave == w) save_flight.delete(save_handle[q][w]);
        end
        save_handle[q][w] = -1;
      end
    endfunction

    function void observe_save_line(bit [19:0] tag, line_t data);
      int handle = int'(tag[19:10]);
      int index = int'(tag[9:0]);
      save_flight_t flight;
      bit [41:0] line;
      bit [47:0] address;
      expected_write_t write;
      save_lines_seen++;
      if (!save_flight.exists(handle)) begin
        record_error(E_SAVE_TAG, {12'd0, tag});
        return;
      end
      flight = save_flight[handle];
      if (index >= flight.lines) begin
        record_error(E_SAVE_INDEX, {12'd0, tag});
        return;
      end
      line = flight.line_base + 42'(index);
      address = {line, 6'd0};
      write.data = data;
      write.input_cycle = cycle;
      write.gang = flight.gang;
      expected_write[address].push_back(write);
      memory[line] = data;
      writes_left[flight.gang]++;
      save_flight[handle].received++;
    endfunction

    // returns the pin-to-pin latency of the line, or -1
    function longint observe_write(bit [47:0] address, line_t data);
      expected_write_t write;
      writes_seen++;
      if (!expected_write.exists(address) || expected_write[address].size() == 0) begin
        fail($sformatf("write to %h not expected (token %h)", address, data[63:0]));
        return -1;
      end
      write = expected_write[address].pop_front();
      if (expected_write[address].size() == 0) expected_write.delete(address);
      if (write.data != data)
        fail($sformatf("write to %h carries token %h, expected %h", address, data[63:0], write.data[63:0]));
      writes_left[write.gang]--;
      return cycle - write.input_cycle;
    endfunction

    function void observe_read_request(bit [47:0] address);
      if (address[5:0] != 0) fail($sformatf("read request %h not line aligned", address));
      if (!read_expect.exists(address)) begin
        fail($sformatf("read request %h not expected", address));
        return;
      end
      read_expect[address]--;
      if (read_expect[address] == 0) read_expect.delete(address);
    endfunction

    function line_t memory_line(bit [41:0] line);
      return memory.exists(line) ? memory[line] : memory_default(line);
    endfunction

    function void observe_restore_line(bit [19:0] tag, line_t data);
      int handle = int'(tag[19:10]);
      int index = int'(tag[9:0]);
      restore_flight_t flight;
      line_t expected;
      restore_lines_seen++;
      if (!restore_flight.exists(handle)) begin
        fail($sformatf("restore line with tag %05h names no restore in flight", tag));
        return;
      end
      flight = restore_flight[handle];
      if (flight.command_cycle >= cycle)
        fail($sformatf("restore line %05h left with or before its command", tag));
      if (index != flight.next_index)
        fail($sformatf("restore line q%0d w%0d index %0d, expected %0d", flight.queue, flight.wave, index,
                             flight.next_index));
      expected = memory_line(flight.line_base + 42'(index));
      if (data != expected)
        fail($sformatf("restore line q%0d w%0d index %0d carries token %h, expected %h", flight.queue, flight.wave,
                             index, data[63:0], expected[63:0]));
      restore_flight[handle].next_index++;
      if (restore_flight[handle].next_index == flight.lines) begin
        restore_flight.delete(handle);
        restore_lines_left[flight.gang] = restore_lines_left[flight.gang] - flight.lines;
        for (int k = 0; k < GANGS; k++) check_running(k);
      end
    endfunction

    function bit gang_has_open_saves(int g);
      foreach (save_flight[h]) if (save_flight[h].gang == g) return 1;
      return 0;
    endfunction

    // internal progress, once a cycle after the pins have been observed
    function void tick(longint now);
      cycle = now;
      decide_suspends();
      tick_body();
    endfunction

    function void tick_body();
      int group = -1;
      for (int g = 0; g < GANGS; g++)
        if (unsure_lag[g] > 0 && cycle < running_cycle[g] + unsure_lag[g] &&
            (read_expect.size() > 0 || restore_flight.size() > 0))
          unsure_lag[g] = cycle - running_cycle[g] + 96;
      for (int g = 0; g < GANGS; g++) begin
        if (state[g] == ST_RUNNING && suspend_held[g]) begin
          suspend_held[g] = 0;
          if (group < 0) group = group_counter++;
          expire(g, group);
        end else if (state[g] == ST_RUNNING && cycle >= expiry_at[g] && decide_at[g] < 0) begin
          if (group < 0) group = group_counter++;
          expire(g, group);
        end
      end
      for (int g = 0; g < GANGS; g++) begin
        save_job job;
        int list[$];
        job = null;
        if (state[g] != ST_DRAINING && state[g] != ST_SAVING) continue;
        members(g, list);
        foreach (list[i]) begin
          int q = list[i];
          if (drain_watch[q] && cycle >= drain_deadline[q]) begin
            drain_watch[q] = 0;
            drain_fired[q] = cycle;
            if (queue_live(q) > 0) begin
              if (job == null) begin
                if (group < 0) group = group_counter++;
                job = new(g, group, cycle);
              end
              job.queue_in[q] = 1;
              for (int w = 0; w < WAVES; w++) job.todo[q][w] = live[q][w];
            end
          end
        end
        if (job != null) begin
          add_job(job);
          set_state(g, ST_SAVING);
        end
      end
      for (int g = 0; g < GANGS; g++) begin
        if (state[g] == ST_DRAINING && gang_live(g) == 0) begin
          finish_switch(g, ST_IDLE);
          irq_status[2] = 1;
        end else if (state[g] == ST_SAVING && gang_live(g) == 0 && writes_left[g] == 0 && !gang_has_open_saves(g)) begin
          finish_switch(g, ST_SAVED);
          irq_status[1] = 1;
        end
      end
      load_next();
    endfunction

    function void finish_switch(int g, int value);
      int list[$];
      members(g, list);
      foreach (list[i]) drain_watch[list[i]] = 0;
      for (int i = jobs.size() - 1; i >= 0; i--)
        if (jobs[i].gang == g) jobs.delete(i);
      set_state(g, value);
      if (resume_held[g]) begin
        resume_held[g] = 0;
        prior_state[g] = value;
        slice[g] = held_slice[g];
        set_state(g, ST_PENDING);
        pending.push_back(g);
      end
    endfunction

    // no transition is due within margin cycles and nothing is in flight
    function bit settled(int margin);
      if (pending.size() > 0 || restore_gang >= 0 || restore_flight.size() > 0 || save_flight.size() > 0 ||
          expected_write.size() > 0 || read_expect.size() > 0)
        return 0;
      foreach (jobs[i]) if (!job_commands_done(jobs[i])) return 0;
      for (int g = 0; g < GANGS; g++) begin
        if (state[g] == ST_PENDING || state[g] == ST_RESTORING || state[g] == ST_SAVING) return 0;
        if (state[g] == ST_RUNNING && expiry_at[g] - cycle < margin) return 0;
        if (decide_at[g] >= 0 || start_unsure(g)) return 0;
        if (cycle - last_change[g] < window) return 0;
      end
      for (int q = 0; q < QUEUES; q++)
        if (drain_watch[q] && drain_deadline[q] - cycle < margin && queue_live(q) > 0) return 0;
      return 1;
    endfunction

    // the start and the expiry of a gang that had nothing to start, as far as the block may lag the model
    function bit start_unsure(int g);
      if (unsure_lag[g] == 0) return 0;
      if (cycle >= running_cycle[g] && cycle < running_cycle[g] + unsure_lag[g]) return 1;
      if (state[g] == ST_RUNNING) return 0;
      return expired_cycle[g] >= running_cycle[g] && cycle < expired_cycle[g] + unsure_lag[g] + 32;
    endfunction

    // a change of the live count of queue q near now could meet a decision of the block
    function bit decision_near(int q, int margin);
      int g;
      if (!enabled(q)) return 0;
      g = gang_of(q);
      if (state[g] == ST_RUNNING && expiry_at[g] - cycle < margin) return 1;
      if (suspend_held[g] || decide_at[g] >= 0 || start_unsure(g)) return 1;
      if (drain_watch[q] && drain_deadline[q] - cycle < margin) return 1;
      if (drain_fired[q] > cycle - margin) return 1;
      if ((state[g] == ST_DRAINING || state[g] == ST_SAVING) && cycle - expired_cycle[g] < margin) return 1;
      return 0;
    endfunction

    // registers
    function bit [1:0] reg_read(bit [15:0] address, output bit [31:0] data);
      data = '0;
      if (address[1:0] != 0) return RESP_SLVERR;
      if (address >= REG_ENTRY && address < REG_ENTRY + 16'h2000) begin
        int offset = int'(address - REG_ENTRY);
        data = entry[offset / 128][(offset % 128) / 8][(offset % 8) / 4];
        return RESP_OKAY;
      end
      if (address >= REG_DESC && address < REG_DESC + 16'h0800) begin
        int offset = int'(address - REG_DESC);
        int q = offset / 32;
        int k = (offset % 32) / 4;
        data = desc[q][k];
        if (k == 3 && enable_cleared[q]) data[24] = 0;
        return RESP_OKAY;
      end
      if (address >= REG_GANG_STATUS && address < REG_GANG_STATUS + 16'd64) begin
        int g = int'(address - REG_GANG_STATUS) / 4;
        data = 32'(state[g]) | (32'(resume_held[g]) << 8) | (32'(suspend_held[g]) << 9);
        return RESP_OKAY;
      end
      if (address >= REG_QUEUE_STATUS && address < REG_QUEUE_STATUS + 16'd256) begin
        int q = int'(address - REG_QUEUE_STATUS) / 4;
        for (int w = 0; w < WAVES; w++) begin
          data[w] = live[q][w];
          data[16 + w] = saved[q][w];
        end
        return RESP_OKAY;
      end
      if (address >= REG_UNIT_FREE && address < REG_UNIT_FREE + 16'd160) begin
        data = 32'(unit_free[int'(address - REG_UNIT_FREE) / 4]);
        return RESP_OKAY;
      end
      if (address >= REG_UNIT_MAP && address < REG_UNIT_MAP + 16'd160) begin
        data = free_map[int'(address - REG_UNIT_MAP) / 4];
        return RESP_OKAY;
      end
      case (address)
        REG_ID: data = ID_VALUE;
        REG_CONFIG: data = 32'(gang_width);
        REG_GANG_DRAIN_LIMIT: data = gang_drain_limit;
        REG_QUEUE_DRAIN_LIMIT: data = queue_drain_limit;
        REG_DRAIN_TIME_LIMIT: data = drain_time_limit;
        REG_IRQ_STATUS: data = irq_status;
        REG_IRQ_ENABLE: data = irq_enable;
        REG_ERROR_CODE: data = error_code;
        REG_ERROR_INFO: data = error_info;
        REG_ERROR_COUNT: data = error_count;
        default: return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

    // bits of a read that are checked
    function bit [31:0] reg_mask(bit [15:0] address);
      if (address[1:0] == 0 && address >= REG_ENTRY && address < REG_ENTRY + 16'h2000) begin
        int offset = int'(address - REG_ENTRY);
        return entry_known[offset / 128][(offset % 128) / 8][(offset % 8) / 4];
      end
      if (address[1:0] == 0 && address >= REG_DESC && address < REG_DESC + 16'h0800) begin
        int offset = int'(address - REG_DESC);
        int q = offset / 32;
        int k = (offset % 32) / 4;
        return desc_known[q][k] | (k == 3 && enable_cleared[q] ? 32'h0100_0000 : 32'h0);
      end
      if (address == REG_CONFIG) return 32'hF;
      if (address == REG_ERROR_CODE) return irq_status[0] ? 32'hF : 32'h0;
      if (address == REG_ERROR_INFO) return irq_status[0] ? 32'hFFFFFFFF : 32'h0;
      return 32'hFFFFFFFF;
    endfunction

    function bit [31:0] merge(bit [31:0] old, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] result = old;
      for (int b = 0; b < 4; b++) if (strobe[b]) result[b*8 +: 8] = data[b*8 +: 8];
      return result;
    endfunction

    function bit [31:0] byte_mask(bit [3:0] strobe);
      return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    // a table write that may or may not have taken effect leaves unknown the bits that it would change
    function void forget_write(bit [15:0] address, bit [3:0] strobe, bit [31:0] data);
      if (address[1:0] != 0) return;
      if (address >= REG_ENTRY && address < REG_ENTRY + 16'h2000) begin
        int offset = int'(address - REG_ENTRY);
        int q = offset / 128;
        int w = (offset % 128) / 8;
        int k = (offset % 8) / 4;
        entry_known[q][w][k] &= ~(byte_mask(strobe) & (data ^ entry[q][w][k]));
      end else if (address >= REG_DESC && address < REG_DESC + 16'h0800) begin
        int offset = int'(address - REG_DESC);
        int q = offset / 32;
        int k = (offset % 32) / 4;
        desc_known[q][k] &= ~(byte_mask(strobe) & (data ^ desc[q][k]));
        if (k == 3 && enable_cleared[q]) begin
          enable_cleared[q] = 0;
          desc_known[q][k][24] = 0;
        end
      end
    endfunction

    // A write issued less than 64 cycles before a change of the gang between idle and busy in the model, or
    // during it, may meet the change on either side in the block, so its response decides.
    function bit meets_change(int g, longint issued);
      return issued >= 0 && idle_edge[g] >= issued - 64;
    endfunction

    function bit [1:0] table_write(bit refused, bit racing, bit [1:0] response);
      if (!racing) return refused ? RESP_SLVERR : RESP_OKAY;
      if (response == RESP_OKAY) write_races_okay++;
      else write_races_refused++;
      return response == RESP_OKAY ? RESP_OKAY : RESP_SLVERR;
    endfunction

    function bit [1:0] reg_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, longint issued = -1,
                                 bit [1:0] response = RESP_OKAY);
      if (address[1:0] != 0) return RESP_SLVERR;
      if (address >= REG_ENTRY && address < REG_ENTRY + 16'h2000) begin
        int offset = int'(address - REG_ENTRY);
        int q = offset / 128;
        int w = (offset % 128) / 8;
        int k = (offset % 8) / 4;
        if (table_write(busy(q), enabled(q) && meets_change(gang_of(q), issued), response) != RESP_OKAY)
          return RESP_SLVERR;
        entry[q][w][k] = merge(entry[q][w][k], data, strobe);
        entry_known[q][w][k] |= byte_mask(strobe);
        return RESP_OKAY;
      end
      if (address >= REG_DESC && address < REG_DESC + 16'h0800) begin
        int offset = int'(address - REG_DESC);
        int q = offset / 32;
        int k = (offset % 32) / 4;
        bit [31:0] word;
        bit refused;
        bit racing;
        word = merge(desc[q][k], data, strobe);
        if (k == 3) begin
          bit [31:0] known = desc_known[q][k] | byte_mask(strobe);
          need(known, 32'h0100_0000, "enable", q);
          if (word[24]) need(known, 32'h0000_0F00, "gang", q);
        end
        refused = busy(q) || (k == 3 && word[24] && state[int'(word[11:8])] != ST_IDLE);
        racing = (enabled(q) && meets_change(gang_of(q), issued)) || (k == 3 && word[24] && meets_change(int'(word[11:8]), issued));
        if (table_write(refused, racing, response) != RESP_OKAY) return RESP_SLVERR;
        desc[q][k] = word;
        desc_known[q][k] |= byte_mask(strobe);
        if (k == 3) enable_cleared[q] = 0;
        return RESP_OKAY;
      end
      case (address)
        REG_GANG_DRAIN_LIMIT: gang_drain_limit = merge(gang_drain_limit, data, strobe) & 32'h3FF;
        REG_QUEUE_DRAIN_LIMIT: queue_drain_limit = merge(queue_drain_limit, data, strobe) & 32'h1F;
        REG_DRAIN_TIME_LIMIT: drain_time_limit = merge(drain_time_limit, data, strobe) & 32'hFFFFFF;
        REG_IRQ_STATUS: irq_status = irq_status & ~(merge(32'd0, data, strobe) & 32'h7);
        REG_IRQ_ENABLE: irq_enable = merge(irq_enable, data, strobe) & 32'h7;
        REG_ERROR_COUNT: error_count &= ~byte_mask(strobe);
        default: return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

    // left over at the end of a run
    function void final_check();
      if (restore_commands.size() > 0)
        fail($sformatf("%0d launch or restore commands never seen", restore_commands.size()));
      if (pending.size() > 0) fail($sformatf("%0d gangs still pending", pending.size()));
      foreach (restore_flight[h])
        fail($sformatf("restore of q%0d w%0d stopped at line %0d of %0d", restore_flight[h].queue,
                             restore_flight[h].wave, restore_flight[h].next_index, restore_flight[h].lines));
      foreach (expected_write[a])
        fail($sformatf("%0d writes to %h never seen", expected_write[a].size(), a));
      foreach (read_expect[a]) fail($sformatf("read request %h never seen", a));
      foreach (jobs[i])
        if (!job_commands_done(jobs[i])) fail($sformatf("save of gang %0d has waves without a save command", jobs[i].gang));
    endfunction

  endclass

endpackage
