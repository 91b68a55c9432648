package cse_tb_agents_pkg;
  import cse_tb_pkg::*;

  // credits that a model grants to the block: the initial grant, returns, and an optional hold
  class credit_source;
    string name;
    int depth;
    int held_by_block;
    int pulses_due;
    int returns_held;
    bit hold;
    longint return_at[$];
    int return_delay;

    function new(string link, int size);
      name = link;
      depth = size;
      reset();
    endfunction

    function void reset();
      held_by_block = 0;
      pulses_due = depth;
      returns_held = 0;
      return_at.delete();
    endfunction

    // a transfer from the block uses one credit
    function void consume(longint now);
      if (held_by_block <= 0) bench_fail($sformatf("%s transfer without a credit", name));
      held_by_block--;
      return_at.push_back(now + return_delay);
    endfunction

    // drive for the next edge
    function bit pulse(longint now, bit allowed);
      while (return_at.size() > 0 && return_at[0] <= now) begin
        void'(return_at.pop_front());
        returns_held++;
      end
      if (!hold) begin
        pulses_due += returns_held;
        returns_held = 0;
      end
      if (allowed && pulses_due > 0) begin
        pulses_due--;
        held_by_block++;
        if (held_by_block > depth) bench_fail($sformatf("%s credit count above depth %0d", name, depth));
        return 1;
      end
      return 0;
    endfunction

    function int outstanding();
      return depth - held_by_block - pulses_due - returns_held - return_at.size();
    endfunction
  endclass

  typedef struct {
    longint due;
    bit [31:0] data;
  } event_t;

  typedef struct {
    bit [19:0] tag;
    int wave_id;
  } save_line_t;

  class shader_model;
    credit_source command_credits;
    credit_source restore_credits;
    int save_credits;

    // occupancy of each slot, queue*16+wave or -1
    int occupant[UNITS][SLOTS];
    bit wave_here[QUEUES*WAVES];
    int wave_unit[QUEUES*WAVES];
    int wave_slot[QUEUES*WAVES];
    int restore_handle_wave[int];
    int restore_next[int];
    int restore_lines[int];
    bit restoring[QUEUES*WAVES];
    longint end_at[QUEUES*WAVES];
    bit saving[QUEUES*WAVES];
    int lines_to_send[QUEUES*WAVES];
    bit end_on_save[QUEUES*WAVES];
    bit end_in_save[QUEUES*WAVES];
    longint ended_cycle[QUEUES*WAVES];
    int ended_unit[QUEUES*WAVES];
    int ended_slot[QUEUES*WAVES];
    int crossing_window = 16;

    save_line_t save_lines[$];
    event_t events[$];
    int planned[$];
    bit [63:0] token_serial;

    // behaviour
    bit in_order;
    bit send_enable = 1;
    bit [QUEUES-1:0] hold_queue = '0;
    int save_rate_percent = 100;
    int saved_delay_max = 4;
    int end_min = 0;
    int end_max = 0;
    int cross_percent = 0;
    int ended_count;
    int saved_count;
    int launched_count;
    int restored_count;
    longint last_save_line_cycle;

    function new();
      command_credits = new("se_cmd", 32);
      restore_credits = new("se_rs", 128);
      reset();
    endfunction

    function void reset();
      command_credits.reset();
      restore_credits.reset();
      save_credits = 0;
      for (int u = 0; u < UNITS; u++)
        for (int s = 0; s < SLOTS; s++) occupant[u][s] = -1;
      for (int i = 0; i < QUEUES*WAVES; i++) begin
        wave_here[i] = 0;
        restoring[i] = 0;
        saving[i] = 0;
        lines_to_send[i] = 0;
        end_at[i] = -1;
        end_on_save[i] = 0;
        end_in_save[i] = 0;
        ended_cycle[i] = -1000;
      end
      restore_handle_wave.delete();
      restore_next.delete();
      restore_lines.delete();
      save_lines.delete();
      events.delete();
      planned.delete();
    endfunction

    function void schedule_event(longint due, bit [31:0] data);
      event_t item;
      int position = events.size();
      item.due = due;
      item.data = data;
      for (int i = 0; i < events.size(); i++)
        if (events[i].due > due) begin
          position = i;
          break;
        end
      events.insert(position, item);
    endfunction

    function void end_wave(int q, int w, longint now);
      int id = q * WAVES + w;
      if (!wave_here[id] || saving[id]) return;
      end_at[id] = -1;
      schedule_event(now, slot_free_event(SF_ENDED, q, w, wave_unit[id], wave_slot[id]));
      free_slot(id);
      ended_cycle[id] = now;
      ended_count++;
    endfunction

    // A wave marked in end_in_save takes its save command and sends nothing until the test ends it here.
    function void end_saving_wave(int q, int w, longint now);
      int id = q * WAVES + w;
      if (!wave_here[id] || !saving[id]) begin
        bench_fail($sformatf("q%0d w%0d has no save command to end", q, w));
        return;
      end
      end_in_save[id] = 0;
      schedule_event(now, slot_free_event(SF_ENDED, q, w, wave_unit[id], wave_slot[id]));
      free_slot(id);
      ended_cycle[id] = now;
      ended_count++;
    endfunction

    function void free_slot(int id);
      ended_unit[id] = wave_unit[id];
      ended_slot[id] = wave_slot[id];
      ended_cycle[id] = -1000;
      occupant[wave_unit[id]][wave_slot[id]] = -1;
      wave_here[id] = 0;
      saving[id] = 0;
    endfunction

    function void take_command(bit [63:0] data, longint now);
      command_t command = decode_command(data);
      int id = command.queue * WAVES + command.wave;
      command_credits.consume(now);
      if (command.unit >= UNITS) begin
        bench_fail($sformatf("command %h names unit %0d", data, command.unit));
        return;
      end
      if (command.op == OP_LAUNCH || command.op == OP_RESTORE) begin
        if (occupant[command.unit][command.slot] >= 0)
          bench_fail($sformatf("unit %0d slot %0d given twice (held by q%0d w%0d)", command.unit, command.slot,
                               occupant[command.unit][command.slot] / WAVES, occupant[command.unit][command.slot] % WAVES));
        if (wave_here[id])
          bench_fail($sformatf("q%0d w%0d started while already running", command.queue, command.wave));
        occupant[command.unit][command.slot] = id;
        wave_here[id] = 1;
        wave_unit[id] = command.unit;
        wave_slot[id] = command.slot;
        saving[id] = 0;
        end_at[id] = -1;
        if (command.op == OP_RESTORE && command.lines > 0) begin
          restoring[id] = 1;
          restore_handle_wave[command.handle] = id;
          restore_next[command.handle] = 0;
          restore_lines[command.handle] = command.lines;
          restored_count++;
        end else begin
          restoring[id] = 0;
          if (command.op == OP_LAUNCH) launched_count++;
          else restored_count++;
          plan_end(id, now);
        end
      end else if (command.op == OP_SAVE) begin
        // a save command that crosses the wave's ended event asks for nothing
        if (!wave_here[id] && ended_cycle[id] >= now - crossing_window && ended_unit[id] == command.unit &&
            ended_slot[id] == command.slot)
          return;
        if (!wave_here[id] || wave_unit[id] != command.unit || wave_slot[id] != command.slot) begin
          bench_fail($sformatf("save command for q%0d w%0d at unit %0d slot %0d, which it does not hold",
                               command.queue, command.wave, command.unit, command.slot));
          return;
        end
        if (saving[id]) bench_fail($sformatf("second save command for q%0d w%0d", command.queue, command.wave));
        end_at[id] = -1;
        if (end_on_save[id] || (cross_percent > 0 && $urandom_range(99) < cross_percent)) begin
          end_on_save[id] = 0;
          schedule_event(now, slot_free_event(SF_ENDED, command.queue, command.wave, command.unit, command.slot));
          free_slot(id);
          ended_count++;
        end else if (end_in_save[id]) begin
          saving[id] = 1;
          lines_to_send[id] = 0;
        end else begin
          saving[id] = 1;
          lines_to_send[id] = command.lines;
          for (int i = 0; i < command.lines; i++) begin
            save_line_t line;
            line.tag = line_tag(command.handle, i);
            line.wave_id = id;
            save_lines.push_back(line);
          end
          if (command.lines == 0) begin
            schedule_event(now, slot_free_event(SF_SAVED, command.queue, command.wave, command.unit, command.slot));
            free_slot(id);
            saved_count++;
          end
        end
      end
    endfunction

    function void plan_end(int id, longint now);
      if (end_max > 0) begin
        end_at[id] = now + longint'($urandom_range(end_max, end_min));
        planned.push_back(id);
      end
    endfunction

    function void take_restore_line(bit [19:0] tag, longint now);
      int handle = int'(tag[19:10]);
      int index = int'(tag[9:0]);
      int id;
      restore_credits.consume(now);
      if (!restore_handle_wave.exists(handle)) begin
        bench_fail($sformatf("restore line %05h for no restoring wave", tag));
        return;
      end
      id = restore_handle_wave[handle];
      if (index != restore_next[handle])
        bench_fail($sformatf("restore line %05h out of order, expected index %0d", tag, restore_next[handle]));
      restore_next[handle]++;
      if (restore_next[handle] >= restore_lines[handle]) begin
        restore_handle_wave.delete(handle);
        restore_next.delete(handle);
        restore_lines.delete(handle);
        restoring[id] = 0;
        plan_end(id, now);
      end
    endfunction

    // pick the next save line, random among waves and lines unless in order, and none of a held queue
    function bit next_save_line(output save_line_t line);
      int pick;
      int free[$];
      if (save_lines.size() == 0) return 0;
      if (hold_queue == 0) begin
        pick = in_order ? 0 : $urandom_range(save_lines.size() - 1);
      end else begin
        foreach (save_lines[i]) if (!hold_queue[save_lines[i].wave_id / WAVES]) free.push_back(i);
        if (free.size() == 0) return 0;
        pick = in_order ? free[0] : free[$urandom_range(free.size() - 1)];
      end
      line = save_lines[pick];
      save_lines.delete(pick);
      return 1;
    endfunction

    function bit [63:0] next_token();
      token_serial++;
      return {16'h5A1E, token_serial[47:0]};
    endfunction
  endclass

  typedef struct {
    longint due;
    line_t data;
  } read_return_t;

  class fabric_model;
    credit_source write_credits;
    credit_source request_credits;
    int read_credits;
    int latency = 200;
    read_return_t returns[$];
    line_t memory[bit [41:0]];
    int writes;
    int reads;

    function new();
      write_credits = new("mf_wr", 128);
      request_credits = new("mf_rq", 128);
      write_credits.return_delay = 2;
      reset();
    endfunction

    function void reset();
      write_credits.reset();
      request_credits.reset();
      read_credits = 0;
      returns.delete();
    endfunction

    function void take_write(bit [47:0] address, line_t data, longint now);
      write_credits.consume(now);
      if (address[5:0] != 0) bench_fail($sformatf("write address %h not line aligned", address));
      memory[address[47:6]] = data;
      writes++;
    endfunction

    // the read is answered with the latest earlier write; the credit comes back with the data
    function void take_request(bit [47:0] address, longint now);
      read_return_t item;
      bit [41:0] line = address[47:6];
      if (request_credits.held_by_block <= 0) bench_fail("mf_rq transfer without a credit");
      request_credits.held_by_block--;
      item.due = now + latency;
      item.data = memory.exists(line) ? memory[line] : memory_default(line);
      returns.push_back(item);
      reads++;
    endfunction

    function bit next_return(longint now, output line_t data);
      if (returns.size() == 0 || returns[0].due > now || read_credits == 0) return 0;
      data = returns.pop_front().data;
      read_credits--;
      request_credits.returns_held++;
      return 1;
    endfunction
  endclass

endpackage
