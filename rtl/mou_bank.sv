// ============================================================================
// mou_bank.sv              (interface stub)
// ============================================================================

module mou_bank
  import mou_pkg::*;
#(
  parameter int BANK    = 0,
  parameter int ENTRIES = 64
) (
  input  logic                 clk,
  input  logic                 rst,
  output logic                 init_done,

  input  logic                 cmd_valid,
  input  bank_cmd_t            cmd,
  output logic                 cmd_pop,

  input  logic                 ack_valid,
  input  ack_info_t            ack,
  output logic                 ack_taken,

  input  logic                 update_valid,
  input  bank_update_t         update,
  output logic                 update_pop,

  input  logic [ENTRIES-1:0]   entry_empty,

  output logic                 decision_valid,
  output slot_decision_t       decision,

  output logic                 event_valid,
  output bank_event_t          event_word,
  input  logic                 event_taken,

  output logic                 return_valid,
  output logic [ENTRY_W-1:0]   return_entry,

  output logic                 cpl_valid,
  output ack_info_t            cpl,
  input  logic                 cpl_taken,

  output logic                 idle
);
endmodule
