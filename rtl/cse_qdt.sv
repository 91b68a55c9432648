module cse_qdt (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // register access, one 32-bit word of a descriptor
  input  logic          reg_valid,
  output logic          reg_ready,
  input  logic          reg_write,
  input  logic [5:0]    reg_queue,
  input  logic [2:0]    reg_word,
  input  logic [31:0]   reg_wdata,
  input  logic [3:0]    reg_wstrb,
  output logic          reg_done,
  output logic          reg_refused,
  output logic [31:0]   reg_rdata,

  // descriptor reads for the save and restore contexts (port 0 save, port 1 restore)
  input  logic [1:0]    ctx_valid,
  output logic [1:0]    ctx_ready,
  input  logic [11:0]   ctx_queue,
  output logic [1:0]    ctx_rvalid,
  output logic [511:0]  ctx_rdata,

  // membership copy
  output logic [63:0]   queue_enable,
  output logic [255:0]  queue_gang,

  // gangs in state idle, for the busy rule
  input  logic [15:0]   gang_idle
);

  // requester numbers
  localparam int REQ_REG = 0;
  localparam int REQ_SAVE = 1;
  localparam int REQ_RESTORE = 2;
  localparam int NUM_REQUESTERS = 3;

  // bit positions in the 256-bit word
  localparam int ENABLE_BIT = 3 * 32 + 24;
  localparam int GANG_LSB = 3 * 32 + 8;

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // register request held for its read-modify-write
  logic        reg_pending;
  logic        held_write;
  logic [5:0]  held_queue;
  logic [2:0]  held_word;
  logic [31:0] held_wdata;
  logic [3:0]  held_wstrb;

  // macro pin registers
  logic                      pin_valid;
  logic                      pin_write;
  logic [5:0]                pin_address;
  logic [NUM_REQUESTERS-1:0] pin_source;

  // access in the macro, then the read register at the macro face
  logic                      macro_valid;
  logic [NUM_REQUESTERS-1:0] macro_source;
  logic [255:0]              macro_rdata;
  logic                      read_valid;
  logic [NUM_REQUESTERS-1:0] read_source;
  logic [255:0]              read_data;

  // arbitration
  logic [NUM_REQUESTERS-1:0] request;
  logic [NUM_REQUESTERS-1:0] grant;
  logic [NUM_REQUESTERS-1:0] after_last;
  logic [NUM_REQUESTERS-1:0] next_after;
  logic                      decide;
  logic [5:0]                grant_queue;

  // register decision
  logic [63:0]  queue_select;
  logic [7:0]   word_select;
  logic [31:0]  lane_select;
  logic         held_enable;
  logic [3:0]   held_gang;
  logic [255:0] current_word;
  logic [31:0]  old_word;
  logic         merged_enable;
  logic [3:0]   merged_gang;
  logic         queue_busy;
  logic         merged_busy;
  logic         refuse;
  logic         accept_write;

  // requests and their round-robin grant
  // Nothing is granted while a register access is pending. Its word must stay in the read register
  // from the decision until the write or the response, and its write takes the pins after the decision.
  assign decide = read_valid && read_source[REQ_REG];

  always_comb begin
    request[REQ_REG] = reg_valid;
    request[REQ_SAVE] = ctx_valid[0];
    request[REQ_RESTORE] = ctx_valid[1];
    if (!local_rst_n || reg_pending)
      request = '0;
  end

  // the first requester after the last one granted, else the first one
  always_comb begin
    logic [NUM_REQUESTERS-1:0] masked;
    logic                      seen;
    masked = request & after_last;
    if (masked == '0)
      masked = request;
    grant = '0;
    for (int index = NUM_REQUESTERS - 1; index >= 0; index--) begin
      if (masked[index]) begin
        grant = '0;
        grant[index] = 1'b1;
      end
    end
    seen = 1'b0;
    for (int index = 0; index < NUM_REQUESTERS; index++) begin
      next_after[index] = seen;
      seen |= grant[index];
    end
  end

  assign reg_ready = grant[REQ_REG];
  assign ctx_ready = grant[REQ_RESTORE:REQ_SAVE];

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      after_last <= '0;
    else if (|grant)
      after_last <= next_after;
  end

  always_comb begin
    grant_queue = {6{grant[REQ_REG]}} & reg_queue;
    grant_queue |= {6{grant[REQ_SAVE]}} & ctx_queue[5:0];
    grant_queue |= {6{grant[REQ_RESTORE]}} & ctx_queue[11:6];
    grant_queue |= {6{accept_write}} & held_queue;
  end

  // register request capture
  always_ff @(posedge clk) begin
    if (!local_rst_n)
      reg_pending <= 1'b0;
    else if (grant[REQ_REG])
      reg_pending <= 1'b1;
    else if (decide)
      reg_pending <= 1'b0;
  end

  logic held_clk;

  cse_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (grant[REQ_REG]),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_write;
    held_queue <= reg_queue;
    held_word <= reg_word;
    held_wdata <= reg_wdata;
    held_wstrb <= reg_wstrb;
  end

  // one-hot selects of the held request
  always_comb begin
    for (int queue = 0; queue < 64; queue++)
      queue_select[queue] = held_queue == 6'(queue);
    for (int word = 0; word < 8; word++)
      word_select[word] = held_word == 3'(word);
    for (int lane = 0; lane < 32; lane++)
      lane_select[lane] = word_select[lane / 4] && held_wstrb[lane % 4];
  end

  // membership of the held queue, registered
  // It is taken one cycle before the decision, and only an accepted write of this port changes it.
  logic [4:0] member_next;

  always_comb begin
    member_next = '0;
    for (int queue = 0; queue < 64; queue++)
      member_next |= {5{queue_select[queue]}} & {queue_enable[queue], queue_gang[queue*4 +: 4]};
  end

  always_ff @(posedge clk) begin
    {held_enable, held_gang} <= member_next;
  end

  // word as the register port sees it
  // Word 3 bit 24 comes from the enable flop, so that a queue reads and merges as disabled after a
  // core reset even though the table still holds its old descriptor.
  always_comb begin
    current_word = read_data;
    current_word[ENABLE_BIT] = held_enable;
    old_word = '0;
    for (int word = 0; word < 8; word++)
      old_word |= {32{word_select[word]}} & current_word[word*32 +: 32];
  end

  // busy rule on the state in the cycle of the write
  assign merged_enable = lane_select[ENABLE_BIT / 8] ? held_wdata[ENABLE_BIT % 32] : held_enable;
  assign merged_gang = lane_select[GANG_LSB / 8] ? held_wdata[GANG_LSB % 32 +: 4] : read_data[GANG_LSB +: 4];
  assign queue_busy = held_enable && !gang_idle[held_gang];
  assign merged_busy = merged_enable && !gang_idle[merged_gang];
  assign refuse = held_write && (queue_busy || merged_busy);
  assign accept_write = decide && held_write && !refuse;

  // macro pin registers
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      pin_valid <= 1'b0;
      pin_source <= '0;
    end else begin
      pin_valid <= |grant || accept_write;
      pin_source <= accept_write ? '0 : grant;
    end
  end

  always_ff @(posedge clk) begin
    pin_write <= accept_write;
    pin_address <= grant_queue;
  end

  // the read register also holds the merged word for the write
  cse_sram_64x256 u_sram (
    .clk          (clk),
    .enable       (pin_valid),
    .write_enable (pin_write),
    .address      (pin_address),
    .write_data   (read_data),
    .read_data    (macro_rdata)
  );

  // read register at the macro face
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      macro_valid <= 1'b0;
      macro_source <= '0;
      read_valid <= 1'b0;
      read_source <= '0;
    end else begin
      macro_valid <= pin_valid && !pin_write;
      macro_source <= pin_source;
      read_valid <= macro_valid;
      read_source <= macro_source;
    end
  end

  // read register by byte lane
  // A write loads its strobed lanes, and the enable lane for the flop copy of bit 24, the others keep
  // the word that was read.
  localparam int ENABLE_LANE = ENABLE_BIT / 8;

  logic [31:0]  lane_load;
  logic [255:0] read_next;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_load[lane] = macro_valid || (accept_write && lane_select[lane]);
      read_next[lane*8 +: 8] = macro_valid ? macro_rdata[lane*8 +: 8] : held_wdata[(lane % 4)*8 +: 8];
    end
    lane_load[ENABLE_LANE] = macro_valid || accept_write;
    if (!macro_valid && !lane_select[ENABLE_LANE])
      read_next[ENABLE_LANE*8 +: 8] = read_data[ENABLE_LANE*8 +: 8];
    if (!macro_valid)
      read_next[ENABLE_BIT] = merged_enable;
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic       lane_clk;
    logic [7:0] lane_data;

    cse_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= read_next[lane*8 +: 8];
    end

    assign read_data[lane*8 +: 8] = lane_data;
  end

  assign ctx_rvalid = read_source[REQ_RESTORE:REQ_SAVE] & {2{read_valid}};
  assign ctx_rdata = {read_data, read_data};

  // register response
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      reg_done <= 1'b0;
      reg_refused <= 1'b0;
    end else begin
      reg_done <= decide;
      reg_refused <= decide && refuse;
    end
  end

  assign reg_rdata = held_write ? '0 : old_word;

  // membership copy, one clock gate per queue
  // The reset is folded into the shared data and every gate opens while the local reset is low.
  logic       member_write;
  logic       member_enable;
  logic [3:0] member_gang;

  assign member_write = accept_write && word_select[3];
  assign member_enable = local_rst_n && merged_enable;
  assign member_gang = local_rst_n ? merged_gang : '0;

  for (genvar queue = 0; queue < 64; queue++) begin : g_member
    logic member_clk;

    cse_clock_gate u_member_gate (
      .clk         (clk),
      .enable      (!local_rst_n || (member_write && queue_select[queue])),
      .test_enable (scan_en),
      .gated_clk   (member_clk)
    );

    logic       enable;
    logic [3:0] gang;

    always_ff @(posedge member_clk) begin
      enable <= member_enable;
      gang <= member_gang;
    end

    assign queue_enable[queue] = enable;
    assign queue_gang[queue*4 +: 4] = gang;
  end

endmodule
