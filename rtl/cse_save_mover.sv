module cse_save_mover #(
  parameter int GANG_WIDTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         scan_en,

  // west
  input  logic         se_sv_valid,
  input  logic [511:0] se_sv_data,
  input  logic [19:0]  se_sv_tag,
  output logic         se_sv_credit,

  // east
  output logic         mf_wr_valid,
  output logic [47:0]  mf_wr_addr,
  output logic [511:0] mf_wr_data,
  input  logic         mf_wr_credit,

  // line-address table, from the save sequencer
  input  logic         table_valid,
  input  logic [2:0]   table_op,
  input  logic         table_buffer,
  input  logic [7:0]   table_index,
  input  logic [41:0]  table_base,
  input  logic [13:0]  table_offset,
  input  logic [9:0]   table_lines,
  output logic [1:0]   table_idle,

  // dropped lines
  output logic         error_valid,
  output logic [3:0]   error_code,
  output logic [19:0]  error_tag
);

  import cse_pkg::*;

  localparam int ENTRIES = GANG_WIDTH * WAVES_PER_QUEUE;
  localparam int TABLE_ENTRIES = 2 * ENTRIES;
  localparam int TABLE_MEMBERS = 2 * GANG_WIDTH;
  localparam int OUTSTANDING_BITS = 18;

  localparam logic [2:0] TABLE_OPEN = 3'd0;
  localparam logic [2:0] TABLE_MEMBER = 3'd1;
  localparam logic [2:0] TABLE_WAVE = 3'd2;
  localparam logic [2:0] TABLE_CANCEL = 3'd3;
  localparam logic [2:0] TABLE_CLOSE = 3'd4;

  // local reset copy
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // table commands
  logic open_command;
  logic member_command;
  logic wave_command;
  logic cancel_command;
  logic close_command;

  assign open_command = table_valid && table_op == TABLE_OPEN;
  assign member_command = table_valid && table_op == TABLE_MEMBER;
  assign wave_command = table_valid && table_op == TABLE_WAVE;
  assign cancel_command = table_valid && table_op == TABLE_CANCEL;
  assign close_command = table_valid && table_op == TABLE_CLOSE;

  // line-address table
  // Entry b * ENTRIES + {member, wave} belongs to buffer b, and member base
  // b * GANG_WIDTH + member likewise. Every read of the table is an AND-OR
  // over a one-hot select, which takes about half the cells of a mux tree.
  logic [TABLE_ENTRIES-1:0] entry_valid;
  logic [TABLE_ENTRIES-1:0] command_hit;
  logic [13:0]              entry_offset [TABLE_ENTRIES];
  logic [9:0]               entry_lines [TABLE_ENTRIES];
  logic [41:0]              member_base [TABLE_MEMBERS];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic        hit;
      logic        entry_clk;
      logic        valid;
      logic [13:0] offset;
      logic [9:0]  lines;

      assign hit = table_buffer == 1'(b) && table_index == 8'(e);
      assign command_hit[b * ENTRIES + e] = hit;

      always_ff @(posedge clk) begin
        if (!local_rst_n)
          valid <= 1'b0;
        else if (open_command && table_buffer == 1'(b))
          valid <= 1'b0;
        else if (wave_command && hit)
          valid <= 1'b1;
        else if (cancel_command && hit)
          valid <= 1'b0;
      end

      cse_clock_gate u_gate (
        .clk         (clk),
        .enable      (wave_command && hit),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        offset <= table_offset;
        lines <= table_lines;
      end

      assign entry_valid[b * ENTRIES + e] = valid;
      assign entry_offset[b * ENTRIES + e] = offset;
      assign entry_lines[b * ENTRIES + e] = lines;
    end

    for (genvar m = 0; m < GANG_WIDTH; m++) begin : g_member
      logic        member_clk;
      logic [41:0] base;

      cse_clock_gate u_gate (
        .clk         (clk),
        .enable      (member_command && table_buffer == 1'(b) && table_index[3:0] == 4'(m)),
        .test_enable (scan_en),
        .gated_clk   (member_clk)
      );

      always_ff @(posedge member_clk) begin
        base <= table_base;
      end

      assign member_base[b * GANG_WIDTH + m] = base;
    end
  end

  // stored lines of a cancelled entry
  logic [9:0] cancel_read;

  for (genvar i = 0; i < 10; i++) begin : g_cancel_read
    logic [TABLE_ENTRIES-1:0] column;

    always_comb begin
      for (int e = 0; e < TABLE_ENTRIES; e++)
        column[e] = entry_lines[e][i];
    end

    assign cancel_read[i] = (column & command_hit) != '0;
  end

  // buffer state
  // The outstanding count takes a WAVE and a CANCEL one cycle after the
  // command, to keep the table ports off the adder. A CLOSE always follows
  // the last WAVE by a cycle or more, so the buffer never reads idle early.
  logic                        wave_pending;
  logic                        wave_buffer;
  logic [9:0]                  wave_lines;
  logic                        cancel_pending;
  logic                        cancel_buffer;
  logic [9:0]                  cancel_lines;
  logic [1:0]                  closed;
  logic [OUTSTANDING_BITS-1:0] outstanding [2];
  logic [1:0]                  idle;
  logic                        leave_valid;
  logic                        leave_buffer;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      wave_pending <= 1'b0;
      cancel_pending <= 1'b0;
    end else begin
      wave_pending <= wave_command;
      cancel_pending <= cancel_command && (command_hit & entry_valid) != '0;
    end
  end

  always_ff @(posedge clk) begin
    wave_buffer <= table_buffer;
    wave_lines <= table_lines;
    cancel_buffer <= table_buffer;
    cancel_lines <= cancel_read;
  end

  for (genvar b = 0; b < 2; b++) begin : g_state
    logic                        open_this;
    logic [OUTSTANDING_BITS-1:0] added;
    logic [OUTSTANDING_BITS-1:0] removed;
    logic                        left;

    assign open_this = open_command && table_buffer == 1'(b);
    assign added = wave_pending && wave_buffer == 1'(b) ? OUTSTANDING_BITS'(wave_lines) : '0;
    assign removed = cancel_pending && cancel_buffer == 1'(b) ? OUTSTANDING_BITS'(cancel_lines) : '0;
    assign left = leave_valid && leave_buffer == 1'(b);

    always_ff @(posedge clk) begin
      if (!local_rst_n)
        outstanding[b] <= '0;
      else if (open_this)
        outstanding[b] <= '0;
      else
        outstanding[b] <= outstanding[b] + added - removed - OUTSTANDING_BITS'(left);
    end

    always_ff @(posedge clk) begin
      if (!local_rst_n)
        closed[b] <= 1'b0;
      else if (open_this)
        closed[b] <= 1'b0;
      else if (close_command && table_buffer == 1'(b))
        closed[b] <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (!local_rst_n)
        idle[b] <= 1'b1;
      else if (open_this)
        idle[b] <= 1'b0;
      else if (closed[b] && outstanding[b] == '0)
        idle[b] <= 1'b1;
    end
  end

  assign table_idle = idle;

  // ingress flop
  logic         ingress_valid;
  logic [511:0] ingress_data;
  logic [19:0]  ingress_tag;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      ingress_valid <= 1'b0;
    else
      ingress_valid <= se_sv_valid;
  end

  always_ff @(posedge clk) begin
    ingress_data <= se_sv_data;
    ingress_tag <= se_sv_tag;
  end

  // table lookup for the line in the ingress flop
  logic                     tag_buffer;
  logic [3:0]               tag_member;
  logic [9:0]               tag_index;
  logic [TABLE_ENTRIES-1:0] lookup_hit;
  logic [TABLE_MEMBERS-1:0] base_hit;
  logic                     lookup_valid;
  logic [13:0]              lookup_offset;
  logic [9:0]               lookup_lines;
  logic [41:0]              lookup_base;

  assign tag_buffer = ingress_tag[19];
  assign tag_member = ingress_tag[17:14];
  assign tag_index = ingress_tag[9:0];

  for (genvar b = 0; b < 2; b++) begin : g_lookup
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign lookup_hit[b * ENTRIES + e] = tag_buffer == 1'(b) && ingress_tag[17:10] == 8'(e);
    end

    for (genvar m = 0; m < GANG_WIDTH; m++) begin : g_member
      assign base_hit[b * GANG_WIDTH + m] = tag_buffer == 1'(b) && tag_member == 4'(m);
    end
  end

  assign lookup_valid = (lookup_hit & entry_valid) != '0;

  for (genvar i = 0; i < 14; i++) begin : g_offset_read
    logic [TABLE_ENTRIES-1:0] column;

    always_comb begin
      for (int e = 0; e < TABLE_ENTRIES; e++)
        column[e] = entry_offset[e][i];
    end

    assign lookup_offset[i] = (column & lookup_hit) != '0;
  end

  for (genvar i = 0; i < 10; i++) begin : g_lines_read
    logic [TABLE_ENTRIES-1:0] column;

    always_comb begin
      for (int e = 0; e < TABLE_ENTRIES; e++)
        column[e] = entry_lines[e][i];
    end

    assign lookup_lines[i] = (column & lookup_hit) != '0;
  end

  for (genvar i = 0; i < 42; i++) begin : g_base_read
    logic [TABLE_MEMBERS-1:0] column;

    always_comb begin
      for (int m = 0; m < TABLE_MEMBERS; m++)
        column[m] = member_base[m][i];
    end

    assign lookup_base[i] = (column & base_hit) != '0;
  end

  // ingress check
  logic tag_ok;
  logic index_ok;
  logic accept;

  assign tag_ok = !ingress_tag[18] && !idle[tag_buffer] && 32'(tag_member) < GANG_WIDTH && lookup_valid;
  assign index_ok = tag_index < lookup_lines;
  assign accept = ingress_valid && tag_ok && index_ok;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      error_valid <= 1'b0;
    else
      error_valid <= ingress_valid && !accept;
  end

  // Only the bit that tells the two codes apart is stored, since their other bits are equal.
  logic error_index;

  always_ff @(posedge clk) begin
    if (ingress_valid && !accept) begin
      error_index <= tag_ok;
      error_tag <= ingress_tag;
    end
  end

  assign error_code = error_index ? ERR_SAVE_INDEX : ERR_SAVE_TAG;

  // stage buffer write
  logic [6:0] write_pointer;
  logic [7:0] available;
  logic       read_now;
  logic [6:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      write_pointer <= '0;
    else if (accept)
      write_pointer <= write_pointer + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      available <= '0;
    else
      available <= available + 8'(accept) - 8'(read_now);
  end

  // line address
  // It is formed in the lookup cycle, with the upper 27 bits picked by the
  // carry out of the low 15, so the next cycle only fans it out to the 128
  // array slots. The three low operands sum to less than 2^16.
  logic [15:0] low_sum;
  logic [26:0] high_next;
  logic        address_valid;
  logic [6:0]  address_slot;
  logic        address_buffer;
  logic [41:0] line_address;

  assign low_sum = 16'(lookup_base[14:0]) + 16'(lookup_offset) + 16'(tag_index);
  assign high_next = lookup_base[41:15] + 27'd1;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      address_valid <= 1'b0;
    else
      address_valid <= accept;
  end

  always_ff @(posedge clk) begin
    address_slot <= write_pointer;
    address_buffer <= tag_buffer;
    line_address <= {low_sum[15] ? high_next : lookup_base[41:15], low_sum[14:0]};
  end

  // address array beside the buffer entries
  logic [42:0] slot_address [128];

  for (genvar s = 0; s < 128; s++) begin : g_slot
    logic        slot_clk;
    logic [42:0] stored;

    cse_clock_gate u_gate (
      .clk         (clk),
      .enable      (address_valid && address_slot == 7'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= {address_buffer, line_address};
    end

    assign slot_address[s] = stored;
  end

  // stage buffer
  logic [511:0] buffer_data;

  cse_stage_buffer u_stage (
    .clk          (clk),
    .write_enable (accept),
    .write_addr   (write_pointer),
    .write_data   (ingress_data),
    .read_enable  (read_now),
    .read_addr    (read_pointer),
    .read_data    (buffer_data)
  );

  // write credits from the fabric
  logic       write_credit_in;
  logic [7:0] write_credits;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      write_credit_in <= 1'b0;
    else
      write_credit_in <= mf_wr_credit;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      write_credits <= '0;
    else
      write_credits <= write_credits + 8'(write_credit_in) - 8'(read_now);
  end

  // stage buffer read, only with a write credit in hand
  logic         read_valid1;
  logic [6:0]   read_slot1;
  logic         read_valid2;
  logic [42:0]  read_address2;
  logic [127:0] slot_hit;
  logic [42:0]  slot_read;

  assign read_now = available != '0 && write_credits != '0;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      read_pointer <= '0;
    else if (read_now)
      read_pointer <= read_pointer + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      read_valid1 <= read_now;
      read_valid2 <= read_valid1;
    end
  end

  always_ff @(posedge clk) begin
    read_slot1 <= read_pointer;
  end

  for (genvar s = 0; s < 128; s++) begin : g_slot_hit
    assign slot_hit[s] = read_slot1 == 7'(s);
  end

  for (genvar i = 0; i < 43; i++) begin : g_slot_read
    logic [127:0] column;

    always_comb begin
      for (int s = 0; s < 128; s++)
        column[s] = slot_address[s][i];
    end

    assign slot_read[i] = (column & slot_hit) != '0;
  end

  always_ff @(posedge clk) begin
    read_address2 <= slot_read;
  end

  // egress flop
  always_ff @(posedge clk) begin
    if (!local_rst_n)
      mf_wr_valid <= 1'b0;
    else
      mf_wr_valid <= read_valid2;
  end

  always_ff @(posedge clk) begin
    mf_wr_addr <= {read_address2[41:0], 6'b0};
    mf_wr_data <= buffer_data;
  end

  assign leave_valid = read_valid2;
  assign leave_buffer = read_address2[42];

  // credit return to the shader engine
  // The count starts at the full depth, so the first 128 pulses grant the
  // buffer. A freed entry and a dropped line can both return in one cycle.
  logic [7:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      credits_owed <= 8'(STAGE_DEPTH);
    else
      credits_owed <= credits_owed + 8'(read_valid1) + 8'(error_valid) - 8'(credits_owed != '0);
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      se_sv_credit <= 1'b0;
    else
      se_sv_credit <= port_enable && credits_owed != '0;
  end

endmodule
