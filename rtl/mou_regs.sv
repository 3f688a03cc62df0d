// ============================================================================
// mou_regs.sv              (interface stub)
// ============================================================================

module mou_regs
  import mou_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 request_sync,
  input  logic [11:0]          addr_held,
  input  logic [31:0]          wdata_held,
  input  logic                 write_held,
  output logic                 acknowledge,
  output logic [31:0]          rdata,
  output logic                 error,
  output logic                 core_ready,

  input  logic                 init_done,
  input  logic                 quiescent,
  input  logic                 accepted_pulse,
  input  logic                 illegal_pulse,
  input  logic                 tag_wait_pulse,
  input  logic                 issued_pulse,
  input  logic                 delivered_pulse,
  input  logic                 held_pulse,
  input  logic [LANES-1:0]     drop_pulse,
  input  logic [ENTRY_W:0]     entries_used,
  input  logic [DESC_W:0]      slots_used,
  output logic                 stop
);
endmodule
