// ============================================================================
// mou_classifier.sv        (interface stub)
// ============================================================================

module mou_classifier
  import mou_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 init_done,
  input  logic                 stop,

  input  logic                 cmd_valid,
  input  logic [CMD_W-1:0]     cmd_data,
  output logic                 cmd_ready,

  input  logic                 tag_free_valid,
  input  logic [TAG_W-1:0]     tag_free_tag,

  input  logic                 pool_valid,
  input  logic [ENTRY_W-1:0]   pool_entry,
  output logic                 pool_take,

  input  logic [DESC_W:0]      desc_free_count,

  input  logic                 alloc_ready,
  input  logic [SLOT_W-1:0]    alloc_slot,
  input  logic [SLOT_W:0]      queue_count,
  output logic                 alloc_valid,
  output logic [CMD_W-1:0]     alloc_word,

  output logic [BANKS-1:0]     bank_cmd_valid,
  output bank_cmd_t            bank_cmd,
  input  logic [BANKS-1:0]     bank_cmd_pop,

  output logic                 accepted_pulse,
  output logic                 illegal_pulse,
  output logic                 tag_wait_pulse,
  output logic                 tags_idle,
  output logic                 idle
);
endmodule
