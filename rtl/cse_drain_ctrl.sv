module cse_drain_ctrl #(
  parameter int GANG_WIDTH = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  // gang requests
  input  logic          qs_gang_valid,
  output logic          qs_gang_ready,
  input  logic [63:0]   qs_gang_data,

  // slot-free events
  input  logic          se_sf_valid,
  input  logic [31:0]   se_sf_data,

  // limits
  input  logic [9:0]    gang_drain_limit,
  input  logic [4:0]    queue_drain_limit,
  input  logic [23:0]   drain_time_limit,

  // membership copy
  input  logic [63:0]   queue_enable,
  input  logic [255:0]  queue_gang,

  // restore context load
  output logic          restore_load_valid,
  input  logic          restore_load_ready,
  output logic [3:0]    restore_load_gang,
  output logic          restore_load_saved,

  // outcome of a restore load, and started waves
  input  logic          refuse_valid,
  input  logic [3:0]    refuse_gang,
  input  logic [3:0]    refuse_code,
  input  logic          grant_valid,
  input  logic [3:0]    grant_gang,
  input  logic          start_valid,
  input  logic [5:0]    start_queue,
  input  logic [3:0]    start_wave,
  input  logic          start_restore,
  input  logic          restored_valid,
  input  logic [3:0]    restored_gang,

  // freed slots
  output logic          slot_return_valid,
  output logic [5:0]    slot_return_unit,
  output logic [4:0]    slot_return_slot,

  // save context
  output logic          save_load_valid,
  input  logic          save_load_ready,
  output logic [3:0]    save_load_gang,
  output logic [63:0]   save_load_queues,
  input  logic          save_drained,
  output logic          save_unload,
  output logic          retire_valid,
  output logic [5:0]    retire_queue,
  output logic [3:0]    retire_wave,
  input  logic          save_wave_valid,
  output logic          save_wave_ready,
  input  logic          save_wave_live,
  input  logic [3:0]    save_wave_member,
  input  logic [3:0]    save_wave_number,
  input  logic [5:0]    save_wave_queue,
  input  logic [41:0]   save_wave_base,
  input  logic [3:0]    save_wave_priority,
  input  logic [5:0]    save_wave_unit,
  input  logic [4:0]    save_wave_slot,
  input  logic [9:0]    save_wave_lines,

  // save commands to the command pipeline
  output logic          save_command_valid,
  input  logic          save_command_accept,
  output logic [5:0]    save_command_unit,
  output logic [4:0]    save_command_slot,
  output logic [5:0]    save_command_queue,
  output logic [3:0]    save_command_wave,
  output logic [9:0]    save_command_handle,
  output logic [9:0]    save_command_lines,
  output logic [3:0]    save_command_priority,

  // save offset write-back
  output logic          write_valid,
  input  logic          write_ready,
  output logic [5:0]    write_queue,
  output logic [3:0]    write_wave,
  output logic [63:0]   write_data,

  // line-address table of the save mover
  output logic          table_valid,
  output logic [2:0]    table_op,
  output logic          table_buffer,
  output logic [7:0]    table_index,
  output logic [41:0]   table_base,
  output logic [13:0]   table_offset,
  output logic [9:0]    table_lines,
  input  logic [1:0]    table_idle,

  // status
  output logic [15:0]   gang_idle,
  output logic [159:0]  gang_status,
  output logic [1023:0] queue_live,
  output logic [1023:0] queue_saved,

  // errors: gang requests, slot-free events, refused gangs
  output logic [2:0]    error_valid,
  output logic [11:0]   error_code,
  output logic [95:0]   error_info,
  output logic          gang_saved_event,
  output logic          gang_idle_event
);

  import cse_pkg::*;

  localparam int GANGS = NUM_GANGS;

  localparam logic [2:0] TABLE_OPEN = 3'd0;
  localparam logic [2:0] TABLE_MEMBER = 3'd1;
  localparam logic [2:0] TABLE_WAVE = 3'd2;
  localparam logic [2:0] TABLE_CANCEL = 3'd3;
  localparam logic [2:0] TABLE_CLOSE = 3'd4;

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign qs_gang_ready = local_rst_n;

  // port registers
  logic          request_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  gang_request_t request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          event_valid;
  slot_free_t    free_event;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      request_valid <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      request_valid <= qs_gang_valid;
      event_valid <= se_sf_valid;
    end
  end

  always_ff @(posedge clk) begin
    request <= gang_request_t'(qs_gang_data);
    free_event <= slot_free_t'(se_sf_data);
  end

  // gang state
  gang_state_t      state [GANGS];
  logic [GANGS-1:0] held_resume;
  logic [GANGS-1:0] held_suspend;
  logic [GANGS-1:0] was_saved;
  logic [GANGS-1:0] drain_armed;
  logic [23:0]      slice [GANGS];
  logic [23:0]      timer [GANGS];
  logic [7:0]       gang_total [GANGS];

  // decoded membership
  logic [3:0]       gang_of [64];
  logic [GANGS-1:0] member_of [64];

  always_comb begin
    for (int queue = 0; queue < 64; queue++) begin
      gang_of[queue] = queue_gang[queue*4 +: 4];
      for (int gang = 0; gang < GANGS; gang++)
        member_of[queue][gang] = queue_enable[queue] && gang_of[queue] == 4'(gang);
    end
  end

  // request decode
  logic       request_bad;
  logic [3:0] request_gang;
  logic       request_resume;
  logic       request_suspend;
  logic       request_error;

  logic [GANGS-1:0] resume_direct;
  logic [GANGS-1:0] resume_hold;
  logic [GANGS-1:0] suspend_hold;
  logic [GANGS-1:0] suspend_accept;

  assign request_gang = request.gang[3:0];
  assign request_bad = !(request.op == GANG_OP_RESUME || request.op == GANG_OP_SUSPEND) || request.gang[5:4] != 2'b00 || (request.op == GANG_OP_RESUME && request.slice == '0);
  assign request_resume = request_valid && !request_bad && request.op == GANG_OP_RESUME;
  assign request_suspend = request_valid && !request_bad && request.op == GANG_OP_SUSPEND;

  always_comb begin
    resume_direct = '0;
    resume_hold = '0;
    suspend_hold = '0;
    suspend_accept = '0;
    for (int gang = 0; gang < GANGS; gang++) begin
      if (request_resume && request_gang == 4'(gang) && !held_resume[gang]) begin
        resume_direct[gang] = state[gang] == GANG_IDLE || state[gang] == GANG_SAVED;
        resume_hold[gang] = state[gang] == GANG_DRAINING || state[gang] == GANG_SAVING;
      end
      if (request_suspend && request_gang == 4'(gang) && !held_suspend[gang]) begin
        suspend_accept[gang] = state[gang] == GANG_RUNNING || state[gang] == GANG_PENDING || state[gang] == GANG_RESTORING;
        suspend_hold[gang] = suspend_accept[gang];
      end
    end
  end

  assign request_error = request_valid && (request_bad || (resume_direct | resume_hold | suspend_accept) == '0);

  // slot-free event, first stage
  logic [5:0]  event_queue;
  logic [3:0]  event_wave;
  logic [3:0]  event_gang;
  logic [15:0] event_live_row;
  logic [15:0] event_flight_row;
  logic        event_live;
  logic        event_in_flight;
  logic        event_error;
  logic        event_retire;
  logic        event_cancel;
  logic        commit;
  logic        commit_hit;

  logic [15:0] live [64];
  logic [15:0] saved [64];
  logic [15:0] in_flight [64];
  logic [4:0]  live_count [64];

  assign event_queue = free_event.queue;
  assign event_wave = free_event.wave;
  assign event_gang = gang_of[event_queue];
  assign event_live_row = live[event_queue];
  assign event_flight_row = in_flight[event_queue];
  assign commit_hit = commit && save_wave_queue == event_queue && save_wave_number == event_wave;
  assign event_live = event_live_row[event_wave];
  assign event_in_flight = event_flight_row[event_wave] || commit_hit;
  assign event_error = event_valid && (!event_live || (free_event.kind == SF_SAVED && !event_in_flight));
  assign event_retire = event_valid && !event_error;
  assign event_cancel = event_retire && free_event.kind == SF_ENDED && event_in_flight;

  // save position of each queue, for cancels
  logic       table_select;
  logic       queue_buffer [64];
  logic [3:0] queue_member [64];

  // registered retire, to the save context and for the commit check
  always_ff @(posedge clk) begin
    if (!local_rst_n)
      retire_valid <= 1'b0;
    else
      retire_valid <= event_retire;
  end

  always_ff @(posedge clk) begin
    retire_queue <= event_queue;
    retire_wave <= event_wave;
  end

  // slot return
  always_ff @(posedge clk) begin
    if (!local_rst_n)
      slot_return_valid <= 1'b0;
    else
      slot_return_valid <= event_retire && free_event.unit < 6'(NUM_UNITS);
  end

  always_ff @(posedge clk) begin
    slot_return_unit <= free_event.unit;
    slot_return_slot <= free_event.slot;
  end

  // cancel of a crossed save command
  logic       cancel_pending;
  logic       cancel_buffer;
  logic [7:0] cancel_index;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      cancel_pending <= 1'b0;
    else
      cancel_pending <= event_cancel;
  end

  always_ff @(posedge clk) begin
    cancel_buffer <= queue_buffer[event_queue];
    cancel_index <= {queue_member[event_queue], event_wave};
  end

  // wave bits and live counts
  logic [5:0] start_gang_queue;
  logic [3:0] start_gang;

  assign start_gang_queue = start_queue;
  assign start_gang = gang_of[start_gang_queue];

  logic [15:0] start_onehot;
  logic [15:0] retire_onehot;
  logic [15:0] commit_onehot;

  assign start_onehot = 16'(1) << start_wave;
  assign retire_onehot = 16'(1) << event_wave;
  assign commit_onehot = 16'(1) << save_wave_number;

  for (genvar queue = 0; queue < 64; queue++) begin : g_queue
    logic [15:0] start_bits;
    logic [15:0] retire_bits;
    logic [15:0] commit_bits;
    logic        start_here;
    logic        retire_here;

    assign start_here = start_valid && start_queue == 6'(queue);
    assign retire_here = event_retire && event_queue == 6'(queue);
    assign start_bits = start_here ? start_onehot : '0;
    assign retire_bits = retire_here ? retire_onehot : '0;
    assign commit_bits = commit && save_wave_queue == 6'(queue) ? commit_onehot : '0;

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        live[queue] <= '0;
        saved[queue] <= '0;
        in_flight[queue] <= '0;
        live_count[queue] <= '0;
      end else begin
        live[queue] <= (live[queue] | start_bits) & ~retire_bits;
        if (free_event.kind == SF_SAVED)
          saved[queue] <= (saved[queue] | retire_bits) & ~(start_restore ? start_bits : '0);
        else
          saved[queue] <= saved[queue] & ~(start_restore ? start_bits : '0);
        in_flight[queue] <= (in_flight[queue] | commit_bits) & ~retire_bits;
        live_count[queue] <= live_count[queue] + 5'(start_here) - 5'(retire_here);
      end
    end

    always_ff @(posedge clk) begin
      if (commit && save_wave_queue == 6'(queue)) begin
        queue_buffer[queue] <= table_select;
        queue_member[queue] <= save_wave_member;
      end
    end

    assign queue_live[queue*16 +: 16] = live[queue];
    assign queue_saved[queue*16 +: 16] = saved[queue];
  end

  // decision at expiry
  logic [GANGS-1:0] expire;
  logic [GANGS-1:0] gang_over;
  logic [GANGS-1:0] any_save;
  logic [63:0]      queue_save;
  logic [63:0]      queue_drain;

  always_comb begin
    for (int gang = 0; gang < GANGS; gang++) begin
      expire[gang] = state[gang] == GANG_RUNNING && (timer[gang] == '0 || held_suspend[gang]);
      gang_over[gang] = {2'b00, gang_total[gang]} > gang_drain_limit;
    end
  end

  always_comb begin
    for (int queue = 0; queue < 64; queue++) begin
      logic expiring;
      logic over;
      expiring = queue_enable[queue] && expire[gang_of[queue]];
      over = live_count[queue] > queue_drain_limit || gang_over[gang_of[queue]];
      queue_save[queue] = expiring && over;
      queue_drain[queue] = expiring && !over;
    end
  end

  always_comb begin
    for (int gang = 0; gang < GANGS; gang++) begin
      any_save[gang] = 1'b0;
      for (int queue = 0; queue < 64; queue++)
        if (member_of[queue][gang] && queue_save[queue])
          any_save[gang] = 1'b1;
    end
  end

  // drain time limit
  logic [23:0]      drain_time_start;
  logic [GANGS-1:0] drain_timeout;
  logic [63:0]      timeout_save;
  logic [63:0]      timeout_clear;
  logic [GANGS-1:0] timeout_any;
  logic [63:0]      save_mark;
  logic [63:0]      drain_mark;

  always_ff @(posedge clk) begin
    drain_time_start <= drain_time_limit == '0 ? '0 : drain_time_limit - 1'b1;
  end

  always_comb begin
    for (int gang = 0; gang < GANGS; gang++)
      drain_timeout[gang] = (state[gang] == GANG_DRAINING || state[gang] == GANG_SAVING) && drain_armed[gang] && timer[gang] == '0;
    for (int queue = 0; queue < 64; queue++) begin
      timeout_clear[queue] = queue_enable[queue] && drain_timeout[gang_of[queue]];
      timeout_save[queue] = timeout_clear[queue] && drain_mark[queue] && live_count[queue] != '0;
    end
    for (int gang = 0; gang < GANGS; gang++) begin
      timeout_any[gang] = 1'b0;
      for (int queue = 0; queue < 64; queue++)
        if (member_of[queue][gang] && timeout_save[queue])
          timeout_any[gang] = 1'b1;
    end
  end

  // save requests in order of expiry
  logic [GANGS-1:0] save_request;
  logic [GANGS-1:0] save_set;
  logic [GANGS-1:0] save_older [GANGS];
  logic [GANGS-1:0] save_first;
  logic [3:0]       save_gang_pick;
  logic             save_take;
  logic [63:0]      save_taken;

  assign save_set = (expire & any_save) | (drain_timeout & timeout_any);

  always_comb begin
    save_gang_pick = '0;
    for (int gang = 0; gang < GANGS; gang++) begin
      save_first[gang] = save_request[gang] && (save_older[gang] & save_request) == '0;
      if (save_first[gang])
        save_gang_pick = save_gang_pick | 4'(gang);
    end
  end

  always_ff @(posedge clk) begin
    for (int gang = 0; gang < GANGS; gang++)
      if (save_set[gang] && (!save_request[gang] || (save_take && save_gang_pick == 4'(gang))))
        save_older[gang] <= save_request | (save_set & ((16'(1) << gang) - 1'b1));
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      save_request <= '0;
    else
      save_request <= (save_request & ~(save_take ? 16'(1) << save_gang_pick : '0)) | save_set;
  end

  always_comb begin
    for (int queue = 0; queue < 64; queue++)
      save_taken[queue] = save_take && member_of[queue][save_gang_pick] && save_mark[queue];
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      save_mark <= '0;
      drain_mark <= '0;
    end else begin
      save_mark <= (save_mark & ~save_taken) | queue_save | timeout_save;
      drain_mark <= (drain_mark & ~timeout_clear & ~queue_save) | queue_drain;
    end
  end

  // pending resumes in order
  logic [GANGS-1:0] pending_request;
  logic [GANGS-1:0] pending_set;
  logic [GANGS-1:0] pending_older [GANGS];
  logic [GANGS-1:0] pending_first;
  logic [3:0]       pending_pick;
  logic             pending_take;

  always_comb begin
    pending_pick = '0;
    for (int gang = 0; gang < GANGS; gang++) begin
      pending_first[gang] = pending_request[gang] && (pending_older[gang] & pending_request) == '0;
      if (pending_first[gang])
        pending_pick = pending_pick | 4'(gang);
    end
  end

  assign restore_load_valid = pending_request != '0;
  assign restore_load_gang = pending_pick;
  assign restore_load_saved = was_saved[pending_pick];
  assign pending_take = restore_load_valid && restore_load_ready;

  always_ff @(posedge clk) begin
    for (int gang = 0; gang < GANGS; gang++)
      if (pending_set[gang])
        pending_older[gang] <= pending_request | (pending_set & ((16'(1) << gang) - 1'b1));
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      pending_request <= '0;
    else
      pending_request <= (pending_request & ~(pending_take ? 16'(1) << pending_pick : '0)) | pending_set;
  end

  // save sequencer
  logic       sequencer_active;
  logic [3:0] sequencer_gang;
  logic [1:0] buffer_busy;
  logic [1:0] buffer_closed;
  logic [3:0] buffer_gang [2];
  logic [1:0] buffer_guard [2];
  logic       announced;
  logic [3:0] announced_member;
  logic [13:0] running_offset;
  logic       wave_retired;
  logic       wave_skip;
  logic       member_step;
  logic       close_step;
  logic       open_step;

  assign wave_retired = retire_valid && retire_queue == save_wave_queue && retire_wave == save_wave_number;
  assign wave_skip = sequencer_active && save_wave_valid && (!save_wave_live || wave_retired);
  assign member_step = sequencer_active && save_wave_valid && !wave_skip && !cancel_pending && (!announced || announced_member != save_wave_member);
  assign save_command_valid = sequencer_active && save_wave_valid && !wave_skip && !cancel_pending && announced && announced_member == save_wave_member && !write_valid;
  assign commit = save_command_valid && save_command_accept;
  assign save_wave_ready = wave_skip || commit;
  assign close_step = sequencer_active && save_drained && !cancel_pending;
  assign save_unload = close_step;

  assign save_load_valid = !sequencer_active && save_request != '0 && !buffer_busy[table_select] && !cancel_pending;
  assign save_load_gang = save_gang_pick;
  assign save_take = save_load_valid && save_load_ready;
  assign open_step = save_take;

  always_comb begin
    for (int queue = 0; queue < 64; queue++)
      save_load_queues[queue] = member_of[queue][save_gang_pick] && save_mark[queue];
  end

  assign save_command_unit = save_wave_unit;
  assign save_command_slot = save_wave_slot;
  assign save_command_queue = save_wave_queue;
  assign save_command_wave = save_wave_number;
  assign save_command_handle = {table_select, 1'b0, save_wave_member, save_wave_number};
  assign save_command_lines = save_wave_lines;
  assign save_command_priority = save_wave_priority;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      sequencer_active <= 1'b0;
      table_select <= 1'b0;
      announced <= 1'b0;
    end else begin
      if (open_step) begin
        sequencer_active <= 1'b1;
        announced <= 1'b0;
      end else if (close_step) begin
        sequencer_active <= 1'b0;
        table_select <= !table_select;
      end
      if (member_step)
        announced <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_step)
      sequencer_gang <= save_gang_pick;
    if (member_step) begin
      announced_member <= save_wave_member;
      running_offset <= '0;
    end else if (commit) begin
      running_offset <= running_offset + 14'(save_wave_lines);
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        buffer_busy[buffer] <= 1'b0;
        buffer_closed[buffer] <= 1'b0;
        buffer_guard[buffer] <= '0;
      end else if (open_step && table_select == 1'(buffer)) begin
        buffer_busy[buffer] <= 1'b1;
        buffer_closed[buffer] <= 1'b0;
        buffer_guard[buffer] <= 2'd3;
      end else begin
        if (buffer_guard[buffer] != '0)
          buffer_guard[buffer] <= buffer_guard[buffer] - 1'b1;
        if (close_step && table_select == 1'(buffer))
          buffer_closed[buffer] <= 1'b1;
        if (buffer_closed[buffer] && table_idle[buffer] && buffer_guard[buffer] == '0)
          buffer_busy[buffer] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (open_step && table_select == 1'(buffer))
        buffer_gang[buffer] <= save_gang_pick;
    end
  end

  // table commands
  always_ff @(posedge clk) begin
    if (!local_rst_n)
      table_valid <= 1'b0;
    else
      table_valid <= cancel_pending || open_step || member_step || commit || close_step;
  end

  always_ff @(posedge clk) begin
    table_buffer <= table_select;
    table_index <= {save_wave_member, save_wave_number};
    table_base <= save_wave_base;
    table_offset <= running_offset;
    table_lines <= save_wave_lines;
    if (cancel_pending) begin
      table_op <= TABLE_CANCEL;
      table_buffer <= cancel_buffer;
      table_index <= cancel_index;
    end else if (open_step) begin
      table_op <= TABLE_OPEN;
    end else if (member_step) begin
      table_op <= TABLE_MEMBER;
      table_index <= {4'b0000, save_wave_member};
    end else if (close_step) begin
      table_op <= TABLE_CLOSE;
    end else begin
      table_op <= TABLE_WAVE;
    end
  end

  // save offset write-back, built from raw fields
  list_entry_t write_entry;

  always_comb begin
    write_entry = '0;
    write_entry.unit = save_wave_unit;
    write_entry.slot = save_wave_slot;
    write_entry.lines = save_wave_lines;
    write_entry.offset = running_offset;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      write_valid <= 1'b0;
    else if (commit)
      write_valid <= 1'b1;
    else if (write_ready)
      write_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      write_queue <= save_wave_queue;
      write_wave <= save_wave_number;
      write_data <= write_entry;
    end
  end

  // saves still open for each gang
  logic [GANGS-1:0] save_busy;

  always_comb begin
    for (int gang = 0; gang < GANGS; gang++)
      save_busy[gang] = save_request[gang] || (sequencer_active && sequencer_gang == 4'(gang)) || (buffer_busy[0] && buffer_gang[0] == 4'(gang)) || (buffer_busy[1] && buffer_gang[1] == 4'(gang));
  end

  // gang totals
  logic [3:0] retire_gang;

  assign retire_gang = event_gang;

  // slice of a restored gang
  logic [23:0] restored_slice;

  assign restored_slice = slice[restored_gang] - 1'b1;

  // gang state
  logic [GANGS-1:0] became_saved;
  logic [GANGS-1:0] became_idle;

  for (genvar gang = 0; gang < GANGS; gang++) begin : g_gang
    logic grant_here;
    logic refuse_here;
    logic restored_here;
    logic rest_reached;
    logic hold_resume;

    assign grant_here = grant_valid && grant_gang == 4'(gang);
    assign refuse_here = refuse_valid && refuse_gang == 4'(gang);
    assign restored_here = restored_valid && restored_gang == 4'(gang);
    assign hold_resume = held_resume[gang] || resume_hold[gang];
    assign rest_reached = (state[gang] == GANG_DRAINING && !drain_timeout[gang] && gang_total[gang] == '0) || (state[gang] == GANG_SAVING && !save_busy[gang] && gang_total[gang] == '0);
    assign pending_set[gang] = resume_direct[gang] || (rest_reached && hold_resume);
    assign became_saved[gang] = state[gang] == GANG_SAVING && rest_reached;
    assign became_idle[gang] = state[gang] == GANG_DRAINING && rest_reached;

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        state[gang] <= GANG_IDLE;
        held_resume[gang] <= 1'b0;
        held_suspend[gang] <= 1'b0;
        drain_armed[gang] <= 1'b0;
      end else begin
        case (state[gang])
          GANG_IDLE, GANG_SAVED: begin
            if (resume_direct[gang])
              state[gang] <= GANG_PENDING;
          end
          GANG_PENDING: begin
            if (refuse_here) begin
              state[gang] <= was_saved[gang] ? GANG_SAVED : GANG_IDLE;
              held_suspend[gang] <= 1'b0;
            end else if (grant_here) begin
              state[gang] <= GANG_RESTORING;
            end
          end
          GANG_RESTORING: begin
            if (restored_here)
              state[gang] <= GANG_RUNNING;
          end
          GANG_RUNNING: begin
            if (expire[gang]) begin
              state[gang] <= any_save[gang] ? GANG_SAVING : GANG_DRAINING;
              held_suspend[gang] <= 1'b0;
              drain_armed[gang] <= 1'b1;
            end
          end
          default: begin
            if (drain_timeout[gang])
              drain_armed[gang] <= 1'b0;
            if (drain_timeout[gang] && timeout_any[gang])
              state[gang] <= GANG_SAVING;
            else if (rest_reached)
              state[gang] <= hold_resume ? GANG_PENDING : (state[gang] == GANG_SAVING ? GANG_SAVED : GANG_IDLE);
          end
        endcase
        if (suspend_hold[gang] && !expire[gang] && !refuse_here)
          held_suspend[gang] <= 1'b1;
        if (rest_reached)
          drain_armed[gang] <= 1'b0;
        if (rest_reached)
          held_resume[gang] <= 1'b0;
        else if (resume_hold[gang])
          held_resume[gang] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (resume_direct[gang] || resume_hold[gang])
        slice[gang] <= request.slice;
      if (resume_direct[gang])
        was_saved[gang] <= state[gang] == GANG_SAVED;
      else if (rest_reached && hold_resume)
        was_saved[gang] <= state[gang] == GANG_SAVING;
    end

    // time slice, then drain timer
    always_ff @(posedge clk) begin
      if (!local_rst_n)
        timer[gang] <= '0;
      else if (state[gang] == GANG_RESTORING && restored_here)
        timer[gang] <= restored_slice;
      else if (expire[gang])
        timer[gang] <= drain_time_start;
      else if (timer[gang] != '0 && (state[gang] == GANG_RUNNING || drain_armed[gang]))
        timer[gang] <= timer[gang] - 1'b1;
    end

    always_ff @(posedge clk) begin
      if (!local_rst_n)
        gang_total[gang] <= '0;
      else
        gang_total[gang] <= gang_total[gang] + 8'(start_valid && start_gang == 4'(gang)) - 8'(event_retire && retire_gang == 4'(gang));
    end

    assign gang_idle[gang] = state[gang] == GANG_IDLE;
    assign gang_status[gang*10 +: 10] = {held_suspend[gang], held_resume[gang], 5'b00000, state[gang]};
  end

  // errors and events
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      error_valid <= '0;
      gang_saved_event <= 1'b0;
      gang_idle_event <= 1'b0;
    end else begin
      error_valid <= {refuse_valid, event_error, request_error};
      gang_saved_event <= became_saved != '0;
      gang_idle_event <= became_idle != '0;
    end
  end

  always_ff @(posedge clk) begin
    error_code <= {refuse_code, ERR_SLOT_FREE, ERR_GANG_REQUEST};
    error_info[31:0] <= request[31:0];
    error_info[63:32] <= free_event;
    error_info[95:64] <= {slice[refuse_gang], 2'b00, refuse_gang, GANG_OP_RESUME};
  end

endmodule
