module cse_switch_ctx #(
  parameter int GANG_WIDTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // tied: 0 save context, 1 restore context
  input  logic          restore_mode,

  // load and unload
  input  logic          load_valid,
  output logic          load_ready,
  input  logic [3:0]    load_gang,
  input  logic          load_saved,
  input  logic [63:0]   load_queues,
  output logic          loaded,
  output logic [3:0]    load_error,
  output logic [3:0]    context_gang,
  output logic          context_saved,
  input  logic          unload,

  // membership copy, and one 16-bit wave mask for each queue (save: live, restore: saved)
  input  logic [63:0]   queue_enable,
  input  logic [255:0]  queue_gang,
  input  logic [1023:0] wave_rows,

  // descriptor reads
  output logic          desc_valid,
  input  logic          desc_ready,
  output logic [5:0]    desc_queue,
  input  logic          desc_rvalid,
  input  logic [255:0]  desc_rdata,

  // entry reads, one lane per bank
  output logic [3:0]    read_valid,
  input  logic [3:0]    read_ready,
  output logic [31:0]   read_row,
  input  logic [3:0]    read_rvalid,
  input  logic [255:0]  read_rdata,

  // entries of waves to start, for the demand count
  output logic [3:0]    entry_valid,
  output logic [23:0]   entry_unit,

  // retired waves
  input  logic          retire_valid,
  input  logic [5:0]    retire_queue,
  input  logic [3:0]    retire_wave,

  // waves in member, then wave order
  output logic          wave_valid,
  input  logic          wave_ready,
  output logic          wave_live,
  output logic [3:0]    wave_member,
  output logic [3:0]    wave_number,
  output logic [5:0]    wave_queue,
  output logic [41:0]   wave_base,
  output logic [3:0]    wave_priority,
  output logic [5:0]    wave_unit,
  output logic [4:0]    wave_slot,
  output logic [9:0]    wave_lines,
  output logic [13:0]   wave_offset,
  output logic          drained
);

  import cse_pkg::*;

  localparam int ENTRIES = GANG_WIDTH * WAVES_PER_QUEUE;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(GANG_WIDTH + 1);
  localparam int INDEX_BITS = $clog2(GANG_WIDTH);
  localparam int TAG_DEPTH = 4;

  localparam logic [1:0] CTX_IDLE = 2'd0;
  localparam logic [1:0] CTX_LOADING = 2'd1;
  localparam logic [1:0] CTX_LOADED = 2'd2;

  function automatic logic [63:0] lowest_queue(input logic [63:0] value);
    logic [63:0] below;
    below = value << 1;
    for (int step = 1; step < 64; step = step * 2)
      below = below | (below << step);
    return value & ~below;
  endfunction

  // lowest set bit among the allowed members, then the lowest wave of that member
  function automatic logic [ENTRY_BITS-1:0] first_entry(input logic [ENTRIES-1:0] value, input logic [GANG_WIDTH-1:0] allowed);
    logic [GANG_WIDTH-1:0] present;
    logic [GANG_WIDTH-1:0] below;
    logic [INDEX_BITS-1:0] member;
    logic [15:0]           row;
    logic [15:0]           row_below;
    logic [3:0]            wave;
    for (int index = 0; index < GANG_WIDTH; index++)
      present[index] = allowed[index] && value[index*16 +: 16] != '0;
    below = present << 1;
    for (int step = 1; step < GANG_WIDTH; step = step * 2)
      below = below | (below << step);
    member = '0;
    for (int index = 0; index < GANG_WIDTH; index++)
      if (present[index] && !below[index])
        member = member | INDEX_BITS'(index);
    row = value[member*16 +: 16];
    row_below = row << 1;
    for (int step = 1; step < 16; step = step * 2)
      row_below = row_below | (row_below << step);
    wave = '0;
    for (int index = 0; index < 16; index++)
      if (row[index] && !row_below[index])
        wave = wave | 4'(index);
    return {member, wave};
  endfunction

  function automatic logic [15:0] count_mask(input logic [4:0] count);
    logic [15:0] mask;
    for (int wave = 0; wave < 16; wave++)
      mask[wave] = 5'(wave) < count;
    return mask;
  endfunction

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // retired waves, registered
  logic       retire_seen;
  logic [5:0] retire_seen_queue;
  logic [3:0] retire_seen_wave;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      retire_seen <= 1'b0;
    else
      retire_seen <= retire_valid && !restore_mode;
  end

  always_ff @(posedge clk) begin
    retire_seen_queue <= retire_queue;
    retire_seen_wave <= retire_wave;
  end

  logic [1:0] state;
  logic       loading;
  logic       start_load;
  logic       finish_load;

  assign loading = state == CTX_LOADING;
  assign load_ready = local_rst_n && state == CTX_IDLE;
  assign start_load = load_valid && load_ready;
  assign loaded = state == CTX_LOADED;

  // load parameters
  logic        saved_gang;
  logic [63:0] marked_queues;
  logic [63:0] members_left;
  logic [63:0] gang_members;

  always_comb begin
    for (int queue = 0; queue < 64; queue++)
      gang_members[queue] = queue_enable[queue] && queue_gang[queue*4 +: 4] == load_gang;
  end

  always_ff @(posedge clk) begin
    if (start_load) begin
      context_gang <= load_gang;
      saved_gang <= load_saved;
      marked_queues <= restore_mode ? '1 : load_queues;
    end
  end

  // member discovery
  logic [COUNT_BITS-1:0] member_count;
  logic [5:0]            member_queue [GANG_WIDTH];
  logic                  member_marked [GANG_WIDTH];
  logic                  members_over;
  logic [63:0]           first_member;
  logic [5:0]            first_queue;
  logic                  discover;
  logic                  desc_fire;
  logic                  desc_request;

  assign first_member = lowest_queue(members_left);

  always_comb begin
    first_queue = '0;
    for (int queue = 0; queue < 64; queue++)
      if (first_member[queue])
        first_queue = first_queue | 6'(queue);
  end

  assign desc_fire = desc_request && desc_ready;
  assign discover = loading && members_left != '0 && member_count != COUNT_BITS'(GANG_WIDTH) && (!desc_request || desc_ready);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      members_left <= '0;
      member_count <= '0;
      members_over <= 1'b0;
      desc_request <= 1'b0;
    end else if (start_load) begin
      members_left <= gang_members;
      member_count <= '0;
      members_over <= 1'b0;
      desc_request <= 1'b0;
    end else begin
      if (discover) begin
        members_left <= members_left & ~first_member;
        member_count <= member_count + 1'b1;
      end
      if (loading && members_left != '0 && member_count == COUNT_BITS'(GANG_WIDTH))
        members_over <= 1'b1;
      if (discover)
        desc_request <= 1'b1;
      else if (desc_fire)
        desc_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (discover)
      desc_queue <= first_queue;
  end

  for (genvar member = 0; member < GANG_WIDTH; member++) begin : g_member_queue
    always_ff @(posedge clk) begin
      if (discover && member_count == COUNT_BITS'(member)) begin
        member_queue[member] <= first_queue;
        member_marked[member] <= marked_queues[first_queue];
      end
    end
  end

  assign desc_valid = desc_request;

  // descriptor responses
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t           response_descriptor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  desc_response;
  logic [COUNT_BITS-1:0] desc_arrived;
  logic [COUNT_BITS-1:0] desc_done;
  logic [5:0]            response_queue;
  logic [41:0]           response_base;
  logic [15:0]           response_area;
  logic [4:0]            response_count;
  logic [3:0]            response_priority;
  logic                  response_marked;

  assign response_descriptor = descriptor_t'(desc_rdata);

  always_ff @(posedge clk) begin
    if (!local_rst_n || start_load)
      desc_response <= 1'b0;
    else
      desc_response <= desc_rvalid && loading;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n || start_load)
      desc_done <= '0;
    else if (desc_response)
      desc_done <= desc_done + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n || start_load)
      desc_arrived <= '0;
    else if (desc_rvalid && loading)
      desc_arrived <= desc_arrived + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (desc_rvalid) begin
      response_queue <= member_queue[desc_arrived[INDEX_BITS-1:0]];
      response_marked <= member_marked[desc_arrived[INDEX_BITS-1:0]];
      response_base <= response_descriptor.base;
      response_area <= response_descriptor.area_lines;
      response_count <= response_descriptor.wave_count;
      response_priority <= response_descriptor.priority_level;
    end
  end

  // member fields, one clock gate per member
  logic [41:0] member_base [GANG_WIDTH];
  logic [3:0]  member_priority [GANG_WIDTH];

  for (genvar member = 0; member < GANG_WIDTH; member++) begin : g_member
    logic member_clk;

    cse_clock_gate u_gate (
      .clk         (clk),
      .enable      (desc_response && desc_done == COUNT_BITS'(member)),
      .test_enable (scan_en),
      .gated_clk   (member_clk)
    );

    logic [41:0] base;
    logic [3:0]  priority_level;

    always_ff @(posedge member_clk) begin
      base <= response_base;
      priority_level <= response_priority;
    end

    assign member_base[member] = base;
    assign member_priority[member] = priority_level;
  end

  // waves to read and to start
  logic [15:0]        response_row;
  logic [15:0]        response_mask;
  logic [15:0]        response_start;
  logic [15:0]        response_read;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] need_read;
  logic [ENTRIES-1:0] retire_hit;
  logic               count_error;

  assign context_saved = saved_gang;
  always_comb begin
    response_row = '0;
    for (int queue = 0; queue < 64; queue++)
      response_row = response_row | (wave_rows[queue*16 +: 16] & {16{response_queue == 6'(queue)}});
  end

  assign response_mask = count_mask(response_count);

  always_comb begin
    if (restore_mode) begin
      response_start = (saved_gang ? response_row : 16'hffff) & response_mask;
      response_read = response_mask;
    end else begin
      response_start = response_marked ? response_row & response_mask : '0;
      response_read = response_start;
    end
  end

  logic [GANG_WIDTH-1:0] member_retired;
  logic [15:0]           retired_column;

  always_comb begin
    for (int member = 0; member < GANG_WIDTH; member++)
      member_retired[member] = retire_seen && COUNT_BITS'(member) < member_count && member_queue[member] == retire_seen_queue;
    for (int wave = 0; wave < 16; wave++)
      retired_column[wave] = retire_seen_wave == 4'(wave);
    for (int member = 0; member < GANG_WIDTH; member++)
      retire_hit[member*16 +: 16] = retired_column & {16{member_retired[member]}};
  end

  // lane requests
  logic [3:0]            lane_request;
  logic [ENTRY_BITS-1:0] lane_entry [4];
  logic [7:0]            lane_row [4];
  logic [2:0]            tag_count [4];
  logic [ENTRY_BITS-1:0] tag_entry [4][TAG_DEPTH];
  logic [1:0]            tag_write [4];
  logic [1:0]            tag_read [4];
  logic [ENTRIES-1:0]    lane_taken [4];
  logic [ENTRIES-1:0]    taken;

  // responses at the lane registers
  logic [3:0]            lane_response;
  logic [ENTRY_BITS-1:0] lane_response_entry [4];
  list_entry_t           lane_response_data [4];

  // lowest wave to read of each member, shared by the lanes
  logic [GANG_WIDTH-1:0] member_waiting;
  logic [15:0]           member_first [GANG_WIDTH];
  logic [3:0]            member_first_wave [GANG_WIDTH];

  always_comb begin
    for (int member = 0; member < GANG_WIDTH; member++) begin
      logic [15:0] row;
      logic [15:0] below;
      row = need_read[member*16 +: 16];
      below = row << 1;
      for (int step = 1; step < 16; step = step * 2)
        below = below | (below << step);
      member_first[member] = row & ~below;
      member_waiting[member] = COUNT_BITS'(member) < member_count && row != '0;
      member_first_wave[member] = '0;
      for (int wave = 0; wave < 16; wave++)
        if (member_first[member][wave])
          member_first_wave[member] = member_first_wave[member] | 4'(wave);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [GANG_WIDTH-1:0] waiting;
    logic [GANG_WIDTH-1:0] waiting_below;
    logic [GANG_WIDTH-1:0] chosen;
    logic [ENTRY_BITS-1:0] pick_entry;
    logic [5:0]            lane_queue;
    logic                  fire;
    logic                  load_request;

    always_comb begin
      for (int member = 0; member < GANG_WIDTH; member++)
        waiting[member] = member_waiting[member] && member_queue[member][1:0] == 2'(lane);
      waiting_below = waiting << 1;
      for (int step = 1; step < GANG_WIDTH; step = step * 2)
        waiting_below = waiting_below | (waiting_below << step);
      chosen = waiting & ~waiting_below;
      pick_entry = '0;
      lane_queue = '0;
      for (int member = 0; member < GANG_WIDTH; member++)
        if (chosen[member]) begin
          pick_entry = pick_entry | {INDEX_BITS'(member), member_first_wave[member]};
          lane_queue = lane_queue | member_queue[member];
        end
    end

    assign fire = read_valid[lane] && read_ready[lane];
    assign load_request = loading && waiting != '0 && (!lane_request[lane] || fire);

    always_comb begin
      for (int member = 0; member < GANG_WIDTH; member++)
        lane_taken[lane][member*16 +: 16] = member_first[member] & {16{load_request && chosen[member]}};
    end

    assign read_valid[lane] = lane_request[lane] && tag_count[lane] != 3'(TAG_DEPTH);
    assign read_row[lane*8 +: 8] = lane_row[lane];

    always_ff @(posedge clk) begin
      if (!local_rst_n || start_load)
        lane_request[lane] <= 1'b0;
      else if (load_request)
        lane_request[lane] <= 1'b1;
      else if (fire)
        lane_request[lane] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (load_request) begin
        lane_entry[lane] <= pick_entry;
        lane_row[lane] <= {lane_queue[5:2], pick_entry[3:0]};
      end
    end

    // tags of reads in flight
    always_ff @(posedge clk) begin
      if (!local_rst_n || start_load) begin
        tag_count[lane] <= '0;
        tag_write[lane] <= '0;
        tag_read[lane] <= '0;
      end else begin
        tag_count[lane] <= tag_count[lane] + 3'(fire) - 3'(read_rvalid[lane]);
        if (fire)
          tag_write[lane] <= tag_write[lane] + 1'b1;
        if (read_rvalid[lane])
          tag_read[lane] <= tag_read[lane] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (fire)
        tag_entry[lane][tag_write[lane]] <= lane_entry[lane];
    end

    always_ff @(posedge clk) begin
      if (!local_rst_n || start_load)
        lane_response[lane] <= 1'b0;
      else
        lane_response[lane] <= read_rvalid[lane] && tag_count[lane] != '0;
    end

    always_ff @(posedge clk) begin
      if (read_rvalid[lane]) begin
        lane_response_entry[lane] <= tag_entry[lane][tag_read[lane]];
        lane_response_data[lane] <= list_entry_t'(read_rdata[lane*64 +: 64]);
      end
    end
  end

  always_comb begin
    taken = '0;
    for (int lane = 0; lane < 4; lane++)
      taken = taken | lane_taken[lane];
  end

  // entry write, one clock gate per wave entry
  logic [ENTRIES-1:0] entry_write;
  logic [3:0]         lane_pending;
  logic [5:0]         entry_unit_field [ENTRIES];
  logic [4:0]         entry_slot_field [ENTRIES];
  logic [9:0]         entry_lines_field [ENTRIES];
  logic [13:0]        entry_offset_field [ENTRIES];
  logic               unit_error;

  always_comb begin
    unit_error = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_pending[lane] = restore_mode && lane_response[lane] && pending[lane_response_entry[lane]];
      if (lane_pending[lane] && lane_response_data[lane].unit >= 6'(NUM_UNITS))
        unit_error = 1'b1;
    end
  end

  // registered for the demand count in the resume arbiter
  always_ff @(posedge clk) begin
    if (!local_rst_n)
      entry_valid <= '0;
    else
      entry_valid <= lane_pending;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      entry_unit[lane*6 +: 6] <= lane_response_data[lane].unit;
  end

  // area sums of restored members
  logic [16:0]           area_left [GANG_WIDTH];
  logic [GANG_WIDTH-1:0] area_over;

  for (genvar member = 0; member < GANG_WIDTH; member++) begin : g_member_entries
    /* verilator lint_off UNUSEDSIGNAL */
    list_entry_t member_data;
    logic [ENTRY_BITS-1:0] member_entry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]  bank;
    logic        member_hit;

    assign bank = member_queue[member][1:0];
    assign member_data = lane_response_data[bank];
    assign member_entry = lane_response_entry[bank];
    assign member_hit = lane_response[bank] && member_entry[ENTRY_BITS-1:4] == INDEX_BITS'(member);

    for (genvar wave = 0; wave < 16; wave++) begin : g_wave
      logic entry_clk;

      assign entry_write[member*16 + wave] = member_hit && member_entry[3:0] == 4'(wave);

      cse_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[member*16 + wave]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [5:0]  unit;
      logic [4:0]  slot;
      logic [9:0]  lines;
      logic [13:0] offset;

      always_ff @(posedge entry_clk) begin
        unit <= member_data.unit;
        slot <= member_data.slot;
        lines <= member_data.lines;
        offset <= member_data.offset;
      end

      assign entry_unit_field[member*16 + wave] = unit;
      assign entry_slot_field[member*16 + wave] = slot;
      assign entry_lines_field[member*16 + wave] = lines;
      assign entry_offset_field[member*16 + wave] = offset;
    end

    always_ff @(posedge clk) begin
      if (desc_response && desc_done == COUNT_BITS'(member))
        area_left[member] <= {1'b0, response_area};
      else if (member_hit)
        area_left[member] <= area_left[member] - 17'(member_data.lines);
    end

    // counted down from the area size, so a negative count is an overrun
    assign area_over[member] = COUNT_BITS'(member) < member_count && area_left[member][16];
  end

  // load errors
  logic entry_error;

  assign count_error = restore_mode && desc_response && response_count > 5'd16;

  always_ff @(posedge clk) begin
    if (start_load)
      entry_error <= 1'b0;
    else if (count_error || unit_error)
      entry_error <= 1'b1;
  end

  // end of the load
  logic lanes_busy;

  always_comb begin
    lanes_busy = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      if (lane_request[lane] || tag_count[lane] != '0 || lane_response[lane])
        lanes_busy = 1'b1;
  end

  assign finish_load = loading && (members_left == '0 || members_over) && !desc_request && desc_done == member_count && !desc_response && need_read == '0 && !lanes_busy;

  always_ff @(posedge clk) begin
    if (finish_load) begin
      if (members_over)
        load_error <= ERR_MEMBERS;
      else if (entry_error)
        load_error <= ERR_ENTRY;
      else if (restore_mode && area_over != '0)
        load_error <= ERR_AREA;
      else
        load_error <= ERR_NONE;
    end
  end

  // state
  logic [ENTRIES-1:0] out_pick;
  logic               out_load;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      state <= CTX_IDLE;
    else if (start_load)
      state <= CTX_LOADING;
    else if (finish_load)
      state <= CTX_LOADED;
    else if (unload)
      state <= CTX_IDLE;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n || start_load) begin
      pending <= '0;
      need_read <= '0;
    end else begin
      for (int member = 0; member < GANG_WIDTH; member++) begin
        if (desc_response && desc_done == COUNT_BITS'(member)) begin
          pending[member*16 +: 16] <= response_start & ~retire_hit[member*16 +: 16];
          need_read[member*16 +: 16] <= response_read & ~retire_hit[member*16 +: 16];
        end else begin
          pending[member*16 +: 16] <= pending[member*16 +: 16] & ~retire_hit[member*16 +: 16] & ~(out_load ? out_pick[member*16 +: 16] : '0);
          need_read[member*16 +: 16] <= need_read[member*16 +: 16] & ~taken[member*16 +: 16] & ~retire_hit[member*16 +: 16];
        end
      end
    end
  end

  // picked wave, then the wave output register
  logic [ENTRY_BITS-1:0] out_entry;
  logic                  pick_valid;
  logic                  pick_live;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic [INDEX_BITS-1:0] pick_member;
  logic                  pick_move;
  logic                  pick_retired;

  assign out_entry = first_entry(pending, '1);
  assign pick_move = pick_valid && (!wave_valid || wave_ready);
  assign out_load = loaded && load_error == ERR_NONE && pending != '0 && (!pick_valid || pick_move);
  assign pick_member = pick_entry[ENTRY_BITS-1:4];
  assign pick_retired = member_retired[pick_member] && retired_column[pick_entry[3:0]];

  always_comb begin
    out_pick = '0;
    if (out_load)
      out_pick[out_entry] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n || unload)
      pick_valid <= 1'b0;
    else if (out_load)
      pick_valid <= 1'b1;
    else if (pick_move)
      pick_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      pick_entry <= out_entry;
      pick_live <= (out_pick & retire_hit) == '0;
    end else if (pick_retired) begin
      pick_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n || unload)
      wave_valid <= 1'b0;
    else if (pick_move)
      wave_valid <= 1'b1;
    else if (wave_ready)
      wave_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pick_move)
      wave_live <= pick_live && !pick_retired;
    else if (retire_seen && retire_seen_queue == wave_queue && retire_seen_wave == wave_number)
      wave_live <= 1'b0;
  end

  // fields of the picked entry, AND-OR over its decoded index
  logic [ENTRIES-1:0] pick_select;
  logic [5:0]         pick_unit;
  logic [4:0]         pick_slot;
  logic [9:0]         pick_lines;
  logic [13:0]        pick_offset;

  always_comb begin
    pick_unit = '0;
    pick_slot = '0;
    pick_lines = '0;
    pick_offset = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pick_select[entry] = pick_entry == ENTRY_BITS'(entry);
      pick_unit = pick_unit | (entry_unit_field[entry] & {6{pick_select[entry]}});
      pick_slot = pick_slot | (entry_slot_field[entry] & {5{pick_select[entry]}});
      pick_lines = pick_lines | (entry_lines_field[entry] & {10{pick_select[entry]}});
      pick_offset = pick_offset | (entry_offset_field[entry] & {14{pick_select[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (pick_move) begin
      wave_member <= 4'(pick_member);
      wave_number <= pick_entry[3:0];
      wave_queue <= member_queue[pick_member];
      wave_base <= member_base[pick_member];
      wave_priority <= member_priority[pick_member];
      wave_unit <= pick_unit;
      wave_slot <= pick_slot;
      wave_lines <= pick_lines;
      wave_offset <= pick_offset;
    end
  end

  assign drained = loaded && (pending == '0 || load_error != ERR_NONE) && !pick_valid && !wave_valid;

endmodule
