// ============================================================================
// mou_scoreboard.sv        (interface stub)
// ============================================================================

module mou_scoreboard
  import mou_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [BANKS-1:0]     event_valid,
  input  bank_event_t          event_word [BANKS],
  output logic [BANKS-1:0]     event_taken,

  input  logic [BANKS-1:0]     return_valid,
  input  logic [ENTRY_W-1:0]   return_entry [BANKS],

  output logic                 pool_valid,
  output logic [ENTRY_W-1:0]   pool_entry,
  input  logic                 pool_take,

  output logic [ENTRIES-1:0]   entry_empty,

  output logic [SLOT_W-1:0]    held_slot,
  input  logic [CMD_W-1:0]     held_word,
  output logic                 held_done_valid,
  output logic [SLOT_W-1:0]    held_done_slot,

  output logic [BANKS-1:0]     update_valid,
  output bank_update_t         update_word,
  input  logic [BANKS-1:0]     update_pop,

  output logic                 wake_valid,
  output logic [CMD_W-1:0]     wake_word,
  output logic                 wake_epoch,
  input  logic                 wake_take,

  input  logic                 desc_alloc_valid,
  input  logic [DESC_W-1:0]    desc_alloc_slot,
  output logic                 desc_alloc_take,
  output logic                 desc_free_valid,
  output logic [DESC_W-1:0]    desc_free_slot,
  output logic                 desc_write_valid,
  output logic [DESC_W-1:0]    desc_write_slot,
  output logic [CMD_W-1:0]     desc_write_word,
  output logic                 desc_read_valid,
  output logic [DESC_W-1:0]    desc_read_slot,
  input  logic                 desc_read_accept,
  input  logic [CMD_W-1:0]     desc_read_word,
  output logic                 link_write_valid,
  output logic [DESC_W-1:0]    link_write_slot,
  output logic [DESC_W-1:0]    link_write_next,
  output logic [DESC_W-1:0]    link_read_slot,
  input  logic [DESC_W-1:0]    link_read_next,

  output logic                 held_pulse,
  output logic [ENTRY_W:0]     entries_used,
  output logic                 idle
);
endmodule
