// ============================================================================
// mou_sync.sv              (interface stub)
// ============================================================================

module mou_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);
endmodule
