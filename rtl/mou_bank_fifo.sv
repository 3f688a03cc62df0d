// ============================================================================
// mou_bank_fifo.sv         Counter bank input queue
// ============================================================================

module mou_bank_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             queued,
  output logic [WIDTH-1:0] head_data,

  output logic [DEPTH-1:0] held,
  output logic [WIDTH-1:0] held_data [DEPTH]
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     words [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0]   count;
  logic                 store;
  logic                 remove;

  // An empty queue passes the arriving word straight to its head.
  assign queued    = (count != '0);
  assign head_data = queued ? words[read_pointer] : push_data;
  assign remove    = pop && queued;
  assign store     = push && (queued || !pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (remove) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count + store - remove;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      words[write_pointer] <= push_data;
    end
  end

  // ==========================================================================
  // Contents, for searches by the owner
  // ==========================================================================
  // The distance from the read pointer is taken unsigned, modulo the depth
  logic [POINTER_W-1:0] distance [DEPTH];

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      distance[slot]  = POINTER_W'(unsigned'(slot)) - read_pointer;
      held[slot]      = {1'b0, distance[slot]} < count;
      held_data[slot] = words[slot];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(store && !remove && count == (POINTER_W+1)'(DEPTH)));
      assert (!(pop && !queued && !push));
    end
  end

endmodule
