// ==========================================================================
// mou_tb_pkg.sv           Testbench constants, records and word functions
// ==========================================================================

`timescale 1ns/1ps

package mou_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int TARGETS        = 4096;
  localparam int TAGS           = 1024;
  localparam int LANES          = 4;
  localparam int BANKS          = 16;
  localparam int ENTRIES_MIN    = 48;
  localparam int ENTRIES_MAX    = 96;
  localparam int SLOTS          = 512;
  localparam int CLEAR_CYCLES   = 256;
  localparam int RESET_ACTS     = 3;      // edge of a reset at which it acts
  localparam int READY_EDGE     = 260;    // edge after the core reset's release
  localparam int ACK_EDGE       = 258;    // first edge after the counter clear
  localparam int WAKE_BOUND     = 12;
  localparam int LATENCY_WRAP   = 1 << 17;

  // --------------------------------------------------------------------------
  // Classes and operation states
  // --------------------------------------------------------------------------

  localparam int RELAXED = 0;
  localparam int RELEASE = 1;
  localparam int ACQUIRE = 2;
  localparam int ILLEGAL = 3;

  typedef enum int {
    OP_ACCEPTED,
    OP_ISSUED,
    OP_ACKED,
    OP_DONE,
    OP_LOST
  } op_state_e;

  // Core state as the acknowledgment lanes see it
  typedef enum int {
    CORE_ACTIVE,
    CORE_RESET,
    CORE_CLEAR
  } core_state_e;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_PARAM      = 12'h00C;
  localparam logic [11:0] REG_CMD_COUNT  = 12'h010;
  localparam logic [11:0] REG_ISS_COUNT  = 12'h014;
  localparam logic [11:0] REG_CPL_COUNT  = 12'h018;
  localparam logic [11:0] REG_ACK_DROP   = 12'h01C;
  localparam logic [11:0] REG_TAG_WAIT   = 12'h020;
  localparam logic [11:0] REG_HELD_COUNT = 12'h024;
  localparam logic [11:0] REG_ILLEGAL    = 12'h028;
  localparam logic [11:0] REG_OCCUPANCY  = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4D4F5502;

  // --------------------------------------------------------------------------
  // Operation record
  // --------------------------------------------------------------------------

  // Cycle fields hold -1 until the event has been seen.
  typedef struct {
    logic [127:0] word;
    int           cls;
    int           target;
    int           tag;
    int           epoch;
    int           hold_release;
    op_state_e    state;
    longint       accept_cycle;
    longint       issue_cycle;
    longint       ack_cycle;
    longint       process_cycle;
    longint       complete_cycle;
    longint       deadline;
  } op_rec_t;

  // --------------------------------------------------------------------------
  // Command request
  // --------------------------------------------------------------------------

  // A tag below 0 is chosen from the free tags when the command is offered,
  // on the given lane if that is 0 or above.
  typedef struct {
    int           cls;
    int           target;
    int           tag;
    int           lane;
    logic [103:0] payload;
  } request_t;

  // --------------------------------------------------------------------------
  // Word functions
  // --------------------------------------------------------------------------

  function automatic logic [127:0] command_word(int cls, int target, int tag, logic [103:0] payload);
    logic [127:0] word;
    word[1:0]    = 2'(cls);
    word[13:2]   = 12'(target);
    word[23:14]  = 10'(tag);
    word[127:24] = payload;
    return word;
  endfunction

  function automatic int bank_of(int target);
    logic [11:0] t;
    t = 12'(target);
    return int'(t[3:0] ^ t[7:4] ^ t[11:8]);
  endfunction

  function automatic string class_name(int cls);
    case (cls)
      RELAXED: return "relaxed";
      RELEASE: return "release";
      ACQUIRE: return "acquire";
      default: return "illegal";
    endcase
  endfunction

endpackage
