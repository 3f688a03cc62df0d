// ============================================================================
// mou_desc_store.sv        Held-descriptor store, free slots and links
// ============================================================================

module mou_desc_store
  import mou_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  output logic                 alloc_valid,
  output logic [DESC_W-1:0]    alloc_slot,
  input  logic                 alloc_take,
  input  logic                 free_valid,
  input  logic [DESC_W-1:0]    free_slot,
  output logic [DESC_W:0]      free_count,

  input  logic                 write_valid,
  input  logic [DESC_W-1:0]    write_slot,
  input  logic [CMD_W-1:0]     write_word,
  input  logic                 read_valid,
  input  logic [DESC_W-1:0]    read_slot,
  output logic                 read_accept,
  output logic [CMD_W-1:0]     read_word,

  input  logic                 link_write_valid,
  input  logic [DESC_W-1:0]    link_write_slot,
  input  logic [DESC_W-1:0]    link_write_next,
  input  logic [DESC_W-1:0]    link_read_slot,
  output logic [DESC_W-1:0]    link_read_next
);

  localparam int GROUPS     = 16;
  localparam int GROUP_W    = 4;
  localparam int GROUP_SIZE = DESC_SLOTS / GROUPS;
  localparam int INDEX_W    = DESC_W - GROUP_W;

  // --------------------------------------------------------------------------
  // Lowest set bit
  // --------------------------------------------------------------------------
  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] bits);
    logic [GROUPS-1:0] below;
    below = bits << 1;
    for (int step = 1; step < GROUPS; step = step * 2)
      below = below | (below << step);
    return bits & ~below;
  endfunction

  function automatic logic [GROUP_SIZE-1:0] lowest_slot(input logic [GROUP_SIZE-1:0] bits);
    logic [GROUP_SIZE-1:0] below;
    below = bits << 1;
    for (int step = 1; step < GROUP_SIZE; step = step * 2)
      below = below | (below << step);
    return bits & ~below;
  endfunction

  // ==========================================================================
  // Free-slot allocator
  // ==========================================================================
  // The search is split over two cycles: the lowest group with a free slot is
  // registered first, then the lowest free slot inside that group is offered.
  // When the registered group has just run out, the offer skips one cycle.
  logic [DESC_SLOTS-1:0] free_map;
  logic [GROUPS-1:0]     group_any;
  logic [GROUPS-1:0]     group_first;
  logic [GROUP_W-1:0]    group;
  logic [GROUP_SIZE-1:0] group_bits;
  logic [GROUP_SIZE-1:0] group_lowest;
  logic [INDEX_W-1:0]    group_index;
  logic                  found;
  logic                  refill;
  logic [DESC_SLOTS-1:0] offer_clear;
  logic [DESC_SLOTS-1:0] free_set;
  logic [GROUP_W-1:0]    group_first_index;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |free_map[g*GROUP_SIZE +: GROUP_SIZE];
    assign offer_clear[g*GROUP_SIZE +: GROUP_SIZE] = (refill && group == GROUP_W'(g)) ? group_lowest : '0;
  end

  assign group_first = lowest_group(group_any);

  always_comb begin
    group_first_index = '0;
    for (int g = 0; g < GROUPS; g++)
      group_first_index = group_first_index | (group_first[g] ? GROUP_W'(g) : '0);
  end

  assign group_bits   = free_map[group*GROUP_SIZE +: GROUP_SIZE];
  assign group_lowest = lowest_slot(group_bits);
  assign found        = |group_bits;
  assign refill       = !alloc_valid || alloc_take;

  always_comb begin
    group_index = '0;
    for (int i = 0; i < GROUP_SIZE; i++)
      group_index = group_index | (group_lowest[i] ? INDEX_W'(i) : '0);
  end

  always_comb begin
    free_set = '0;
    for (int s = 0; s < DESC_SLOTS; s++)
      free_set[s] = free_valid && free_slot == DESC_W'(s);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map    <= '1;
      group       <= '0;
      alloc_valid <= 1'b0;
      alloc_slot  <= '0;
    end else begin
      free_map <= (free_map & ~offer_clear) | free_set;
      group    <= group_first_index;
      if (refill) begin
        alloc_valid <= found;
        alloc_slot  <= {group, group_index};
      end
    end
  end

  // Free count, the offered slot included
  always_ff @(posedge clk) begin
    if (rst)
      free_count <= (DESC_W+1)'(DESC_SLOTS);
    else
      free_count <= free_count + (DESC_W+1)'(free_valid) - (DESC_W+1)'(alloc_valid && alloc_take);
  end

  // ==========================================================================
  // Next pointers
  // ==========================================================================
  logic [DESC_W-1:0] next_slot [DESC_SLOTS];

  always_ff @(posedge clk) begin
    if (link_write_valid)
      next_slot[link_write_slot] <= link_write_next;
  end

  assign link_read_next = next_slot[link_read_slot];

  // ==========================================================================
  // Descriptor SRAMs
  // ==========================================================================
  // Slot bit 0 selects the SRAM. A write wins over a read of the same SRAM,
  // and the reader tries again.
  logic             conflict;
  logic             read_bank;
  logic [CMD_W-1:0] read_data [2];

  assign conflict    = write_valid && write_slot[0] == read_slot[0];
  assign read_accept = read_valid && !conflict;

  for (genvar k = 0; k < 2; k++) begin : g_ram
    logic ram_write;
    logic ram_read;

    assign ram_write = write_valid && write_slot[0] == 1'(k);
    assign ram_read  = read_accept && read_slot[0] == 1'(k);

    mou_sram_256x128 u_ram (
      .clk    (clk),
      .enable (ram_write || ram_read),
      .write  (ram_write),
      .addr   (ram_write ? write_slot[DESC_W-1:1] : read_slot[DESC_W-1:1]),
      .wdata  (write_word),
      .rdata  (read_data[k])
    );
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_bank <= 1'b0;
    else if (read_accept)
      read_bank <= read_slot[0];
  end

  assign read_word = read_data[read_bank];

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!alloc_take || alloc_valid);
      assert (!free_valid || !free_map[free_slot]);
      assert (!(free_valid && alloc_valid && free_slot == alloc_slot));
      assert (!(link_write_valid && link_write_slot == link_write_next));
    end
  end

endmodule
