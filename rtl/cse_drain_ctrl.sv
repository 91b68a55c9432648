module cse_drain_ctrl #(
  parameter int GANG_WIDTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_enable,
  input  logic          scan_en,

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
  input  logic          launched_valid,
  input  logic [3:0]    launched_gang,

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
  localparam int QUEUES = NUM_QUEUES;
  localparam int WAVES = WAVES_PER_QUEUE;

  localparam logic [2:0] TABLE_OPEN = 3'd0;
  localparam logic [2:0] TABLE_MEMBER = 3'd1;
  localparam logic [2:0] TABLE_WAVE = 3'd2;
  localparam logic [2:0] TABLE_CANCEL = 3'd3;
  localparam logic [2:0] TABLE_CLOSE = 3'd4;

  function automatic logic [GANGS-1:0] lowest_gang(input logic [GANGS-1:0] value);
    logic [GANGS-1:0] below;
    below = value << 1;
    for (int step = 1; step < GANGS; step = step * 2)
      below = below | (below << step);
    return value & ~below;
  endfunction

  function automatic logic [3:0] gang_number(input logic [GANGS-1:0] onehot);
    logic [3:0] number;
    number = '0;
    for (int gang = 0; gang < GANGS; gang++)
      if (onehot[gang])
        number = number | 4'(gang);
    return number;
  endfunction

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    qs_gang_ready <= port_enable;
  end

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
      request_valid <= qs_gang_valid && qs_gang_ready;
      event_valid <= se_sf_valid;
    end
  end

  always_ff @(posedge clk) begin
    request <= gang_request_t'(qs_gang_data);
    free_event <= slot_free_t'(se_sf_data);
  end

  // started waves and the limits, registered
  logic        started_valid;
  logic [5:0]  started_queue;
  logic [3:0]  started_wave;
  logic        started_restore;
  logic [9:0]  gang_limit;
  logic [4:0]  queue_limit;
  logic [23:0] drain_time;
  logic [23:0] drain_time_start;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      started_valid <= 1'b0;
    else
      started_valid <= start_valid;
  end

  always_ff @(posedge clk) begin
    started_queue <= start_queue;
    started_wave <= start_wave;
    started_restore <= start_restore;
    gang_limit <= gang_drain_limit;
    queue_limit <= queue_drain_limit;
    drain_time <= drain_time_limit;
    drain_time_start <= drain_time == '0 ? '0 : drain_time - 1'b1;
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
  logic [3:0]       gang_of [QUEUES];
  logic [GANGS-1:0] member_of [QUEUES];

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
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
  logic [GANGS-1:0] suspend_now;

  assign request_gang = request.gang[3:0];
  assign request_bad = !(request.op == GANG_OP_RESUME || request.op == GANG_OP_SUSPEND) || request.gang[5:4] != 2'b00 || (request.op == GANG_OP_RESUME && request.slice == '0);
  assign request_resume = request_valid && !request_bad && request.op == GANG_OP_RESUME;
  assign request_suspend = request_valid && !request_bad && request.op == GANG_OP_SUSPEND;

  always_comb begin
    resume_direct = '0;
    resume_hold = '0;
    suspend_hold = '0;
    for (int gang = 0; gang < GANGS; gang++) begin
      suspend_now[gang] = request_suspend && request_gang == 4'(gang);
      if (request_resume && request_gang == 4'(gang) && !held_resume[gang]) begin
        resume_direct[gang] = state[gang] == GANG_IDLE || state[gang] == GANG_SAVED;
        resume_hold[gang] = state[gang] == GANG_DRAINING || state[gang] == GANG_SAVING;
      end
      if (request_suspend && request_gang == 4'(gang) && !held_suspend[gang])
        suspend_hold[gang] = state[gang] == GANG_RUNNING || state[gang] == GANG_PENDING || state[gang] == GANG_RESTORING;
    end
  end

  assign request_error = request_valid && (request_bad || (resume_direct | resume_hold | suspend_hold) == '0);

  // save command offer, loaded from the context stream
  logic        offer_valid;
  logic [5:0]  offer_unit;
  logic [4:0]  offer_slot;
  logic [5:0]  offer_queue;
  logic [3:0]  offer_wave;
  logic [3:0]  offer_member;
  logic [9:0]  offer_lines;
  logic [3:0]  offer_priority;

  // wave bits and live counts
  logic [WAVES-1:0] live [QUEUES];
  logic [WAVES-1:0] saved [QUEUES];
  logic [WAVES-1:0] in_flight [QUEUES];
  logic [4:0]       live_count [QUEUES];

  // slot-free event check, one row of each array picked by AND-OR
  logic [QUEUES-1:0] event_row;
  logic [WAVES-1:0]  event_column;
  logic [WAVES-1:0]  event_live_row;
  logic [WAVES-1:0]  event_flight_row;
  logic [3:0]        event_gang;
  logic              event_live;
  logic              event_in_flight;
  logic              event_error;
  logic              event_retire;
  logic              event_cancel;
  logic              commit;
  logic              open_step;

  always_comb begin
    event_live_row = '0;
    event_flight_row = '0;
    event_gang = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      event_row[queue] = free_event.queue == 6'(queue);
      event_live_row = event_live_row | (live[queue] & {WAVES{event_row[queue]}});
      event_flight_row = event_flight_row | (in_flight[queue] & {WAVES{event_row[queue]}});
      event_gang = event_gang | (gang_of[queue] & {4{event_row[queue]}});
    end
    for (int wave = 0; wave < WAVES; wave++)
      event_column[wave] = free_event.wave == 4'(wave);
  end

  assign event_live = (event_live_row & event_column) != '0;
  assign event_in_flight = (event_flight_row & event_column) != '0;
  assign event_error = event_valid && (!event_live || (free_event.kind == SF_SAVED && !event_in_flight));
  assign event_retire = event_valid && !event_error;
  assign event_cancel = event_retire && free_event.kind == SF_ENDED && event_in_flight;

  // registered retire, to the save context and for the commit check
  always_ff @(posedge clk) begin
    if (!local_rst_n)
      retire_valid <= 1'b0;
    else
      retire_valid <= event_retire;
  end

  always_ff @(posedge clk) begin
    retire_queue <= free_event.queue;
    retire_wave <= free_event.wave;
  end

  // The save context registers the retire once more, so the sequencer checks the last two.
  logic       retire_late_valid;
  logic [5:0] retire_late_queue;
  logic [3:0] retire_late_wave;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      retire_late_valid <= 1'b0;
    else
      retire_late_valid <= retire_valid;
  end

  always_ff @(posedge clk) begin
    retire_late_queue <= retire_queue;
    retire_late_wave <= retire_wave;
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

  // row and column selects of the three wave arrays; reset clears every row through the clear terms
  logic [QUEUES-1:0] start_row;
  logic [QUEUES-1:0] retire_row;
  logic [QUEUES-1:0] clear_row;
  logic [QUEUES-1:0] saved_row;
  logic [QUEUES-1:0] unsave_row;
  logic [QUEUES-1:0] commit_row;
  logic [WAVES-1:0]  start_column;
  logic [WAVES-1:0]  clear_column;
  logic [WAVES-1:0]  saved_column;
  logic [WAVES-1:0]  unsave_column;
  logic [WAVES-1:0]  commit_column;
  logic              event_saved;

  assign event_saved = event_retire && free_event.kind == SF_SAVED;

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      start_column[wave] = local_rst_n && started_wave == 4'(wave);
      clear_column[wave] = !local_rst_n || event_column[wave];
      saved_column[wave] = local_rst_n && event_column[wave];
      unsave_column[wave] = !local_rst_n || started_wave == 4'(wave);
      commit_column[wave] = local_rst_n && offer_wave == 4'(wave);
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      start_row[queue] = started_valid && started_queue == 6'(queue);
      retire_row[queue] = event_retire && event_row[queue];
      clear_row[queue] = !local_rst_n || retire_row[queue];
      saved_row[queue] = event_saved && event_row[queue];
      unsave_row[queue] = !local_rst_n || (start_row[queue] && started_restore);
      commit_row[queue] = commit && offer_queue == 6'(queue);
    end
  end

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    always_ff @(posedge clk) begin
      live[queue] <= (live[queue] | (start_column & {WAVES{start_row[queue]}})) & ~(clear_column & {WAVES{clear_row[queue]}});
      in_flight[queue] <= (in_flight[queue] | (commit_column & {WAVES{commit_row[queue]}})) & ~(clear_column & {WAVES{clear_row[queue]}});
      saved[queue] <= (saved[queue] | (saved_column & {WAVES{saved_row[queue]}})) & ~(unsave_column & {WAVES{unsave_row[queue]}});
    end

    // The gate opens for every event that names the queue, so that the event check stays off its
    // enable. A failed check or a start in the same cycle leaves the count as it was.
    logic count_clk;
    logic event_here;

    assign event_here = event_valid && event_row[queue];

    cse_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (!local_rst_n || start_row[queue] || event_here),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    logic [4:0] count;

    always_ff @(posedge count_clk) begin
      if (!local_rst_n)
        count <= '0;
      else
        count <= count + 5'(start_row[queue]) - 5'(retire_row[queue]);
    end

    assign live_count[queue] = count;

    assign queue_live[queue*16 +: 16] = live[queue];
    assign queue_saved[queue*16 +: 16] = saved[queue];
  end

  // Save position of each queue, for cancels. A position is current from the queue's commit until the
  // buffer that it names is opened again, which can happen only once that buffer has nothing
  // outstanding, so that a later cancel for it must not touch the new save's entries.
  logic              table_select;
  logic              queue_buffer [QUEUES];
  logic [3:0]        queue_member [QUEUES];
  logic [QUEUES-1:0] queue_current;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_position
    logic position_clk;

    cse_clock_gate u_position_gate (
      .clk         (clk),
      .enable      (commit_row[queue]),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    logic       buffer;
    logic [3:0] member;

    always_ff @(posedge position_clk) begin
      buffer <= table_select;
      member <= offer_member;
    end

    assign queue_buffer[queue] = buffer;
    assign queue_member[queue] = member;

    always_ff @(posedge clk) begin
      if (!local_rst_n)
        queue_current[queue] <= 1'b0;
      else if (commit_row[queue])
        queue_current[queue] <= 1'b1;
      else if (open_step && table_select == buffer)
        queue_current[queue] <= 1'b0;
    end
  end

  // cancel of a crossed save command
  logic       cancel_pending;
  logic       cancel_buffer;
  logic [7:0] cancel_index;
  logic       event_buffer;
  logic [3:0] event_member;
  logic       event_current;

  always_comb begin
    event_buffer = 1'b0;
    event_member = '0;
    event_current = 1'b0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      event_buffer = event_buffer | (queue_buffer[queue] && event_row[queue]);
      event_member = event_member | (queue_member[queue] & {4{event_row[queue]}});
      event_current = event_current | (queue_current[queue] && event_row[queue]);
    end
  end

  // A cancel is sent only while the position is current, and not if its buffer opens in the
  // event's cycle.
  always_ff @(posedge clk) begin
    if (!local_rst_n)
      cancel_pending <= 1'b0;
    else
      cancel_pending <= event_cancel && event_current && !(open_step && table_select == event_buffer);
  end

  always_ff @(posedge clk) begin
    cancel_buffer <= event_buffer;
    cancel_index <= {event_member, free_event.wave};
  end

  // Every started wave belongs to the gang granted last, because a grant waits until the walk of the
  // gang before it has left the command pipeline.
  logic [3:0] started_gang;

  always_ff @(posedge clk) begin
    if (grant_valid)
      started_gang <= grant_gang;
  end

  // decision at expiry
  logic [GANGS-1:0]  timer_zero;
  logic [GANGS-1:0]  expire;
  logic [GANGS-1:0]  gang_over;
  logic [GANGS-1:0]  queue_over_any;
  logic [GANGS-1:0]  any_save;
  logic [QUEUES-1:0] queue_over;
  logic [QUEUES-1:0] expiring;

  always_comb begin
    for (int gang = 0; gang < GANGS; gang++) begin
      timer_zero[gang] = timer[gang] == '0;
      expire[gang] = state[gang] == GANG_RUNNING && (timer_zero[gang] || held_suspend[gang] || suspend_now[gang]);
      gang_over[gang] = {2'b00, gang_total[gang]} > gang_limit;
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_over[queue] = live_count[queue] > queue_limit;
      expiring[queue] = queue_enable[queue] && expire[gang_of[queue]];
    end
    for (int gang = 0; gang < GANGS; gang++) begin
      queue_over_any[gang] = 1'b0;
      for (int queue = 0; queue < QUEUES; queue++)
        queue_over_any[gang] = queue_over_any[gang] | (member_of[queue][gang] && queue_over[queue]);
      any_save[gang] = gang_over[gang] || queue_over_any[gang];
    end
  end

  // The decision of each queue is kept as its compare at expiry and the gang's compare, and turned
  // into queue marks only for the one gang that is loaded or timed out.
  logic [QUEUES-1:0] over_snapshot;
  logic [GANGS-1:0]  forced_snapshot;

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++)
      if (expiring[queue])
        over_snapshot[queue] <= queue_over[queue];
    for (int gang = 0; gang < GANGS; gang++)
      if (expire[gang])
        forced_snapshot[gang] <= gang_over[gang];
  end

  // Drain time limit, one gang a cycle. A gang whose drain timer reached 0 stays armed until it is
  // served, so that the member compare below is against a single gang.
  logic [GANGS-1:0]  drain_timeout;
  logic [GANGS-1:0]  timeout_first;
  logic [3:0]        timeout_gang;
  logic              timeout_forced;
  logic              timeout_any;
  logic [QUEUES-1:0] timeout_save;

  always_comb begin
    for (int gang = 0; gang < GANGS; gang++)
      drain_timeout[gang] = (state[gang] == GANG_DRAINING || state[gang] == GANG_SAVING) && drain_armed[gang] && timer_zero[gang];
  end

  assign timeout_first = lowest_gang(drain_timeout);
  assign timeout_gang = gang_number(timeout_first);
  assign timeout_forced = (timeout_first & forced_snapshot) != '0;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++)
      timeout_save[queue] = drain_timeout != '0 && queue_enable[queue] && gang_of[queue] == timeout_gang && !over_snapshot[queue] && !timeout_forced && live_count[queue] != '0;
  end

  assign timeout_any = timeout_save != '0;

  // save requests in order of expiry
  logic [GANGS-1:0] save_request;
  logic [GANGS-1:0] save_set;
  logic [GANGS-1:0] expiry_set;
  logic [GANGS-1:0] late_set;
  logic [GANGS-1:0] save_older [GANGS];
  logic [GANGS-1:0] save_first;
  logic [GANGS-1:0] expiry_save;
  logic [GANGS-1:0] late_save;
  logic [3:0]       save_gang_pick;
  logic             save_take;
  logic             pick_expiry;
  logic             pick_late;
  logic             pick_forced;
  logic             pick_valid;
  logic [GANGS-1:0] pick_first;
  logic [3:0]       pick_gang;
  logic [63:0]      pick_queues;

  // Decisions of the expiry cycle and of the drain timeout enter the save order one cycle later, so
  // that the order gates are enabled from registers. A gang counts as busy from the decision on.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      expiry_set <= '0;
      late_set <= '0;
    end else begin
      expiry_set <= expire & any_save;
      late_set <= timeout_any ? timeout_first : '0;
    end
  end

  assign save_set = expiry_set | late_set;

  always_comb begin
    for (int gang = 0; gang < GANGS; gang++)
      save_first[gang] = save_request[gang] && (save_older[gang] & save_request) == '0;
  end

  assign save_gang_pick = gang_number(save_first);

  // A gang enters the order when it is set while not requesting, or set again in the cycle it is
  // taken. Its row then names every gang still requesting as older (and, of gangs entering in the
  // same cycle, those of lower number); a gang never counts as older than itself, so that one set
  // again in the cycle it is taken is served. Every other row drops the column of an entering gang,
  // so that a bit left behind when that gang was taken cannot name it older than a gang that waited
  // before it entered again.
  logic [GANGS-1:0] save_enter;

  always_comb begin
    for (int gang = 0; gang < GANGS; gang++)
      save_enter[gang] = save_set[gang] && (!save_request[gang] || (save_take && pick_first[gang]));
  end

  for (genvar gang = 0; gang < GANGS; gang++) begin : g_save_order
    logic order_clk;

    cse_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (save_enter != '0),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    logic [GANGS-1:0] older;

    always_ff @(posedge order_clk) begin
      if (save_enter[gang])
        older <= (save_request | (save_set & GANGS'((1 << gang) - 1))) & ~GANGS'(1 << gang);
      else
        older <= older & ~save_enter;
    end

    assign save_older[gang] = older;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      save_request <= '0;
      expiry_save <= '0;
      late_save <= '0;
    end else begin
      save_request <= (save_request & ~(save_take ? pick_first : '0)) | save_set;
      expiry_save <= (expiry_save & ~(save_take ? pick_first : '0)) | expiry_set;
      late_save <= (late_save & ~(save_take ? pick_first : '0)) | late_set;
    end
  end

  // queues of the picked gang to save: those over a limit at expiry, then those drained at expiry
  assign pick_expiry = (save_first & expiry_save) != '0;
  assign pick_late = (save_first & late_save) != '0;
  assign pick_forced = (save_first & forced_snapshot) != '0;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic decided_save;
      decided_save = over_snapshot[queue] || pick_forced;
      pick_queues[queue] = queue_enable[queue] && gang_of[queue] == save_gang_pick && ((pick_expiry && decided_save) || (pick_late && !decided_save));
    end
  end

  // The pick is registered for the load. It is held back for a cycle after any change of the save
  // requests, so that the registered pick always equals the oldest request.
  always_ff @(posedge clk) begin
    if (!local_rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= save_request != '0 && !save_take && save_set == '0;
  end

  always_ff @(posedge clk) begin
    pick_first <= save_first;
    pick_gang <= save_gang_pick;
    save_load_queues <= pick_queues;
  end

  // pending resumes in order
  logic [GANGS-1:0] pending_request;
  logic [GANGS-1:0] pending_set;
  logic [GANGS-1:0] pending_older [GANGS];
  logic [GANGS-1:0] pending_first;
  logic             pending_take;
  logic [23:0]      load_slice;

  always_comb begin
    for (int gang = 0; gang < GANGS; gang++)
      pending_first[gang] = pending_request[gang] && (pending_older[gang] & pending_request) == '0;
  end

  assign restore_load_valid = pending_request != '0;
  assign restore_load_gang = gang_number(pending_first);
  assign restore_load_saved = (pending_first & was_saved) != '0;
  assign pending_take = restore_load_valid && restore_load_ready;

  // A gang enters the order when it is set. Its row names every gang still pending as older (and, of
  // gangs set in the same cycle, those of lower number), and every other row drops its column, so
  // that a bit left behind when it was taken cannot name it older than a gang that waited before it
  // entered again.
  for (genvar gang = 0; gang < GANGS; gang++) begin : g_pending_order
    logic order_clk;

    cse_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (pending_set != '0),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    logic [GANGS-1:0] older;

    always_ff @(posedge order_clk) begin
      if (pending_set[gang])
        older <= (pending_request | (pending_set & GANGS'((1 << gang) - 1))) & ~GANGS'(1 << gang);
      else
        older <= older & ~pending_set;
    end

    assign pending_older[gang] = older;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      pending_request <= '0;
    else
      pending_request <= (pending_request & ~(pending_take ? pending_first : '0)) | pending_set;
  end

  // Slice of the loaded gang. It is copied into the gang's timer at the grant, and it stays until the
  // next load, which cannot start before the grant or refusal of this one has been reported.
  logic [23:0] picked_slice;
  logic        load_slice_clk;

  always_comb begin
    picked_slice = '0;
    for (int gang = 0; gang < GANGS; gang++)
      picked_slice = picked_slice | (slice[gang] & {24{pending_first[gang]}});
  end

  cse_clock_gate u_load_slice_gate (
    .clk         (clk),
    .enable      (pending_take),
    .test_enable (scan_en),
    .gated_clk   (load_slice_clk)
  );

  always_ff @(posedge load_slice_clk) begin
    load_slice <= picked_slice;
  end

  // save sequencer
  logic        sequencer_active;
  logic [3:0]  sequencer_gang;
  logic [1:0]  buffer_busy;
  logic [1:0]  buffer_closed;
  logic [3:0]  buffer_gang [2];
  logic [1:0]  buffer_guard [2];
  logic        announced;
  logic [3:0]  announced_member;
  logic [13:0] running_offset;
  logic        wave_consumed;
  logic        wave_present;
  logic        wave_retired;
  logic        wave_skip;
  logic        wave_usable;
  logic        offer_load;
  logic        offer_stale;
  logic        offer_hit;
  logic        member_step;
  logic        close_step;

  // The context wave is taken one cycle after the decision on it, so that the ready is a register.
  assign wave_present = sequencer_active && save_wave_valid && !wave_consumed;
  assign wave_retired = (retire_valid && retire_queue == save_wave_queue && retire_wave == save_wave_number) || (retire_late_valid && retire_late_queue == save_wave_queue && retire_late_wave == save_wave_number);
  assign wave_skip = wave_present && (!save_wave_live || wave_retired);
  assign wave_usable = wave_present && !wave_skip && !offer_valid && !cancel_pending;
  assign member_step = wave_usable && (!announced || announced_member != save_wave_member);
  assign offer_load = wave_usable && announced && announced_member == save_wave_member;
  assign save_wave_ready = wave_consumed;

  // An offered wave retired in the cycle before is dropped. An event that names the offered wave holds
  // the commit back for that cycle, so that a commit never meets an event of its own wave.
  assign offer_stale = retire_valid && retire_queue == offer_queue && retire_wave == offer_wave;
  assign offer_hit = event_valid && free_event.queue == offer_queue && free_event.wave == offer_wave;
  assign save_command_valid = offer_valid && !offer_stale && !offer_hit && !cancel_pending && !write_valid;
  assign commit = save_command_valid && save_command_accept;
  assign close_step = sequencer_active && save_drained && !offer_valid && !cancel_pending;

  assign save_load_valid = !sequencer_active && pick_valid && !buffer_busy[table_select] && !cancel_pending;
  assign save_load_gang = pick_gang;
  assign save_take = save_load_valid && save_load_ready;
  assign open_step = save_take;

  assign save_command_unit = offer_unit;
  assign save_command_slot = offer_slot;
  assign save_command_queue = offer_queue;
  assign save_command_wave = offer_wave;
  assign save_command_handle = {table_select, 1'b0, offer_member, offer_wave};
  assign save_command_lines = offer_lines;
  assign save_command_priority = offer_priority;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      sequencer_active <= 1'b0;
      table_select <= 1'b0;
      announced <= 1'b0;
      wave_consumed <= 1'b0;
      offer_valid <= 1'b0;
      save_unload <= 1'b0;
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
      wave_consumed <= offer_load || wave_skip;
      if (offer_load)
        offer_valid <= 1'b1;
      else if (commit || offer_stale)
        offer_valid <= 1'b0;
      save_unload <= close_step;
    end
  end

  logic offer_clk;

  cse_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer_load),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_unit <= save_wave_unit;
    offer_slot <= save_wave_slot;
    offer_queue <= save_wave_queue;
    offer_wave <= save_wave_number;
    offer_member <= save_wave_member;
    offer_lines <= save_wave_lines;
    offer_priority <= save_wave_priority;
  end

  always_ff @(posedge clk) begin
    if (open_step)
      sequencer_gang <= pick_gang;
    if (member_step) begin
      announced_member <= save_wave_member;
      running_offset <= '0;
    end else if (commit) begin
      running_offset <= running_offset + 14'(offer_lines);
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
        buffer_gang[buffer] <= pick_gang;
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
    table_index <= {offer_member, offer_wave};
    table_base <= save_wave_base;
    table_offset <= running_offset;
    table_lines <= offer_lines;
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
    write_entry.unit = offer_unit;
    write_entry.slot = offer_slot;
    write_entry.lines = offer_lines;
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
      write_queue <= offer_queue;
      write_wave <= offer_wave;
      write_data <= write_entry;
    end
  end

  // saves still open for each gang
  logic [GANGS-1:0] save_busy;

  always_comb begin
    for (int gang = 0; gang < GANGS; gang++)
      save_busy[gang] = save_set[gang] || save_request[gang] || (sequencer_active && sequencer_gang == 4'(gang)) || (buffer_busy[0] && buffer_gang[0] == 4'(gang)) || (buffer_busy[1] && buffer_gang[1] == 4'(gang));
  end

  // gang state
  logic [GANGS-1:0] became_saved;
  logic [GANGS-1:0] became_idle;

  for (genvar gang = 0; gang < GANGS; gang++) begin : g_gang
    logic grant_here;
    logic refuse_here;
    logic restored_here;
    logic rest_reached;
    logic hold_resume;
    logic timer_count;

    assign grant_here = grant_valid && grant_gang == 4'(gang);
    assign refuse_here = refuse_valid && refuse_gang == 4'(gang);
    assign restored_here = (restored_valid && restored_gang == 4'(gang)) || (launched_valid && launched_gang == 4'(gang));
    assign hold_resume = held_resume[gang] || resume_hold[gang];
    assign rest_reached = gang_total[gang] == '0 && (state[gang] == GANG_DRAINING || (state[gang] == GANG_SAVING && !save_busy[gang]));
    assign pending_set[gang] = resume_direct[gang] || (rest_reached && hold_resume);
    assign became_saved[gang] = state[gang] == GANG_SAVING && rest_reached;
    assign became_idle[gang] = state[gang] == GANG_DRAINING && rest_reached;
    assign timer_count = (state[gang] == GANG_RESTORING && restored_here) || (!timer_zero[gang] && (state[gang] == GANG_RUNNING || drain_armed[gang]));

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
            if (timeout_first[gang])
              drain_armed[gang] <= 1'b0;
            if (timeout_first[gang] && timeout_any)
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

    logic slice_clk;
    logic timer_clk;

    cse_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (resume_direct[gang] || resume_hold[gang]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    logic [23:0] slice_value;
    logic [23:0] timer_value;

    always_ff @(posedge slice_clk) begin
      slice_value <= request.slice;
    end

    assign slice[gang] = slice_value;

    always_ff @(posedge clk) begin
      if (resume_direct[gang])
        was_saved[gang] <= state[gang] == GANG_SAVED;
      else if (rest_reached && hold_resume)
        was_saved[gang] <= state[gang] == GANG_SAVING;
    end

    // slice from the grant, counted down from the restore, then the drain timer
    // A running gang either expires or counts, so its timer gate opens without the expiry terms.
    cse_clock_gate u_timer_gate (
      .clk         (clk),
      .enable      (!local_rst_n || grant_here || state[gang] == GANG_RUNNING || timer_count),
      .test_enable (scan_en),
      .gated_clk   (timer_clk)
    );

    always_ff @(posedge timer_clk) begin
      if (!local_rst_n)
        timer_value <= '0;
      else if (grant_here)
        timer_value <= load_slice;
      else if (expire[gang])
        timer_value <= drain_time_start;
      else
        timer_value <= timer_value - 1'b1;
    end

    assign timer[gang] = timer_value;

    always_ff @(posedge clk) begin
      if (!local_rst_n)
        gang_total[gang] <= '0;
      else
        gang_total[gang] <= gang_total[gang] + 8'(started_valid && started_gang == 4'(gang)) - 8'(event_retire && event_gang == 4'(gang));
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
    error_info[95:64] <= {load_slice, 2'b00, refuse_gang, GANG_OP_RESUME};
  end

endmodule
