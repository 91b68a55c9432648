module cse_save_lists (
  input  logic          clk,
  input  logic          rst_n,

  // register access, one 32-bit word of an entry
  input  logic          reg_valid,
  output logic          reg_ready,
  input  logic          reg_write,
  input  logic [5:0]    reg_queue,
  input  logic [3:0]    reg_wave,
  input  logic          reg_word,
  input  logic [31:0]   reg_wdata,
  input  logic [3:0]    reg_wstrb,
  output logic          reg_done,
  output logic          reg_refused,
  output logic [31:0]   reg_rdata,

  // entry reads for the contexts: port 0 save, port 1 restore, one lane per bank
  input  logic [7:0]    read_valid,
  output logic [7:0]    read_ready,
  input  logic [63:0]   read_row,
  output logic [7:0]    read_rvalid,
  output logic [511:0]  read_rdata,

  // whole-entry write-backs: port 0 save offsets, port 1 restore slots
  input  logic [1:0]    write_valid,
  output logic [1:0]    write_ready,
  input  logic [11:0]   write_queue,
  input  logic [7:0]    write_wave,
  input  logic [127:0]  write_data,

  // for the busy rule
  input  logic [63:0]   queue_enable,
  input  logic [255:0]  queue_gang,
  input  logic [15:0]   gang_idle
);

  localparam int NUM_BANKS = 4;

  // requester numbers within a bank
  localparam int REQ_REG = 0;
  localparam int REQ_READ_SAVE = 1;
  localparam int REQ_READ_RESTORE = 2;
  localparam int REQ_WRITE_SAVE = 3;
  localparam int REQ_WRITE_RESTORE = 4;
  localparam int NUM_REQUESTERS = 5;

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // register request held for its read-modify-write
  logic        reg_pending;
  logic        held_write;
  logic [5:0]  held_queue;
  logic [3:0]  held_wave;
  logic        held_word;
  logic [31:0] held_wdata;
  logic [3:0]  held_wstrb;
  logic [1:0]  held_bank;

  logic [NUM_REQUESTERS-1:0] grant [NUM_BANKS];
  logic [NUM_BANKS-1:0]      decide;
  logic [63:0]               bank_data [NUM_BANKS];
  logic [63:0]               old_entry;
  logic [63:0]               merged_entry;
  logic [31:0]               old_word;
  logic [31:0]               merged_word;
  logic                      refuse;
  logic                      any_decide;

  // macro pins
  logic [NUM_BANKS-1:0]      bank_enable;
  logic [NUM_BANKS-1:0]      bank_write;
  logic [7:0]                bank_address [NUM_BANKS];
  logic [63:0]               bank_wdata [NUM_BANKS];
  logic [63:0]               bank_rdata [NUM_BANKS];

  assign held_bank = held_queue[1:0];
  assign any_decide = |decide;

  // register request capture
  always_ff @(posedge clk) begin
    if (!local_rst_n)
      reg_pending <= 1'b0;
    else if (reg_ready)
      reg_pending <= 1'b1;
    else if (any_decide)
      reg_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reg_ready) begin
      held_write <= reg_write;
      held_queue <= reg_queue;
      held_wave <= reg_wave;
      held_word <= reg_word;
      held_wdata <= reg_wdata;
      held_wstrb <= reg_wstrb;
    end
  end

  // register merge
  // The busy test is made in the cycle that loads the write, so a write-back granted between the read
  // and this cycle can only belong to a queue that is still busy, and the register write is refused.
  always_comb begin
    old_entry = bank_data[held_bank];
    old_word = held_word ? old_entry[63:32] : old_entry[31:0];
    for (int lane = 0; lane < 4; lane++)
      merged_word[lane*8 +: 8] = held_wstrb[lane] ? held_wdata[lane*8 +: 8] : old_word[lane*8 +: 8];
    merged_entry = old_entry;
    if (held_word)
      merged_entry[63:32] = merged_word;
    else
      merged_entry[31:0] = merged_word;
  end

  assign refuse = held_write && queue_enable[held_queue] && !gang_idle[queue_gang[held_queue*4 +: 4]];

  // banks
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [NUM_REQUESTERS-1:0] request;
    logic [2:0]                next_index;
    logic                      accept_write;

    logic                      pin_valid;
    logic                      pin_write;
    logic [7:0]                pin_address;
    logic [63:0]               pin_wdata;
    logic [NUM_REQUESTERS-1:0] pin_source;
    logic [7:0]                grant_address;
    logic [63:0]               grant_wdata;

    logic                      macro_valid;
    logic [NUM_REQUESTERS-1:0] macro_source;
    logic [63:0]               macro_rdata;
    logic                      data_valid;
    logic [NUM_REQUESTERS-1:0] data_source;
    logic [63:0]               data;

    // requests and their round-robin grant
    assign decide[bank] = data_valid && data_source[REQ_REG];
    assign accept_write = decide[bank] && held_write && !refuse;

    always_comb begin
      request[REQ_REG] = reg_valid && !reg_pending && reg_queue[1:0] == 2'(bank);
      request[REQ_READ_SAVE] = read_valid[bank];
      request[REQ_READ_RESTORE] = read_valid[NUM_BANKS + bank];
      request[REQ_WRITE_SAVE] = write_valid[0] && write_queue[1:0] == 2'(bank);
      request[REQ_WRITE_RESTORE] = write_valid[1] && write_queue[7:6] == 2'(bank);
      if (!local_rst_n || decide[bank])
        request = '0;
    end

    always_comb begin
      logic [3:0] index;
      grant[bank] = '0;
      for (int step = NUM_REQUESTERS - 1; step >= 0; step--) begin
        index = 4'(next_index) + 4'(step);
        if (index >= 4'(NUM_REQUESTERS))
          index = index - 4'(NUM_REQUESTERS);
        if (request[index[2:0]]) begin
          grant[bank] = '0;
          grant[bank][index[2:0]] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        next_index <= '0;
      end else begin
        for (int index = 0; index < NUM_REQUESTERS; index++) begin
          if (grant[bank][index])
            next_index <= (index == NUM_REQUESTERS - 1) ? 3'd0 : 3'(index + 1);
        end
      end
    end

    always_comb begin
      grant_address = {reg_queue[5:2], reg_wave};
      grant_wdata = write_data[63:0];
      if (grant[bank][REQ_READ_SAVE])
        grant_address = read_row[bank*8 +: 8];
      if (grant[bank][REQ_READ_RESTORE])
        grant_address = read_row[(NUM_BANKS + bank)*8 +: 8];
      if (grant[bank][REQ_WRITE_SAVE])
        grant_address = {write_queue[5:2], write_wave[3:0]};
      if (grant[bank][REQ_WRITE_RESTORE]) begin
        grant_address = {write_queue[11:8], write_wave[7:4]};
        grant_wdata = write_data[127:64];
      end
    end

    // macro pin registers
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        pin_valid <= 1'b0;
        pin_write <= 1'b0;
        pin_source <= '0;
      end else begin
        pin_valid <= |grant[bank] || accept_write;
        pin_write <= accept_write || grant[bank][REQ_WRITE_SAVE] || grant[bank][REQ_WRITE_RESTORE];
        pin_source <= accept_write ? '0 : grant[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (accept_write) begin
        pin_address <= {held_queue[5:2], held_wave};
        pin_wdata <= merged_entry;
      end else begin
        pin_address <= grant_address;
        pin_wdata <= grant_wdata;
      end
    end

    assign bank_enable[bank] = pin_valid;
    assign bank_write[bank] = pin_write;
    assign bank_address[bank] = pin_address;
    assign bank_wdata[bank] = pin_wdata;
    assign macro_rdata = bank_rdata[bank];

    // read register at the macro face
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        macro_valid <= 1'b0;
        macro_source <= '0;
        data_valid <= 1'b0;
        data_source <= '0;
      end else begin
        macro_valid <= pin_valid && !pin_write;
        macro_source <= pin_source;
        data_valid <= macro_valid;
        data_source <= macro_source;
      end
    end

    always_ff @(posedge clk) begin
      data <= macro_rdata;
    end

    assign bank_data[bank] = data;
    assign read_rvalid[bank] = data_valid && data_source[REQ_READ_SAVE];
    assign read_rvalid[NUM_BANKS + bank] = data_valid && data_source[REQ_READ_RESTORE];
    assign read_rdata[bank*64 +: 64] = data;
    assign read_rdata[(NUM_BANKS + bank)*64 +: 64] = data;
    assign read_ready[bank] = grant[bank][REQ_READ_SAVE];
    assign read_ready[NUM_BANKS + bank] = grant[bank][REQ_READ_RESTORE];
  end

  cse_sram_256x64 u_bank0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_wdata[0]),
    .read_data    (bank_rdata[0])
  );

  cse_sram_256x64 u_bank1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_wdata[1]),
    .read_data    (bank_rdata[1])
  );

  cse_sram_256x64 u_bank2 (
    .clk          (clk),
    .enable       (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_wdata[2]),
    .read_data    (bank_rdata[2])
  );

  cse_sram_256x64 u_bank3 (
    .clk          (clk),
    .enable       (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (bank_wdata[3]),
    .read_data    (bank_rdata[3])
  );

  assign reg_ready = grant[reg_queue[1:0]][REQ_REG];
  assign write_ready[0] = grant[write_queue[1:0]][REQ_WRITE_SAVE];
  assign write_ready[1] = grant[write_queue[7:6]][REQ_WRITE_RESTORE];

  // register response
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      reg_done <= 1'b0;
      reg_refused <= 1'b0;
    end else begin
      reg_done <= any_decide;
      reg_refused <= any_decide && refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (any_decide)
      reg_rdata <= held_write ? '0 : old_word;
  end

endmodule
