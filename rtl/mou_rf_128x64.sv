// ============================================================================
// mou_rf_128x64.sv         (interface stub)
// ============================================================================

module mou_rf_128x64 (
  input  logic         clk,
  input  logic         read_en,
  input  logic [6:0]   read_addr,
  output logic [63:0]  read_data,
  input  logic         write_en,
  input  logic [6:0]   write_addr,
  input  logic [63:0]  write_data,
  input  logic [63:0]  write_mask
);
endmodule
