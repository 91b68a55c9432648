module cse_save_lists (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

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
  localparam int NUM_READERS = 3;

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
  logic [3:0]                bank_select;
  logic [7:0]                low_select;
  logic [7:0]                high_select;
  logic [7:0]                lane_select;
  logic                      held_enable;
  logic [3:0]                held_gang;
  logic [63:0]               old_entry;
  logic [63:0]               merged_entry;
  logic [31:0]               old_word;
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

  logic held_clk;

  cse_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (reg_ready),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_write;
    held_queue <= reg_queue;
    held_wave <= reg_wave;
    held_word <= reg_word;
    held_wdata <= reg_wdata;
    held_wstrb <= reg_wstrb;
  end

  // one-hot selects of the held request
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++)
      bank_select[bank] = held_bank == 2'(bank);
    for (int index = 0; index < 8; index++) begin
      low_select[index] = held_queue[2:0] == 3'(index);
      high_select[index] = held_queue[5:3] == 3'(index);
    end
    for (int lane = 0; lane < 8; lane++)
      lane_select[lane] = held_word == 1'(lane / 4) && held_wstrb[lane % 4];
  end

  // register merge by byte lane
  // The busy test is made in the cycle that loads the write, so a write-back granted between the read
  // and this cycle can only belong to a queue that is still busy, and the register write is refused.
  always_comb begin
    old_entry = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      old_entry |= {64{bank_select[bank]}} & bank_data[bank];
    old_word = held_word ? old_entry[63:32] : old_entry[31:0];
    for (int lane = 0; lane < 8; lane++)
      merged_entry[lane*8 +: 8] = lane_select[lane] ? held_wdata[(lane % 4)*8 +: 8] : old_entry[lane*8 +: 8];
  end

  // membership of the held queue, registered
  // It is taken one cycle before the decision. The membership copy changes only through register
  // writes of the descriptor table, and those never overlap an access to these banks.
  logic [4:0] member_next;

  always_comb begin
    member_next = '0;
    for (int queue = 0; queue < 64; queue++)
      member_next |= {5{low_select[queue % 8] && high_select[queue / 8]}}
                     & {queue_enable[queue], queue_gang[queue*4 +: 4]};
  end

  always_ff @(posedge clk) begin
    {held_enable, held_gang} <= member_next;
  end

  assign refuse = held_write && held_enable && !gang_idle[held_gang];

  // banks
  function automatic logic [NUM_REQUESTERS-1:0] first_request(input logic [NUM_REQUESTERS-1:0] bits);
    first_request = '0;
    for (int index = NUM_REQUESTERS - 1; index >= 0; index--) begin
      if (bits[index]) begin
        first_request = '0;
        first_request[index] = 1'b1;
      end
    end
  endfunction

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [NUM_REQUESTERS-1:0] request;
    logic [NUM_REQUESTERS-1:0] after_last;
    logic [NUM_REQUESTERS-1:0] next_after;
    logic                      accept_write;

    logic                      pin_valid;
    logic                      pin_write;
    logic [7:0]                pin_address;
    logic [63:0]               pin_wdata;
    logic [NUM_READERS-1:0]    pin_source;
    logic [7:0]                grant_address;
    logic [63:0]               grant_wdata;

    logic                      macro_valid;
    logic [NUM_READERS-1:0]    macro_source;
    logic [63:0]               macro_rdata;
    logic                      data_valid;
    logic [NUM_READERS-1:0]    data_source;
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

    // the first requester after the last one granted, else the first one
    always_comb begin
      logic masked_any;
      logic seen;
      masked_any = |(request & after_last);
      grant[bank] = first_request(masked_any ? request & after_last : request);
      seen = 1'b0;
      for (int index = 0; index < NUM_REQUESTERS; index++) begin
        next_after[index] = seen;
        seen |= grant[bank][index];
      end
    end

    always_ff @(posedge clk) begin
      if (!local_rst_n)
        after_last <= '0;
      else if (|grant[bank])
        after_last <= next_after;
    end

    // pin data as one-hot AND-OR, the register write excludes every grant
    always_comb begin
      grant_address = {8{accept_write}} & {held_queue[5:2], held_wave};
      grant_address |= {8{grant[bank][REQ_REG]}} & {reg_queue[5:2], reg_wave};
      grant_address |= {8{grant[bank][REQ_READ_SAVE]}} & read_row[bank*8 +: 8];
      grant_address |= {8{grant[bank][REQ_READ_RESTORE]}} & read_row[(NUM_BANKS + bank)*8 +: 8];
      grant_address |= {8{grant[bank][REQ_WRITE_SAVE]}} & {write_queue[5:2], write_wave[3:0]};
      grant_address |= {8{grant[bank][REQ_WRITE_RESTORE]}} & {write_queue[11:8], write_wave[7:4]};
      grant_wdata = {64{accept_write}} & merged_entry;
      grant_wdata |= {64{grant[bank][REQ_WRITE_SAVE]}} & write_data[63:0];
      grant_wdata |= {64{grant[bank][REQ_WRITE_RESTORE]}} & write_data[127:64];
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
        pin_source <= accept_write ? '0 : grant[bank][NUM_READERS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      pin_address <= grant_address;
      pin_wdata <= grant_wdata;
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

  logic response_clk;

  cse_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (any_decide),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    reg_rdata <= held_write ? '0 : old_word;
  end

endmodule
