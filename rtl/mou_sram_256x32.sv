// ============================================================================
// mou_sram_256x32.sv       Counter record SRAM wrapper
// ============================================================================

module mou_sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic macro_clk;

  // The macro is clocked only in cycles that access it. The test enable is
  // joined to scan_en when the scan flops are swapped in.
  mou_clock_gate u_clock (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
