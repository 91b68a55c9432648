package cse_tb_pkg;

  // sizes
  localparam int QUEUES = 64;
  localparam int WAVES = 16;
  localparam int GANGS = 16;
  localparam int UNITS = 40;
  localparam int SLOTS = 32;
  localparam int SAVE_CREDIT_DEPTH = 128;
  localparam int READ_CREDIT_DEPTH = 128;

  // register offsets
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONFIG = 16'h0004;
  localparam bit [15:0] REG_GANG_DRAIN_LIMIT = 16'h0010;
  localparam bit [15:0] REG_QUEUE_DRAIN_LIMIT = 16'h0014;
  localparam bit [15:0] REG_DRAIN_TIME_LIMIT = 16'h0018;
  localparam bit [15:0] REG_IRQ_STATUS = 16'h0020;
  localparam bit [15:0] REG_IRQ_ENABLE = 16'h0024;
  localparam bit [15:0] REG_ERROR_CODE = 16'h0028;
  localparam bit [15:0] REG_ERROR_INFO = 16'h002C;
  localparam bit [15:0] REG_ERROR_COUNT = 16'h0030;
  localparam bit [15:0] REG_GANG_STATUS = 16'h0100;
  localparam bit [15:0] REG_QUEUE_STATUS = 16'h0200;
  localparam bit [15:0] REG_UNIT_FREE = 16'h0300;
  localparam bit [15:0] REG_UNIT_MAP = 16'h0400;
  localparam bit [15:0] REG_DESC = 16'h1000;
  localparam bit [15:0] REG_ENTRY = 16'h2000;

  localparam bit [31:0] ID_VALUE = 32'h42435345;

  // gang states
  localparam int ST_IDLE = 0;
  localparam int ST_PENDING = 1;
  localparam int ST_RESTORING = 2;
  localparam int ST_RUNNING = 3;
  localparam int ST_DRAINING = 4;
  localparam int ST_SAVING = 5;
  localparam int ST_SAVED = 6;

  // error codes
  localparam int E_GANG_REQUEST = 1;
  localparam int E_DEMAND = 2;
  localparam int E_MEMBERS = 3;
  localparam int E_AREA = 4;
  localparam int E_ENTRY = 5;
  localparam int E_SAVE_TAG = 6;
  localparam int E_SAVE_INDEX = 7;
  localparam int E_SLOT_FREE = 8;

  // command and event codes
  localparam int OP_LAUNCH = 0;
  localparam int OP_RESTORE = 1;
  localparam int OP_SAVE = 2;
  localparam int GANG_RESUME = 1;
  localparam int GANG_SUSPEND = 2;
  localparam int SF_ENDED = 0;
  localparam int SF_SAVED = 1;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  typedef bit [511:0] line_t;

  typedef struct {
    int op;
    int unit;
    int slot;
    int queue;
    int wave;
    int handle;
    int lines;
    int priority_level;
    bit [63:0] raw;
  } command_t;

  // failure record of the whole bench
  longint unsigned bench_cycle;
  int unsigned bench_failures;
  int unsigned bench_fail_print_limit = 20;
  string bench_first_failure = "";

  function automatic void bench_fail(string message);
    if (bench_failures == 0) bench_first_failure = message;
    bench_failures++;
    if (bench_failures <= bench_fail_print_limit)
      $display("BENCH FAIL cycle %0d: %s", bench_cycle, message);
  endfunction

  function automatic void bench_note(string message);
    $display("note cycle %0d: %s", bench_cycle, message);
  endfunction

  // power-up state placed by the probes of +test=powerup, one bit for each probe
  bit [1:0] powerup_placed = '0;

  function automatic bit powerup_run();
    string name;
    return $value$plusargs("test=%s", name) && name == "powerup";
  endfunction

  // field encoders
  function automatic bit [63:0] gang_request(int op, int gang, int slice);
    bit [63:0] data;
    data = '0;
    data[1:0] = op[1:0];
    data[7:2] = gang[5:0];
    data[31:8] = slice[23:0];
    return data;
  endfunction

  function automatic bit [31:0] slot_free_event(int kind, int queue, int wave, int unit, int slot);
    bit [31:0] data;
    data = '0;
    data[0] = kind[0];
    data[6:1] = queue[5:0];
    data[10:7] = wave[3:0];
    data[16:11] = unit[5:0];
    data[21:17] = slot[4:0];
    return data;
  endfunction

  function automatic command_t decode_command(bit [63:0] data);
    command_t command;
    command.op = int'(data[1:0]);
    command.unit = int'(data[7:2]);
    command.slot = int'(data[12:8]);
    command.queue = int'(data[18:13]);
    command.wave = int'(data[22:19]);
    command.handle = int'(data[32:23]);
    command.lines = int'(data[42:33]);
    command.priority_level = int'(data[46:43]);
    command.raw = data;
    return command;
  endfunction

  function automatic bit [19:0] line_tag(int handle, int index);
    return {handle[9:0], index[9:0]};
  endfunction

  function automatic int handle_low(int member, int wave);
    return (member << 4) | wave;
  endfunction

  function automatic bit [15:0] desc_address(int queue, int word);
    return REG_DESC + 16'(queue * 32 + word * 4);
  endfunction

  function automatic bit [15:0] entry_address(int queue, int wave, int word);
    return REG_ENTRY + 16'(queue * 128 + wave * 8 + word * 4);
  endfunction

  function automatic bit [31:0] desc_word3(int wave_count, int gang, int priority_level, bit enable);
    bit [31:0] word;
    word = '0;
    word[4:0] = wave_count[4:0];
    word[11:8] = gang[3:0];
    word[19:16] = priority_level[3:0];
    word[24] = enable;
    return word;
  endfunction

  function automatic bit [31:0] entry_word0(int unit, int slot, int lines);
    bit [31:0] word;
    word = '0;
    word[5:0] = unit[5:0];
    word[12:8] = slot[4:0];
    word[25:16] = lines[9:0];
    return word;
  endfunction

  // line contents: a 64-bit token in the low word and a spread of it above
  function automatic line_t line_from_token(bit [63:0] token);
    line_t data;
    bit [63:0] mix;
    mix = token;
    data[63:0] = token;
    for (int k = 1; k < 8; k++) begin
      mix = mix * 64'h9E3779B97F4A7C15 + 64'(k);
      mix = mix ^ (mix >> 29);
      data[k*64 +: 64] = mix;
    end
    return data;
  endfunction

  // contents of a line never written by the block
  function automatic line_t memory_default(bit [41:0] line_address);
    return line_from_token({22'h2A5A5, line_address});
  endfunction

endpackage
