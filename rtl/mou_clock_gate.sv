// ============================================================================
// mou_clock_gate.sv        Integrated clock gate
// ============================================================================

module mou_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

`ifdef SYNTHESIS
  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );
`else
  // The latch is open while the clock is low, so the enable of a cycle is
  // the one that stands at its rising edge
  logic open;

  always_latch begin
    if (!clk)
      open = enable || test_enable;
  end

  assign gated_clk = clk && open;
`endif

endmodule
