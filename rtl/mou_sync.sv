// ============================================================================
// mou_sync.sv              Two-flop synchronizer
// ============================================================================

module mou_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic stage0;
  logic stage1;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end else begin
      stage0 <= d;
      stage1 <= stage0;
    end
  end

  assign q = stage1;

endmodule
