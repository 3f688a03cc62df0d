// ============================================================================
// fakeram_256x128.sv       Simulation model of the 256x128 SRAM
// ============================================================================

// The kit's model ORs a write into the old word. This model overwrites, and
// leaves the read data unknown after a write, as the macro does not define it.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      rd_out <= 'x;
    else if (ce_in)
      rd_out <= mem[addr_in];
  end

endmodule
