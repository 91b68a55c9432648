module cse_qdt (
  input  logic          clk,
  input  logic          rst_n,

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
  logic [255:0]              pin_wdata;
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
  logic [1:0]                next_index;
  logic                      decide;
  logic [5:0]                grant_queue;

  // register decision
  logic [255:0] current_word;
  logic [31:0]  old_word;
  logic [31:0]  merged_word;
  logic [255:0] merged_descriptor;
  logic         merged_enable;
  logic [3:0]   merged_gang;
  logic [3:0]   held_gang;
  logic         queue_busy;
  logic         merged_busy;
  logic         refuse;
  logic         accept_write;

  // requests and their round-robin grant
  // The register decision takes the pin registers for its write, so nothing is granted in that cycle.
  assign decide = read_valid && read_source[REQ_REG];

  always_comb begin
    request[REQ_REG] = reg_valid && !reg_pending;
    request[REQ_SAVE] = ctx_valid[0];
    request[REQ_RESTORE] = ctx_valid[1];
    if (!local_rst_n || decide)
      request = '0;
  end

  always_comb begin
    logic [2:0] index;
    grant = '0;
    for (int step = NUM_REQUESTERS - 1; step >= 0; step--) begin
      index = 3'(next_index) + 3'(step);
      if (index >= 3'(NUM_REQUESTERS))
        index = index - 3'(NUM_REQUESTERS);
      if (request[index[1:0]]) begin
        grant = '0;
        grant[index[1:0]] = 1'b1;
      end
    end
  end

  assign reg_ready = grant[REQ_REG];
  assign ctx_ready = grant[REQ_RESTORE:REQ_SAVE];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      next_index <= '0;
    end else begin
      for (int index = 0; index < NUM_REQUESTERS; index++) begin
        if (grant[index])
          next_index <= (index == NUM_REQUESTERS - 1) ? 2'd0 : 2'(index + 1);
      end
    end
  end

  always_comb begin
    grant_queue = reg_queue;
    if (grant[REQ_SAVE])
      grant_queue = ctx_queue[5:0];
    if (grant[REQ_RESTORE])
      grant_queue = ctx_queue[11:6];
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

  always_ff @(posedge clk) begin
    if (grant[REQ_REG]) begin
      held_write <= reg_write;
      held_queue <= reg_queue;
      held_word <= reg_word;
      held_wdata <= reg_wdata;
      held_wstrb <= reg_wstrb;
    end
  end

  // word as the register port sees it
  // Word 3 bit 24 comes from the enable flop, so that a queue reads and merges as disabled after a
  // core reset even though the table still holds its old descriptor.
  always_comb begin
    current_word = read_data;
    current_word[ENABLE_BIT] = queue_enable[held_queue];
    old_word = current_word[held_word*32 +: 32];
    for (int lane = 0; lane < 4; lane++)
      merged_word[lane*8 +: 8] = held_wstrb[lane] ? held_wdata[lane*8 +: 8] : old_word[lane*8 +: 8];
    merged_descriptor = current_word;
    merged_descriptor[held_word*32 +: 32] = merged_word;
  end

  // busy rule on the state in the cycle of the write
  assign merged_enable = merged_descriptor[ENABLE_BIT];
  assign merged_gang = merged_descriptor[GANG_LSB +: 4];
  assign held_gang = queue_gang[held_queue*4 +: 4];
  assign queue_busy = queue_enable[held_queue] && !gang_idle[held_gang];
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
    if (accept_write) begin
      pin_write <= 1'b1;
      pin_address <= held_queue;
      pin_wdata <= merged_descriptor;
    end else begin
      pin_write <= 1'b0;
      pin_address <= grant_queue;
    end
  end

  cse_sram_64x256 u_sram (
    .clk          (clk),
    .enable       (pin_valid),
    .write_enable (pin_write),
    .address      (pin_address),
    .write_data   (pin_wdata),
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

  always_ff @(posedge clk) begin
    read_data <= macro_rdata;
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

  always_ff @(posedge clk) begin
    if (decide)
      reg_rdata <= held_write ? '0 : old_word;
  end

  // membership copy
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      queue_enable <= '0;
      queue_gang <= '0;
    end else if (accept_write && held_word == 3'd3) begin
      queue_enable[held_queue] <= merged_enable;
      queue_gang[held_queue*4 +: 4] <= merged_gang;
    end
  end

endmodule
