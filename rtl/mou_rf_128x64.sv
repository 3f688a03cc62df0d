// ============================================================================
// mou_rf_128x64.sv         Wrapper of the 128x64 register file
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

  logic read_clk;
  logic write_clk;

  // Each port is clocked only in cycles that use it. The test enables are
  // joined to scan_en when the scan flops are swapped in.
  mou_clock_gate u_read_clock (
    .clk         (clk),
    .enable      (read_en),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  mou_clock_gate u_write_clock (
    .clk         (clk),
    .enable      (write_en),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
