// ============================================================================
// mou_completion.sv        (interface stub)
// ============================================================================

module mou_completion
  import mou_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [TIME_W-1:0]    now,

  input  logic [BANKS-1:0]     bank_valid,
  input  ack_info_t            bank_cpl [BANKS],
  output logic [BANKS-1:0]     bank_taken,

  input  logic [LANES-1:0]     reserve_request,
  output logic [LANES-1:0]     reserve_grant,
  input  logic [LANES-1:0]     reserve_release,

  output logic                 cpl_valid,
  output logic [CPL_W-1:0]     cpl_data,
  input  logic                 cpl_ready,

  output logic                 tag_free_valid,
  output logic [TAG_W-1:0]     tag_free_tag,

  output logic                 delivered_pulse,
  output logic                 idle
);
endmodule
