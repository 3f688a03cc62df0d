// ============================================================================
// mou_ack_lane.sv          (interface stub)
// ============================================================================

module mou_ack_lane
  import mou_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 init_done,

  input  logic                 ack_valid,
  input  logic [TAG_W-1:0]     ack_tag,

  input  logic                 issue_valid,
  input  logic [TAG_W-1:0]     issue_tag,

  output logic                 read_en,
  output logic [TAG_W-1:0]     read_tag,
  input  op_rec_t              read_rec,
  input  logic                 read_collide,

  output logic                 reserve_request,
  input  logic                 reserve_grant,
  output logic                 reserve_release,

  output logic                 request,
  output logic [BANK_W-1:0]    request_bank,
  output ack_info_t            request_info,
  input  logic                 grant,
  input  logic                 refuse_valid,
  input  logic [TAG_W-1:0]     refuse_tag,

  output logic                 drop_pulse,
  output logic                 idle
);
endmodule
