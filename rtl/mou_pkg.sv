// ============================================================================
// mou_pkg.sv               Shared sizes, classes and channel words
// ============================================================================

package mou_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int CMD_W     = 128;
  localparam int CPL_W     = 64;
  localparam int TAG_W     = 10;
  localparam int TAGS      = 1024;
  localparam int TGT_W     = 12;
  localparam int ROW_W     = 8;
  localparam int BANKS     = 16;
  localparam int BANK_W    = 4;
  localparam int LANES     = 4;
  localparam int COUNT_W   = 11;
  localparam int TIME_W    = 17;
  localparam int ENTRY_W   = 7;
  localparam int IQ_DEPTH  = 16;
  localparam int SLOT_W    = 4;
  localparam int DESC_SLOTS = 512;
  localparam int DESC_W    = 9;

  // Counter-bank queues: commands, updates and merged records
  localparam int BANK_COMMANDS = 4;
  localparam int BANK_UPDATES  = 4;
  localparam int BANK_RECORDS  = 4;

  localparam logic [ENTRY_W-1:0] ENTRY_NONE = '1;

  localparam logic [31:0] ID_VALUE = 32'h4D4F_5502;

  // ------------------------------------------------------------------------
  // Ordering class
  // ------------------------------------------------------------------------
  typedef enum logic [1:0] {
    CLASS_RELAXED = 2'd0,
    CLASS_RELEASE = 2'd1,
    CLASS_ACQUIRE = 2'd2,
    CLASS_ILLEGAL = 2'd3
  } op_class_t;

  // ------------------------------------------------------------------------
  // Command word fields
  // ------------------------------------------------------------------------
  function automatic op_class_t cmd_class(input logic [CMD_W-1:0] word);
    return op_class_t'(word[1:0]);
  endfunction

  function automatic logic [TGT_W-1:0] cmd_target(input logic [CMD_W-1:0] word);
    return word[13:2];
  endfunction

  function automatic logic [TAG_W-1:0] cmd_tag(input logic [CMD_W-1:0] word);
    return word[23:14];
  endfunction

  // Bank and row of a target; the XOR spreads strided targets over the banks
  function automatic logic [BANK_W-1:0] target_bank(input logic [TGT_W-1:0] target);
    return target[3:0] ^ target[7:4] ^ target[11:8];
  endfunction

  function automatic logic [ROW_W-1:0] target_row(input logic [TGT_W-1:0] target);
    return target[11:4];
  endfunction

  // ------------------------------------------------------------------------
  // Counter record, one SRAM word per target
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic               acquire;
    logic               closing;
    logic               epoch;
    logic [COUNT_W-1:0] count1;
    logic [COUNT_W-1:0] count0;
  } counter_rec_t;

  // ------------------------------------------------------------------------
  // Outstanding-operation record, half a table word
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [TIME_W-1:0] issued;
    op_class_t         op_class;
    logic              epoch;
    logic [TGT_W-1:0]  target;
  } op_rec_t;

  // ------------------------------------------------------------------------
  // Classifier to counter bank
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [ROW_W-1:0]   row;
    op_class_t          op_class;
    logic [SLOT_W-1:0]  slot;
    logic [ENTRY_W-1:0] entry;
  } bank_cmd_t;

  // ------------------------------------------------------------------------
  // Acknowledgment after the table read; also the completion record
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [TAG_W-1:0]  tag;
    op_class_t         op_class;
    logic [TGT_W-1:0]  target;
    logic              epoch;
    logic [TIME_W-1:0] issued;
  } ack_info_t;

  // ------------------------------------------------------------------------
  // Completion from a counter bank, stamped when the bank takes it
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [TAG_W-1:0]  tag;
    op_class_t         op_class;
    logic [TGT_W-1:0]  target;
    logic              epoch;
    logic [TIME_W-1:0] latency;
  } cpl_info_t;

  // ------------------------------------------------------------------------
  // Scoreboard entry to counter bank, in order per bank
  // ------------------------------------------------------------------------
  typedef enum logic [1:0] {
    UPDATE_COUNT   = 2'd0,
    UPDATE_CLOSE   = 2'd1,
    UPDATE_RELEASE = 2'd2,
    UPDATE_ACQUIRE = 2'd3
  } update_kind_t;

  typedef struct packed {
    update_kind_t       kind;
    logic [ROW_W-1:0]   row;
    logic [ENTRY_W-1:0] entry;
    logic               epoch;
  } bank_update_t;

  // ------------------------------------------------------------------------
  // Counter bank to scoreboard, in order per bank
  // ------------------------------------------------------------------------
  typedef enum logic [1:0] {
    EVENT_NEW     = 2'd0,
    EVENT_FORWARD = 2'd1,
    EVENT_WAKE    = 2'd2,
    EVENT_FREE    = 2'd3
  } event_kind_t;

  typedef struct packed {
    event_kind_t        kind;
    logic [ENTRY_W-1:0] entry;
    logic [SLOT_W-1:0]  slot;
    op_class_t          op_class;
    logic               epoch;
    logic               blocked;
  } bank_event_t;

  // ------------------------------------------------------------------------
  // Counter bank decision on an issue-queue slot
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic              issue;
    logic              epoch;
  } slot_decision_t;

  // ------------------------------------------------------------------------
  // Completion event word
  // ------------------------------------------------------------------------
  function automatic logic [CPL_W-1:0] completion_word(input cpl_info_t info);
    logic [CPL_W-1:0] word;
    word        = '0;
    word[9:0]   = info.tag;
    word[11:10] = info.op_class;
    word[23:12] = info.target;
    word[24]    = info.epoch;
    word[41:25] = info.latency;
    return word;
  endfunction

endpackage
