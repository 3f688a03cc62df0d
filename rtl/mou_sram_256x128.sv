// ============================================================================
// mou_sram_256x128.sv      (interface stub)
// ============================================================================

module mou_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);
endmodule
