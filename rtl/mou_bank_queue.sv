// ============================================================================
// mou_bank_queue.sv        Counter bank update queue, merged by row
// ============================================================================

module mou_bank_queue
  import mou_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [ROW_W-1:0]   lookup_row,
  output logic [SLOTS-1:0]   lookup_hit,

  input  logic [SLOTS-1:0]   read_slot,
  output counter_rec_t       read_rec,

  output logic [SLOTS-1:0]   free_slot,
  input  logic               write_valid,
  input  logic [SLOTS-1:0]   write_slot,
  input  logic [ROW_W-1:0]   write_row,
  input  counter_rec_t       write_rec,

  input  logic [SLOTS-1:0]   pinned,
  input  logic               drain_enable,
  output logic               drain_valid,
  output logic [ROW_W-1:0]   drain_row,
  output counter_rec_t       drain_rec,

  output logic [$clog2(SLOTS+1)-1:0] count,
  output logic               empty
);

  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [SLOTS-1:0]   valid;
  logic [ROW_W-1:0]   rows    [SLOTS];
  counter_rec_t       records [SLOTS];
  logic [SLOTS-1:0]   drain_slot;
  logic [SLOTS-1:0]   drained;
  logic               allocate;

  // ==========================================================================
  // Lookup and read
  // ==========================================================================
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      lookup_hit[i] = valid[i] && (rows[i] == lookup_row);
    end
  end

  always_comb begin
    read_rec = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_slot[i]) begin
        read_rec = read_rec | records[i];
      end
    end
  end

  // ==========================================================================
  // Lowest free slot
  // ==========================================================================
  always_comb begin
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_slot    = '0;
        free_slot[i] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Write-back of the lowest unpinned slot
  // ==========================================================================
  always_comb begin
    drain_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (valid[i] && !pinned[i]) begin
        drain_slot    = '0;
        drain_slot[i] = 1'b1;
      end
    end
  end

  always_comb begin
    drain_row = '0;
    drain_rec = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (drain_slot[i]) begin
        drain_row = drain_row | rows[i];
        drain_rec = drain_rec | records[i];
      end
    end
  end

  assign drain_valid = |drain_slot;
  assign drained     = drain_enable ? drain_slot : '0;

  // ==========================================================================
  // Slots
  // ==========================================================================
  assign allocate = write_valid && !(|(write_slot & valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      count <= '0;
    end else begin
      valid <= (valid & ~drained) | (write_valid ? write_slot : '0);
      count <= count + COUNT_BITS'(allocate) - COUNT_BITS'(|drained);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (write_valid && write_slot[i]) begin
        rows[i]    <= write_row;
        records[i] <= write_rec;
      end
    end
  end

  assign empty = !(|valid);

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!write_valid || (write_slot != '0 && (write_slot & (write_slot - 1'b1)) == '0));
      assert (!(write_valid && |(write_slot & drained)));
      assert (!(allocate && !(|(write_slot & ~valid))));
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = i + 1; j < SLOTS; j++) begin
          assert (!(valid[i] && valid[j] && rows[i] == rows[j]));
        end
      end
    end
  end

endmodule
