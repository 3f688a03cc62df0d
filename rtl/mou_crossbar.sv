// ============================================================================
// mou_crossbar.sv          (interface stub)
// ============================================================================

module mou_crossbar
  import mou_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic [LANES-1:0]     lane_request,
  input  logic [BANK_W-1:0]    lane_bank [LANES],
  input  ack_info_t            lane_info [LANES],
  output logic [LANES-1:0]     lane_grant,
  output logic [LANES-1:0]     refuse_valid,
  output logic [TAG_W-1:0]     refuse_tag [LANES],

  output logic [BANKS-1:0]     bank_ack_valid,
  output ack_info_t            bank_ack [BANKS],
  input  logic [BANKS-1:0]     bank_ack_taken,

  output logic                 idle
);
endmodule
