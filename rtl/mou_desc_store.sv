// ============================================================================
// mou_desc_store.sv        (interface stub)
// ============================================================================

module mou_desc_store
  import mou_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  output logic                 alloc_valid,
  output logic [DESC_W-1:0]    alloc_slot,
  input  logic                 alloc_take,
  input  logic                 free_valid,
  input  logic [DESC_W-1:0]    free_slot,
  output logic [DESC_W:0]      free_count,

  input  logic                 write_valid,
  input  logic [DESC_W-1:0]    write_slot,
  input  logic [CMD_W-1:0]     write_word,
  input  logic                 read_valid,
  input  logic [DESC_W-1:0]    read_slot,
  output logic                 read_accept,
  output logic [CMD_W-1:0]     read_word,

  input  logic                 link_write_valid,
  input  logic [DESC_W-1:0]    link_write_slot,
  input  logic [DESC_W-1:0]    link_write_next,
  input  logic [DESC_W-1:0]    link_read_slot,
  output logic [DESC_W-1:0]    link_read_next
);
endmodule
