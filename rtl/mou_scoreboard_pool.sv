// ============================================================================
// mou_scoreboard_pool.sv   Free wakeup entries and the offered index
// ============================================================================

module mou_scoreboard_pool
  import mou_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [ENTRIES-1:0] release_entries,

  output logic               offer_valid,
  output logic [ENTRY_W-1:0] offer_entry,
  input  logic               offer_take,

  output logic [ENTRIES-1:0] free_map,
  output logic [ENTRY_W:0]   used,
  output logic               all_free
);

  // free_map holds the free entries other than the offered one
  logic [ENTRIES-1:0] below;
  logic [ENTRIES-1:0] lowest;
  logic [ENTRY_W-1:0] lowest_index;
  logic               refill;
  logic [ENTRY_W:0]   free_total;

  always_comb begin
    below = free_map << 1;
    for (int step = 1; step < ENTRIES; step = step * 2)
      below = below | (below << step);
  end

  assign lowest = free_map & ~below;
  assign refill = !offer_valid || offer_take;

  always_comb begin
    lowest_index = '0;
    for (int e = 0; e < ENTRIES; e++)
      lowest_index = lowest_index | (lowest[e] ? ENTRY_W'(e) : '0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map    <= '1;
      offer_valid <= 1'b0;
      offer_entry <= '0;
    end else begin
      free_map <= (free_map & ~(refill ? lowest : '0)) | release_entries;
      if (refill) begin
        offer_valid <= |free_map;
        offer_entry <= lowest_index;
      end
    end
  end

  // Occupancy
  always_comb begin
    free_total = (ENTRY_W+1)'(offer_valid);
    for (int e = 0; e < ENTRIES; e++)
      free_total = free_total + (ENTRY_W+1)'(free_map[e]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used     <= '0;
      all_free <= 1'b1;
    end else begin
      used     <= (ENTRY_W+1)'(ENTRIES) - free_total;
      all_free <= free_total == (ENTRY_W+1)'(ENTRIES);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!offer_take || offer_valid);
      assert ((release_entries & free_map) == '0);
      for (int e = 0; e < ENTRIES; e++)
        assert (!(offer_valid && offer_entry == ENTRY_W'(e) && release_entries[e]));
    end
  end

endmodule
