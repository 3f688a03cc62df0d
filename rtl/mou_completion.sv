// ============================================================================
// mou_completion.sv        Completion queue, reservations and tag release
// ============================================================================

module mou_completion
  import mou_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic [BANKS-1:0]     bank_valid,
  input  cpl_info_t            bank_cpl [BANKS],
  output logic [BANKS-1:0]     bank_taken,

  input  logic [LANES-1:0]     reserve_request,
  output logic [LANES-1:0]     reserve_grant,
  input  logic [LANES-1:0]     reserve_release,

  output logic                 cpl_valid,
  output logic [CPL_W-1:0]     cpl_data,
  input  logic                 cpl_ready,

  output logic                 tag_free_valid,
  output logic [TAG_W-1:0]     tag_free_tag,

  output logic                 delivered_pulse,
  output logic                 idle
);

  localparam int DEPTH   = 16;
  localparam int PTR_W   = 4;
  localparam int FREE_W  = 5;

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================
  logic [BANK_W-1:0] last_bank;
  logic [BANK_W-1:0] pick;
  logic              pick_valid;

  always_comb begin
    pick       = '0;
    pick_valid = 1'b0;
    for (int i = BANKS; i >= 1; i--) begin
      if (bank_valid[last_bank + BANK_W'(i)]) begin
        pick       = last_bank + BANK_W'(i);
        pick_valid = 1'b1;
      end
    end
  end

  always_comb begin
    bank_taken = '0;
    bank_taken[pick] = pick_valid;
  end

  always_ff @(posedge clk) begin
    if (rst)
      last_bank <= '0;
    else if (pick_valid)
      last_bank <= pick;
  end

  // ==========================================================================
  // Processing stage
  // ==========================================================================
  // The event enters the queue in the cycle after it is taken, with the
  // latency that its bank stamped when it took the acknowledgment.
  logic       stage_valid;
  cpl_info_t  stage_info;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= pick_valid;
  end

  always_ff @(posedge clk) begin
    stage_info <= bank_cpl[pick];
  end


  always_ff @(posedge clk) begin
    if (rst)
      tag_free_valid <= 1'b0;
    else
      tag_free_valid <= pick_valid;
  end

  assign tag_free_tag = stage_info.tag;

  // ==========================================================================
  // Queue
  // ==========================================================================
  logic [CPL_W-1:0] queue_word [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   queue_count;
  logic             queue_pop;
  logic             transfer;

  assign transfer  = cpl_valid && cpl_ready;
  assign queue_pop = queue_count != '0 && (!cpl_valid || cpl_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      queue_count <= '0;
    end else begin
      write_ptr   <= write_ptr + PTR_W'(stage_valid);
      read_ptr    <= read_ptr + PTR_W'(queue_pop);
      queue_count <= queue_count + (PTR_W+1)'(stage_valid) - (PTR_W+1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid)
      queue_word[write_ptr] <= completion_word(stage_info);
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst)
      cpl_valid <= 1'b0;
    else if (queue_pop)
      cpl_valid <= 1'b1;
    else if (cpl_ready)
      cpl_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (queue_pop)
      cpl_data <= queue_word[read_ptr];
  end

  always_ff @(posedge clk) begin
    if (rst)
      delivered_pulse <= 1'b0;
    else
      delivered_pulse <= transfer;
  end

  // ==========================================================================
  // Reservations
  // ==========================================================================
  // Every event holds its place from the grant until it leaves on the link,
  // so the queue can never overflow and a bank register is always taken.
  logic [FREE_W-1:0] free;
  logic [FREE_W-1:0] granted;
  logic [FREE_W-1:0] released;

  always_comb begin
    granted = '0;
    for (int n = 0; n < LANES; n++) begin
      reserve_grant[n] = reserve_request[n] && granted < free;
      granted = granted + FREE_W'(reserve_grant[n]);
    end
  end

  always_comb begin
    released = FREE_W'(transfer);
    for (int n = 0; n < LANES; n++)
      released = released + FREE_W'(reserve_release[n]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      free <= FREE_W'(DEPTH);
    else
      free <= free - granted + released;
  end

  assign idle = free == FREE_W'(DEPTH);

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (32'(free) - 32'(granted) + 32'(released) <= DEPTH);
      assert (!(stage_valid && queue_count == (PTR_W+1)'(DEPTH)));
    end
  end

endmodule
