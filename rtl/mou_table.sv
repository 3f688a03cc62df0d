// ============================================================================
// mou_table.sv             Outstanding-operation table, four register files
// ============================================================================

module mou_table
  import mou_pkg::*;
(
  input  logic                 clk,

  input  logic                 write_valid,
  input  logic [TAG_W-1:0]     write_tag,
  input  op_rec_t              write_rec,

  input  logic [LANES-1:0]     read_en,
  input  logic [TAG_W-1:0]     read_tag [LANES],
  output op_rec_t              read_rec [LANES],
  output logic [LANES-1:0]     read_collide
);

  localparam int REC_W = TIME_W + 2 + 1 + TGT_W;

  logic [6:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Tag bit 2 picks the half of the word
  assign write_addr = write_tag[9:3];
  assign write_data = {write_rec, write_rec};
  assign write_mask = write_tag[2] ? {{REC_W{1'b1}}, {REC_W{1'b0}}} : {{REC_W{1'b0}}, {REC_W{1'b1}}};

  for (genvar n = 0; n < LANES; n++) begin : g_ram
    logic        write_here;
    logic [63:0] read_data;
    logic        read_upper;

    assign write_here = write_valid && write_tag[1:0] == 2'(n);

    mou_rf_128x64 u_ram (
      .clk        (clk),
      .read_en    (read_en[n]),
      .read_addr  (read_tag[n][9:3]),
      .read_data  (read_data),
      .write_en   (write_here),
      .write_addr (write_addr),
      .write_data (write_data),
      .write_mask (write_mask)
    );

    always_ff @(posedge clk) begin
      read_upper <= read_tag[n][2];
    end

    assign read_rec[n]     = read_upper ? read_data[2*REC_W-1:REC_W] : read_data[REC_W-1:0];
    assign read_collide[n] = write_here && write_addr == read_tag[n][9:3];
  end

endmodule
