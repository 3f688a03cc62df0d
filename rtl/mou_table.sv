// ============================================================================
// mou_table.sv             (interface stub)
// ============================================================================

module mou_table
  import mou_pkg::*;
(
  input  logic                 clk,

  input  logic                 write_valid,
  input  logic [TAG_W-1:0]     write_tag,
  input  op_rec_t              write_rec,

  input  logic [LANES-1:0]     read_en,
  input  logic [TAG_W-1:0]     read_tag [LANES],
  output op_rec_t              read_rec [LANES],
  output logic [LANES-1:0]     read_collide
);
endmodule
