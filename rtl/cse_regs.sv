module cse_regs #(
  parameter int GANG_WIDTH = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_enable,
  input  logic          scan_en,

  // requests from the AXI4-Lite slave (axi_clk side, timed synchronously)
  input  logic          axi_released_in,
  input  logic          req_valid,
  input  logic          req_write,
  input  logic [15:0]   req_addr,
  input  logic [31:0]   req_wdata,
  input  logic [3:0]    req_wstrb,
  output logic          rsp_valid,
  output logic          rsp_error,
  output logic [31:0]   rsp_rdata,
  output logic          core_ready,

  // descriptor table and save-list access
  output logic          qdt_valid,
  input  logic          qdt_ready,
  output logic          qdt_write,
  output logic [5:0]    qdt_queue,
  output logic [2:0]    qdt_word,
  output logic          list_valid,
  input  logic          list_ready,
  output logic          list_write,
  output logic [5:0]    list_queue,
  output logic [3:0]    list_wave,
  output logic          list_word,
  output logic [31:0]   table_wdata,
  output logic [3:0]    table_wstrb,
  input  logic          qdt_done,
  input  logic          qdt_refused,
  input  logic [31:0]   qdt_rdata,
  input  logic          list_done,
  input  logic          list_refused,
  input  logic [31:0]   list_rdata,

  // limits
  output logic [9:0]    gang_drain_limit,
  output logic [4:0]    queue_drain_limit,
  output logic [23:0]   drain_time_limit,

  // status
  input  logic [159:0]  gang_status,
  input  logic [1023:0] queue_live,
  input  logic [1023:0] queue_saved,
  input  logic [239:0]  unit_free,
  input  logic [1279:0] unit_map,

  // errors and events: source 0 gang requests, 1 slot-free events, 2 refused gangs, 3 save lines
  input  logic [3:0]    error_valid,
  input  logic [15:0]   error_code,
  input  logic [127:0]  error_info,
  input  logic          gang_saved_event,
  input  logic          gang_idle_event,
  output logic          irq
);

  localparam logic [31:0] BLOCK_ID = 32'h4243_5345;
  localparam logic [23:0] DRAIN_TIME_RESET = 24'h01_0000;
  localparam int NUM_UNITS = 40;

  // register offsets
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_GANG_DRAIN_LIMIT = 16'h0010;
  localparam logic [15:0] ADDR_QUEUE_DRAIN_LIMIT = 16'h0014;
  localparam logic [15:0] ADDR_DRAIN_TIME_LIMIT = 16'h0018;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0024;
  localparam logic [15:0] ADDR_ERROR_CODE = 16'h0028;
  localparam logic [15:0] ADDR_ERROR_INFO = 16'h002C;
  localparam logic [15:0] ADDR_ERROR_COUNT = 16'h0030;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_LOCAL,
    STATE_TABLE,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // The reset pin reaches the slave through port_enable, so that an axi_clk edge that samples rst_n
  // low raises no READY.
  assign core_ready = port_enable && local_rst_n;

  // AXI domain reset as seen from clk
  // axi_released_in is low while either stage of the AXI reset pipe is low, and it falls at the
  // first axi_clk edge that samples the pin low, at which the slave resets. A request is taken only
  // once it has been high at three clk edges since this block's own reset, so that no request is
  // taken from the state that the slave and the pipe hold at power-up.
  logic [2:0] axi_released;
  logic       axi_in_reset;
  logic       axi_steady;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      axi_released <= '0;
    else
      axi_released <= {axi_released[1:0], axi_released_in};
  end

  assign axi_in_reset = !axi_released[0];
  assign axi_steady = &axi_released;

  // request capture
  state_t      state;
  logic        abandon;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [3:0]  held_wstrb;

  logic capture_clk;

  cse_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (state == STATE_IDLE),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_write <= req_write;
    held_addr <= req_addr;
    held_wdata <= req_wdata;
    held_wstrb <= req_wstrb;
  end

  // address decode
  logic       select_table;
  logic       select_list;
  logic       select_gang;
  logic       select_queue;
  logic       select_unit_free;
  logic       select_unit_map;
  logic       select_local;
  logic       local_known;
  logic [5:0] status_index;

  always_comb begin
    select_table = held_addr[15:11] == 5'b00010;
    select_list = held_addr[15:13] == 3'b001;
    select_gang = held_addr[15:6] == 10'h004;
    select_queue = held_addr[15:8] == 8'h02;
    select_unit_free = held_addr[15:8] == 8'h03 && held_addr[7:2] < 6'(NUM_UNITS);
    select_unit_map = held_addr[15:8] == 8'h04 && held_addr[7:2] < 6'(NUM_UNITS);
    status_index = held_addr[7:2];
    case ({held_addr[15:2], 2'b00})
      ADDR_ID,
      ADDR_CONFIG,
      ADDR_GANG_DRAIN_LIMIT,
      ADDR_QUEUE_DRAIN_LIMIT,
      ADDR_DRAIN_TIME_LIMIT,
      ADDR_IRQ_STATUS,
      ADDR_IRQ_ENABLE,
      ADDR_ERROR_CODE,
      ADDR_ERROR_INFO,
      ADDR_ERROR_COUNT: local_known = 1'b1;
      default: local_known = 1'b0;
    endcase
    select_local = local_known || select_gang || select_queue || select_unit_free || select_unit_map;
    if (held_addr[1:0] != 2'b00) begin
      select_table = 1'b0;
      select_list = 1'b0;
      select_local = 1'b0;
    end
  end

  // local registers
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [3:0]  first_code;
  logic [31:0] first_info;
  logic [15:0] error_count;
  logic        local_write;
  logic [31:0] byte_mask;

  assign local_write = state == STATE_LOCAL && held_write && select_local;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      byte_mask[lane*8 +: 8] = {8{held_wstrb[lane]}};
  end

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] mask,
                                        input logic [31:0] new_value);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      gang_drain_limit <= '0;
      queue_drain_limit <= '0;
      drain_time_limit <= DRAIN_TIME_RESET;
      irq_enable <= 3'b001;
    end else if (local_write) begin
      case ({held_addr[15:2], 2'b00})
        ADDR_GANG_DRAIN_LIMIT: gang_drain_limit <= 10'(merge(32'(gang_drain_limit), byte_mask, held_wdata));
        ADDR_QUEUE_DRAIN_LIMIT: queue_drain_limit <= 5'(merge(32'(queue_drain_limit), byte_mask, held_wdata));
        ADDR_DRAIN_TIME_LIMIT: drain_time_limit <= 24'(merge(32'(drain_time_limit), byte_mask, held_wdata));
        ADDR_IRQ_ENABLE: irq_enable <= 3'(merge(32'(irq_enable), byte_mask, held_wdata));
        default: ;
      endcase
    end
  end

  // error record
  // An event in the cycle of a clearing write wins, so the error of that cycle becomes the first one.
  logic [2:0]  status_clear;
  logic [2:0]  status_set;
  logic        any_error;
  logic [3:0]  lowest_code;
  logic [31:0] lowest_info;
  logic [2:0]  error_total;
  logic [16:0] count_sum;
  logic [15:0] count_base;

  always_comb begin
    status_clear = '0;
    if (local_write && {held_addr[15:2], 2'b00} == ADDR_IRQ_STATUS && held_wstrb[0])
      status_clear = held_wdata[2:0];
    any_error = |error_valid;
    status_set = {gang_idle_event, gang_saved_event, any_error};
    lowest_code = '0;
    lowest_info = '0;
    for (int source = 3; source >= 0; source--) begin
      if (error_valid[source]) begin
        lowest_code = error_code[source*4 +: 4];
        lowest_info = error_info[source*32 +: 32];
      end
    end
    error_total = '0;
    for (int source = 0; source < 4; source++)
      error_total = error_total + 3'(error_valid[source]);
    count_base = error_count;
    if (local_write && {held_addr[15:2], 2'b00} == ADDR_ERROR_COUNT)
      count_base = error_count & ~byte_mask[15:0];
    count_sum = {1'b0, count_base} + 17'(error_total);
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      irq_status <= '0;
      error_count <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | status_set;
      error_count <= count_sum[16] ? 16'hFFFF : count_sum[15:0];
      irq <= |(irq_status & irq_enable);
    end
  end

  logic first_load;
  logic first_clk;

  assign first_load = !local_rst_n || (any_error && (!irq_status[0] || status_clear[0]));

  cse_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_code <= local_rst_n ? lowest_code : '0;
    first_info <= local_rst_n ? lowest_info : '0;
  end

  // status words as one-hot AND-OR, the address group applied last
  logic [63:0] index_select;
  logic [9:0]  gang_word;
  logic [31:0] queue_word;
  logic [5:0]  free_word;
  logic [31:0] map_word;
  logic [31:0] status_rdata;

  always_comb begin
    for (int index = 0; index < 64; index++)
      index_select[index] = status_index == 6'(index);
    gang_word = '0;
    queue_word = '0;
    free_word = '0;
    map_word = '0;
    for (int gang = 0; gang < 16; gang++)
      gang_word |= {10{index_select[gang]}} & gang_status[gang*10 +: 10];
    for (int queue = 0; queue < 64; queue++)
      queue_word |= {32{index_select[queue]}} & {queue_saved[queue*16 +: 16], queue_live[queue*16 +: 16]};
    for (int unit = 0; unit < NUM_UNITS; unit++) begin
      free_word |= {6{index_select[unit]}} & unit_free[unit*6 +: 6];
      map_word |= {32{index_select[unit]}} & unit_map[unit*32 +: 32];
    end
    status_rdata = {32{select_gang}} & 32'(gang_word);
    status_rdata |= {32{select_queue}} & queue_word;
    status_rdata |= {32{select_unit_free}} & 32'(free_word);
    status_rdata |= {32{select_unit_map}} & map_word;
  end

  // read data of local and status registers
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = status_rdata;
    case ({held_addr[15:2], 2'b00})
      ADDR_ID: local_rdata = BLOCK_ID;
      ADDR_CONFIG: local_rdata = 32'(GANG_WIDTH);
      ADDR_GANG_DRAIN_LIMIT: local_rdata = 32'(gang_drain_limit);
      ADDR_QUEUE_DRAIN_LIMIT: local_rdata = 32'(queue_drain_limit);
      ADDR_DRAIN_TIME_LIMIT: local_rdata = 32'(drain_time_limit);
      ADDR_IRQ_STATUS: local_rdata = 32'(irq_status);
      ADDR_IRQ_ENABLE: local_rdata = 32'(irq_enable);
      ADDR_ERROR_CODE: local_rdata = 32'(first_code);
      ADDR_ERROR_INFO: local_rdata = first_info;
      ADDR_ERROR_COUNT: local_rdata = 32'(error_count);
      default: ;
    endcase
  end

  // table requests
  logic table_ready;
  logic table_done;

  assign qdt_write = held_write;
  assign qdt_queue = held_addr[10:5];
  assign qdt_word = held_addr[4:2];
  assign list_write = held_write;
  assign list_queue = held_addr[12:7];
  assign list_wave = held_addr[6:3];
  assign list_word = held_addr[2];
  assign table_wdata = held_wdata;
  assign table_wstrb = held_wstrb;
  assign table_ready = (qdt_valid && qdt_ready) || (list_valid && list_ready);
  assign table_done = qdt_done || list_done;

  // access sequence
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      state <= STATE_IDLE;
      abandon <= 1'b0;
      qdt_valid <= 1'b0;
      list_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          abandon <= 1'b0;
          if (req_valid && axi_steady)
            state <= STATE_DECODE;
        end
        STATE_DECODE: begin
          if (select_table || select_list) begin
            qdt_valid <= select_table;
            list_valid <= select_list;
            state <= STATE_TABLE;
          end else begin
            state <= STATE_LOCAL;
          end
        end
        STATE_LOCAL: begin
          rsp_valid <= 1'b1;
          state <= STATE_RESPOND;
        end
        STATE_TABLE: begin
          if (table_ready) begin
            qdt_valid <= 1'b0;
            list_valid <= 1'b0;
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (table_done) begin
            rsp_valid <= !abandon && !axi_in_reset;
            state <= (abandon || axi_in_reset) ? STATE_IDLE : STATE_RESPOND;
          end
        end
        default: begin
          if (!req_valid) begin
            rsp_valid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase

      // A reset of the AXI domain drops the transaction on this side too. An access returned to idle
      // raises no table request.
      if (axi_in_reset) begin
        abandon <= 1'b1;
        rsp_valid <= 1'b0;
        if (state == STATE_DECODE || state == STATE_LOCAL || state == STATE_RESPOND)
          state <= STATE_IDLE;
        if (state == STATE_DECODE) begin
          qdt_valid <= 1'b0;
          list_valid <= 1'b0;
        end
      end
    end
  end

  logic response_load;
  logic response_clk;

  assign response_load = state == STATE_LOCAL || (state == STATE_WAIT && table_done);

  cse_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == STATE_LOCAL) begin
      rsp_error <= !select_local;
      rsp_rdata <= select_local && !held_write ? local_rdata : '0;
    end else begin
      rsp_error <= qdt_refused || list_refused;
      rsp_rdata <= qdt_done ? qdt_rdata : list_rdata;
    end
  end

endmodule
