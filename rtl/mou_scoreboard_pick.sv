// ============================================================================
// mou_scoreboard_pick.sv   Rotating one-hot pick
// ============================================================================

module mou_scoreboard_pick #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] grant
);

  // Bit i of the result is the OR of bits 0 to i-1, built in log steps
  function automatic logic [WIDTH-1:0] below_any(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] below;
    below = bits << 1;
    for (int step = 1; step < WIDTH; step = step * 2)
      below = below | (below << step);
    return below;
  endfunction

  logic [WIDTH-1:0] after_last;

  assign after_last = request & below_any(last);
  assign grant      = |after_last ? after_last & ~below_any(after_last) : request & ~below_any(request);

endmodule
