// ============================================================================
// mou_issue.sv             (interface stub)
// ============================================================================

module mou_issue
  import mou_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [TIME_W-1:0]    now,

  input  logic                 alloc_valid,
  input  logic [CMD_W-1:0]     alloc_word,
  output logic                 alloc_ready,
  output logic [SLOT_W-1:0]    alloc_slot,
  output logic [SLOT_W:0]      queue_count,

  input  logic [BANKS-1:0]     decision_valid,
  input  slot_decision_t       decision [BANKS],

  input  logic [SLOT_W-1:0]    held_slot,
  output logic [CMD_W-1:0]     held_word,
  input  logic                 held_done_valid,
  input  logic [SLOT_W-1:0]    held_done_slot,

  input  logic                 wake_valid,
  input  logic [CMD_W-1:0]     wake_word,
  input  logic                 wake_epoch,
  output logic                 wake_take,

  output logic                 iss_valid,
  output logic [CMD_W-1:0]     iss_data,
  input  logic                 iss_ready,

  output logic                 table_write_valid,
  output logic [TAG_W-1:0]     table_write_tag,
  output op_rec_t              table_write_rec,

  output logic                 issued_pulse,
  output logic                 idle
);
endmodule
