module cse_resume_arb (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // restore context
  input  logic          ctx_loaded,
  input  logic [3:0]    ctx_error,
  input  logic [3:0]    ctx_gang,
  input  logic          ctx_saved,
  input  logic          ctx_drained,
  output logic          ctx_unload,
  input  logic [3:0]    entry_valid,
  input  logic [23:0]   entry_unit,
  input  logic          wave_valid,
  output logic          wave_ready,
  input  logic [3:0]    wave_member,
  input  logic [3:0]    wave_number,
  input  logic [5:0]    wave_queue,
  input  logic [41:0]   wave_base,
  input  logic [3:0]    wave_priority,
  input  logic [5:0]    wave_unit,
  input  logic [9:0]    wave_lines,
  input  logic [13:0]   wave_offset,

  // outcome of a load, and started waves
  output logic          refuse_valid,
  output logic [3:0]    refuse_gang,
  output logic [3:0]    refuse_code,
  output logic          grant_valid,
  output logic [3:0]    grant_gang,
  output logic          start_valid,
  output logic [5:0]    start_queue,
  output logic [3:0]    start_wave,
  output logic          start_restore,
  output logic          launched_valid,
  output logic [3:0]    launched_gang,

  // freed slots
  input  logic          slot_return_valid,
  input  logic [5:0]    slot_return_unit,
  input  logic [4:0]    slot_return_slot,

  // gang restores whose last line has left
  input  logic          restored_valid,
  input  logic [3:0]    restored_gang,

  // save commands
  input  logic          save_command_valid,
  output logic          save_command_accept,
  input  logic [5:0]    save_command_unit,
  input  logic [4:0]    save_command_slot,
  input  logic [5:0]    save_command_queue,
  input  logic [3:0]    save_command_wave,
  input  logic [9:0]    save_command_handle,
  input  logic [9:0]    save_command_lines,
  input  logic [3:0]    save_command_priority,

  // wave commands
  output logic          se_cmd_valid,
  output logic [63:0]   se_cmd_data,
  input  logic          se_cmd_credit,

  // slot write-back
  output logic          write_valid,
  input  logic          write_ready,
  output logic [5:0]    write_queue,
  output logic [3:0]    write_wave,
  output logic [63:0]   write_data,

  // waves to the restore mover
  output logic          mover_valid,
  input  logic          mover_ready,
  output logic [9:0]    mover_handle,
  output logic [41:0]   mover_base,
  output logic [9:0]    mover_lines,
  output logic          mover_marker,
  output logic [3:0]    mover_gang,

  // status
  output logic [239:0]  unit_free,
  output logic [1279:0] unit_map
);

  import cse_pkg::*;

  localparam int UNITS = NUM_UNITS;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] ARB_IDLE = 2'd0;
  localparam logic [1:0] ARB_CHECK = 2'd1;
  localparam logic [1:0] ARB_GRANT = 2'd2;
  localparam logic [1:0] ARB_WALK = 2'd3;

  // Compute-unit translation, the identity until the remap table is added. It is used at exactly two
  // places, demand_unit and command_unit, each followed by a register so that a 40-entry lookup fits.
  function automatic logic [5:0] unit_translate(input logic [5:0] raw_unit);
    return raw_unit;
  endfunction

  function automatic logic [31:0] lowest_slot(input logic [31:0] value);
    logic [31:0] below;
    below = value << 1;
    for (int step = 1; step < 32; step = step * 2)
      below = below | (below << step);
    return value & ~below;
  endfunction

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // free-slot counters and maps
  logic [5:0]  free_count [UNITS];
  logic [31:0] free_map [UNITS];
  logic [5:0]  demand [UNITS];
  logic        grant;

  // demand of the loaded gang
  logic [3:0] demand_valid;
  logic [5:0] demand_unit [4];
  logic       demand_clear;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      demand_valid <= '0;
    else
      demand_valid <= entry_valid;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      demand_unit[lane] <= unit_translate(entry_unit[lane*6 +: 6]);
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_demand
    logic [2:0] hits;

    always_comb begin
      hits = '0;
      for (int lane = 0; lane < 4; lane++)
        hits = hits + 3'(demand_valid[lane] && demand_unit[lane] == 6'(unit));
    end

    // saturates at 33, which is enough to refuse
    logic [5:0] sum;

    assign sum = demand[unit] + 6'(hits);

    always_ff @(posedge clk) begin
      if (!local_rst_n || demand_clear)
        demand[unit] <= '0;
      else
        demand[unit] <= sum > 6'(SLOTS_PER_UNIT + 1) ? 6'(SLOTS_PER_UNIT + 1) : sum;
    end
  end

  // load check and grant
  logic [1:0]       arbiter_state;
  logic             settle;
  logic [UNITS-1:0] over;
  logic [UNITS-1:0] fits;
  logic             check_refuse;
  logic             walk_done;
  logic             marker_pending;
  logic [3:0]       marker_gang;
  logic             marker_saved;

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      over[unit] = demand[unit] > 6'(SLOTS_PER_UNIT);
    end
  end

  assign check_refuse = arbiter_state == ARB_CHECK && settle && (ctx_error != ERR_NONE || over != '0);
  assign grant = arbiter_state == ARB_GRANT && !marker_pending && fits == '1;
  assign walk_done = arbiter_state == ARB_WALK && ctx_drained;

  // The unload is registered, so the context still reports loaded for one cycle after it.
  always_ff @(posedge clk) begin
    if (!local_rst_n)
      ctx_unload <= 1'b0;
    else
      ctx_unload <= check_refuse || walk_done;
  end

  assign demand_clear = check_refuse || grant;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      arbiter_state <= ARB_IDLE;
      settle <= 1'b0;
    end else begin
      case (arbiter_state)
        ARB_IDLE: begin
          settle <= 1'b0;
          if (ctx_loaded && !ctx_unload)
            arbiter_state <= ARB_CHECK;
        end
        ARB_CHECK: begin
          settle <= 1'b1;
          if (check_refuse)
            arbiter_state <= ARB_IDLE;
          else if (settle)
            arbiter_state <= ARB_GRANT;
        end
        ARB_GRANT: begin
          if (grant)
            arbiter_state <= ARB_WALK;
        end
        default: begin
          if (walk_done)
            arbiter_state <= ARB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      refuse_valid <= 1'b0;
      grant_valid <= 1'b0;
    end else begin
      refuse_valid <= check_refuse;
      grant_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    refuse_gang <= ctx_gang;
    refuse_code <= ctx_error != ERR_NONE ? ctx_error : ERR_DEMAND;
    grant_gang <= ctx_gang;
  end

  // command pipeline: command stage, map row stage, then the se_cmd egress register
  logic        credit_pulse;
  logic [7:0]  credit_count;
  logic        credit_ok;
  logic        restore_turn;
  logic        restore_present;
  logic        restore_room;
  logic        take_save;
  logic        take_restore;
  logic        take;

  logic        command_valid;
  logic        command_save;
  logic [1:0]  command_op;
  logic [5:0]  command_unit;
  logic [5:0]  command_raw_unit;
  logic [4:0]  command_slot;
  logic [5:0]  command_queue;
  logic [3:0]  command_wave;
  logic [9:0]  command_handle;
  logic [9:0]  command_lines;
  logic [3:0]  command_priority;
  logic [41:0] command_base;
  logic [13:0] command_offset;

  logic        row_valid;
  logic        row_save;
  logic [1:0]  row_op;
  logic [5:0]  row_unit;
  logic [5:0]  row_raw_unit;
  logic [4:0]  row_slot;
  logic [5:0]  row_queue;
  logic [3:0]  row_wave;
  logic [9:0]  row_handle;
  logic [9:0]  row_lines;
  logic [3:0]  row_priority;
  logic [41:0] row_address;
  logic [13:0] row_offset;
  logic [31:0] row_free;

  logic        restore_handle_bit;
  logic [2:0]  write_count;
  logic [2:0]  mover_count;
  logic [1:0]  restore_in_flight;
  logic [1:0]  lines_in_flight;
  logic        handles_free;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      credit_pulse <= 1'b0;
    else
      credit_pulse <= se_cmd_credit;
  end

  // A credit is spent when a command enters the command stage, so nothing stalls behind it.
  assign credit_ok = credit_count != '0;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      credit_count <= '0;
    else
      credit_count <= credit_count + 8'(credit_pulse) - 8'(take);
  end

  assign restore_in_flight = 2'(command_valid && !command_save) + 2'(row_valid && !row_save);
  assign lines_in_flight = 2'(command_valid && command_op == CMD_RESTORE) + 2'(row_valid && row_op == CMD_RESTORE);
  assign restore_room = 3'(write_count) + 3'(restore_in_flight) < 3'(QUEUE_DEPTH) && 3'(mover_count) + 3'(lines_in_flight) < 3'(QUEUE_DEPTH);

  // Both readies come from registers only. The turn passes to the other source after each command
  // it waits behind, so neither starves.
  assign restore_present = arbiter_state == ARB_WALK && wave_valid && restore_room && handles_free;
  assign save_command_accept = credit_ok && !restore_turn;
  assign wave_ready = credit_ok && restore_turn && arbiter_state == ARB_WALK && restore_room && handles_free;
  assign take_save = save_command_valid && save_command_accept;
  assign take_restore = wave_valid && wave_ready;
  assign take = take_save || take_restore;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      restore_turn <= 1'b0;
    else if (take_save)
      restore_turn <= restore_present;
    else if (take_restore)
      restore_turn <= !save_command_valid;
    else if (save_command_valid != restore_present)
      restore_turn <= restore_present;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      command_valid <= 1'b0;
    else
      command_valid <= take;
  end

  always_ff @(posedge clk) begin
    command_save <= take_save;
    if (take_save) begin
      command_op <= CMD_SAVE;
      command_unit <= unit_translate(save_command_unit);
      command_raw_unit <= save_command_unit;
      command_slot <= save_command_slot;
      command_queue <= save_command_queue;
      command_wave <= save_command_wave;
      command_handle <= save_command_handle;
      command_lines <= save_command_lines;
      command_priority <= save_command_priority;
    end else begin
      command_op <= ctx_saved ? CMD_RESTORE : CMD_LAUNCH;
      command_unit <= unit_translate(wave_unit);
      command_raw_unit <= wave_unit;
      command_slot <= '0;
      command_queue <= wave_queue;
      command_wave <= wave_number;
      command_handle <= {restore_handle_bit, 1'b0, wave_member, wave_number};
      command_lines <= wave_lines;
      command_priority <= wave_priority;
    end
    command_base <= wave_base;
    command_offset <= wave_offset;
  end

  // slot returns, registered
  logic       return_valid;
  logic [5:0] return_unit;
  logic [4:0] return_slot;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      return_valid <= 1'b0;
    else
      return_valid <= slot_return_valid;
  end

  always_ff @(posedge clk) begin
    return_unit <= slot_return_unit;
    return_slot <= slot_return_slot;
  end

  // slot allocation
  logic [31:0]      allocate_onehot;
  logic [4:0]       allocate_slot;
  logic             allocate;
  logic [31:0]      return_onehot;
  logic [31:0]      map_row;
  logic [UNITS-1:0] command_row;

  assign allocate = row_valid && !row_save;
  assign allocate_onehot = lowest_slot(row_free);
  assign return_onehot = 32'(1) << return_slot;

  always_comb begin
    allocate_slot = '0;
    for (int slot = 0; slot < 32; slot++)
      if (allocate_onehot[slot])
        allocate_slot = allocate_slot | 5'(slot);
  end

  // The row is read one cycle ahead of its allocation, so the allocation and return of that cycle are
  // merged in here.
  always_comb begin
    map_row = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      command_row[unit] = command_unit == 6'(unit);
      map_row = map_row | (free_map[unit] & {32{command_row[unit]}});
    end
    if (allocate && row_unit == command_unit)
      map_row = map_row & ~allocate_onehot;
    if (return_valid && return_unit == command_unit)
      map_row = map_row | return_onehot;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= command_valid;
  end

  always_ff @(posedge clk) begin
    row_save <= command_save;
    row_op <= command_op;
    row_unit <= command_unit;
    row_raw_unit <= command_raw_unit;
    row_slot <= command_slot;
    row_queue <= command_queue;
    row_wave <= command_wave;
    row_handle <= command_handle;
    row_lines <= command_lines;
    row_priority <= command_priority;
    row_address <= command_base + 42'(command_offset);
    row_offset <= command_offset;
    row_free <= map_row;
  end

  // reset sets every map through the set terms
  logic [31:0] set_column;
  logic [31:0] clear_column;

  assign set_column = return_onehot | {32{!local_rst_n}};
  assign clear_column = allocate_onehot & {32{local_rst_n}};

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic       allocate_here;
    logic       return_here;
    logic       set_here;
    logic [6:0] remaining;

    // one subtraction gives both the compare and the count after the grant
    assign remaining = {1'b0, free_count[unit]} - {1'b0, demand[unit]};
    assign fits[unit] = !remaining[6];

    assign allocate_here = allocate && row_unit == 6'(unit);
    assign return_here = return_valid && return_unit == 6'(unit);
    assign set_here = return_here || !local_rst_n;

    always_ff @(posedge clk) begin
      if (!local_rst_n)
        free_count[unit] <= 6'(SLOTS_PER_UNIT);
      else
        free_count[unit] <= (grant ? remaining[5:0] : free_count[unit]) + 6'(return_here);
    end

    always_ff @(posedge clk) begin
      free_map[unit] <= (free_map[unit] | (set_column & {32{set_here}})) & ~(clear_column & {32{allocate_here}});
    end

    assign unit_free[unit*6 +: 6] = free_count[unit];
    assign unit_map[unit*32 +: 32] = free_map[unit];
  end

  // se_cmd egress register
  wave_command_t egress_command;

  always_comb begin
    egress_command = '0;
    egress_command.op = row_op;
    egress_command.unit = row_unit;
    egress_command.slot = row_save ? row_slot : allocate_slot;
    egress_command.queue = row_queue;
    egress_command.wave = row_wave;
    egress_command.handle = row_handle;
    egress_command.lines = row_lines;
    egress_command.priority_level = row_priority;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      se_cmd_valid <= 1'b0;
    else
      se_cmd_valid <= row_valid;
  end

  always_ff @(posedge clk) begin
    se_cmd_data <= egress_command;
  end

  // started waves
  assign start_valid = allocate;
  assign start_queue = row_queue;
  assign start_wave = row_wave;
  assign start_restore = row_op == CMD_RESTORE;

  // slot write-back queue, entries built from raw fields
  list_entry_t write_entry;
  logic [5:0]  write_queue_field [QUEUE_DEPTH];
  logic [3:0]  write_wave_field [QUEUE_DEPTH];
  logic [63:0] write_data_field [QUEUE_DEPTH];
  logic [1:0]  write_head;
  logic [1:0]  write_tail;
  logic        write_pop;

  always_comb begin
    write_entry = '0;
    write_entry.unit = row_raw_unit;
    write_entry.slot = allocate_slot;
    write_entry.lines = row_lines;
    write_entry.offset = row_offset;
  end

  assign write_valid = write_count != '0;
  assign write_pop = write_valid && write_ready;
  assign write_queue = write_queue_field[write_head];
  assign write_wave = write_wave_field[write_head];
  assign write_data = write_data_field[write_head];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      write_count <= '0;
      write_head <= '0;
      write_tail <= '0;
    end else begin
      write_count <= write_count + 3'(allocate) - 3'(write_pop);
      if (allocate)
        write_tail <= write_tail + 1'b1;
      if (write_pop)
        write_head <= write_head + 1'b1;
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_write_entry
    logic        entry_clk;
    logic [5:0]  queue;
    logic [3:0]  wave;
    logic [63:0] data;

    cse_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && write_tail == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue <= row_queue;
      wave <= row_wave;
      data <= write_entry;
    end

    assign write_queue_field[entry] = queue;
    assign write_wave_field[entry] = wave;
    assign write_data_field[entry] = data;
  end

  // wave queue to the restore mover, then the gang marker
  logic        mover_push;
  logic        marker_push;
  logic        marker_queue;
  logic        mover_pop;
  logic [1:0]  mover_head;
  logic [1:0]  mover_tail;
  logic        mover_marker_field [QUEUE_DEPTH];
  logic [9:0]  mover_handle_field [QUEUE_DEPTH];
  logic [41:0] mover_base_field [QUEUE_DEPTH];
  logic [9:0]  mover_lines_field [QUEUE_DEPTH];

  assign mover_push = allocate && row_op == CMD_RESTORE;
  // Only a restored gang sends its marker through the restore mover. A launched gang has no lines, so
  // it is reported here once its last command has left se_cmd.
  assign marker_push = marker_pending && restore_in_flight == '0 && (mover_count != 3'(QUEUE_DEPTH) || !marker_saved);
  assign marker_queue = marker_push && marker_saved;
  assign mover_valid = mover_count != '0;
  assign mover_pop = mover_valid && mover_ready;
  assign mover_marker = mover_marker_field[mover_head];
  assign mover_handle = mover_handle_field[mover_head];
  assign mover_base = mover_base_field[mover_head];
  assign mover_lines = mover_lines_field[mover_head];
  assign mover_gang = mover_handle[3:0];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      mover_count <= '0;
      mover_head <= '0;
      mover_tail <= '0;
    end else begin
      mover_count <= mover_count + 3'(mover_push || marker_queue) - 3'(mover_pop);
      if (mover_push || marker_queue)
        mover_tail <= mover_tail + 1'b1;
      if (mover_pop)
        mover_head <= mover_head + 1'b1;
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_mover_entry
    logic        entry_clk;
    logic        marker;
    logic [9:0]  handle;
    logic [41:0] base;
    logic [9:0]  lines;

    cse_clock_gate u_gate (
      .clk         (clk),
      .enable      ((mover_push || marker_queue) && mover_tail == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      marker <= marker_queue;
      handle <= marker_queue ? {6'b000000, marker_gang} : row_handle;
      base <= row_address;
      lines <= marker_queue ? '0 : row_lines;
    end

    assign mover_marker_field[entry] = marker;
    assign mover_handle_field[entry] = handle;
    assign mover_base_field[entry] = base;
    assign mover_lines_field[entry] = lines;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      marker_pending <= 1'b0;
      restore_handle_bit <= 1'b0;
    end else begin
      if (walk_done)
        marker_pending <= 1'b1;
      else if (marker_push)
        marker_pending <= 1'b0;
      if (marker_push)
        restore_handle_bit <= !restore_handle_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_done) begin
      marker_gang <= ctx_gang;
      marker_saved <= ctx_saved;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      launched_valid <= 1'b0;
    else
      launched_valid <= marker_push && !marker_saved;
  end

  always_ff @(posedge clk) begin
    launched_gang <= marker_gang;
  end

  // Restore handles repeat every second gang. Each context bit is busy from the marker of a restored
  // gang until its restored report, and a walk sends no command while its own bit is busy.
  logic       restored_seen;
  logic [3:0] restored_seen_gang;
  logic [1:0] handle_busy;
  logic [3:0] handle_gang [2];

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      restored_seen <= 1'b0;
    else
      restored_seen <= restored_valid;
  end

  always_ff @(posedge clk) begin
    restored_seen_gang <= restored_gang;
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_handle
    always_ff @(posedge clk) begin
      if (!local_rst_n)
        handle_busy[bit_index] <= 1'b0;
      else if (marker_queue && restore_handle_bit == 1'(bit_index))
        handle_busy[bit_index] <= 1'b1;
      else if (restored_seen && restored_seen_gang == handle_gang[bit_index])
        handle_busy[bit_index] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (marker_queue && restore_handle_bit == 1'(bit_index))
        handle_gang[bit_index] <= marker_gang;
    end
  end

  assign handles_free = !handle_busy[restore_handle_bit];

endmodule
