package cse_pkg;

  // sizes
  localparam int NUM_QUEUES = 64;
  localparam int WAVES_PER_QUEUE = 16;
  localparam int NUM_GANGS = 16;
  localparam int NUM_UNITS = 40;
  localparam int SLOTS_PER_UNIT = 32;
  localparam int NUM_BANKS = 4;
  localparam int LINE_BITS = 512;
  localparam int LINE_ADDR_BITS = 42;
  localparam int BYTE_ADDR_BITS = 48;
  localparam int STAGE_DEPTH = 128;

  // field widths
  localparam int QUEUE_BITS = 6;
  localparam int WAVE_BITS = 4;
  localparam int GANG_BITS = 4;
  localparam int UNIT_BITS = 6;
  localparam int SLOT_BITS = 5;
  localparam int LINES_BITS = 10;
  localparam int OFFSET_BITS = 14;
  localparam int AREA_BITS = 16;
  localparam int PRIORITY_BITS = 4;
  localparam int HANDLE_BITS = 10;
  localparam int SLICE_BITS = 24;
  localparam int MEMBER_BITS = 4;

  // gang request operations
  localparam logic [1:0] GANG_OP_RESUME = 2'd1;
  localparam logic [1:0] GANG_OP_SUSPEND = 2'd2;

  // wave command operations
  localparam logic [1:0] CMD_LAUNCH = 2'd0;
  localparam logic [1:0] CMD_RESTORE = 2'd1;
  localparam logic [1:0] CMD_SAVE = 2'd2;

  // slot-free event kinds
  localparam logic SF_ENDED = 1'b0;
  localparam logic SF_SAVED = 1'b1;

  // gang states
  typedef enum logic [2:0] {
    GANG_IDLE = 3'd0,
    GANG_PENDING = 3'd1,
    GANG_RESTORING = 3'd2,
    GANG_RUNNING = 3'd3,
    GANG_DRAINING = 3'd4,
    GANG_SAVING = 3'd5,
    GANG_SAVED = 3'd6
  } gang_state_t;

  // error codes
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_GANG_REQUEST = 4'd1;
  localparam logic [3:0] ERR_DEMAND = 4'd2;
  localparam logic [3:0] ERR_MEMBERS = 4'd3;
  localparam logic [3:0] ERR_AREA = 4'd4;
  localparam logic [3:0] ERR_ENTRY = 4'd5;
  localparam logic [3:0] ERR_SAVE_TAG = 4'd6;
  localparam logic [3:0] ERR_SAVE_INDEX = 4'd7;
  localparam logic [3:0] ERR_SLOT_FREE = 4'd8;

  // qs_gang_data
  typedef struct packed {
    logic [31:0] reserved;
    logic [SLICE_BITS-1:0] slice;
    logic [5:0] gang;
    logic [1:0] op;
  } gang_request_t;

  // se_sf_data
  typedef struct packed {
    logic [9:0] reserved;
    logic [SLOT_BITS-1:0] slot;
    logic [UNIT_BITS-1:0] unit;
    logic [WAVE_BITS-1:0] wave;
    logic [QUEUE_BITS-1:0] queue;
    logic kind;
  } slot_free_t;

  // se_cmd_data
  typedef struct packed {
    logic [16:0] reserved;
    logic [PRIORITY_BITS-1:0] priority_level;
    logic [LINES_BITS-1:0] lines;
    logic [HANDLE_BITS-1:0] handle;
    logic [WAVE_BITS-1:0] wave;
    logic [QUEUE_BITS-1:0] queue;
    logic [SLOT_BITS-1:0] slot;
    logic [UNIT_BITS-1:0] unit;
    logic [1:0] op;
  } wave_command_t;

  // se_sv_tag and se_rs_tag
  typedef struct packed {
    logic [HANDLE_BITS-1:0] handle;
    logic [LINES_BITS-1:0] index;
  } line_tag_t;

  // wave handle
  typedef struct packed {
    logic context_bit;
    logic zero;
    logic [MEMBER_BITS-1:0] member;
    logic [WAVE_BITS-1:0] wave;
  } wave_handle_t;

  // save-list entry, one 64-bit bank word
  typedef struct packed {
    logic [17:0] reserved_hi;
    logic [OFFSET_BITS-1:0] offset;
    logic [5:0] reserved_mid;
    logic [LINES_BITS-1:0] lines;
    logic [2:0] reserved_lo;
    logic [SLOT_BITS-1:0] slot;
    logic [1:0] reserved_unit;
    logic [UNIT_BITS-1:0] unit;
  } list_entry_t;

  // queue descriptor, one 256-bit table word
  typedef struct packed {
    logic [127:0] reserved_words;
    logic [6:0] reserved_enable;
    logic enable;
    logic [3:0] reserved_priority;
    logic [PRIORITY_BITS-1:0] priority_level;
    logic [3:0] reserved_gang;
    logic [GANG_BITS-1:0] gang;
    logic [2:0] reserved_count;
    logic [4:0] wave_count;
    logic [15:0] reserved_area;
    logic [AREA_BITS-1:0] area_lines;
    logic [21:0] reserved_base;
    logic [LINE_ADDR_BITS-1:0] base;
  } descriptor_t;

endpackage
