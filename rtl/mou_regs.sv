// ============================================================================
// mou_regs.sv              Configuration, status and counter registers
// ============================================================================

module mou_regs
  import mou_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 request_sync,
  input  logic [11:0]          addr_held,
  input  logic [31:0]          wdata_held,
  input  logic                 write_held,
  output logic                 acknowledge,
  output logic [31:0]          rdata,
  output logic                 error,
  output logic                 core_ready,

  input  logic                 init_done,
  input  logic                 quiescent,
  input  logic                 accepted_pulse,
  input  logic                 illegal_pulse,
  input  logic                 tag_wait_pulse,
  input  logic                 issued_pulse,
  input  logic                 delivered_pulse,
  input  logic                 held_pulse,
  input  logic [LANES-1:0]     drop_pulse,
  input  logic [ENTRY_W:0]     entries_used,
  input  logic [DESC_W:0]      slots_used,
  output logic                 stop
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_PARAM      = 12'h00C;
  localparam logic [11:0] ADDR_CMD_COUNT  = 12'h010;
  localparam logic [11:0] ADDR_ISS_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_CPL_COUNT  = 12'h018;
  localparam logic [11:0] ADDR_ACK_DROP   = 12'h01C;
  localparam logic [11:0] ADDR_TAG_WAIT   = 12'h020;
  localparam logic [11:0] ADDR_HELD_COUNT = 12'h024;
  localparam logic [11:0] ADDR_ILLEGAL    = 12'h028;
  localparam logic [11:0] ADDR_OCCUPANCY  = 12'h02C;

  localparam logic [31:0] PARAM_VALUE = {12'd0, 12'(DESC_SLOTS), 8'(ENTRIES)};

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [31:0] cmd_count;
  logic [31:0] iss_count;
  logic [31:0] cpl_count;
  logic [31:0] ack_drop;
  logic [31:0] tag_wait;
  logic [31:0] held_count;
  logic [31:0] illegal_count;
  logic [2:0]  drops;

  always_comb begin
    drops = '0;
    for (int n = 0; n < LANES; n++)
      drops = drops + 3'(drop_pulse[n]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_count     <= '0;
      iss_count     <= '0;
      cpl_count     <= '0;
      ack_drop      <= '0;
      tag_wait      <= '0;
      held_count    <= '0;
      illegal_count <= '0;
    end else begin
      cmd_count     <= cmd_count + 32'(accepted_pulse);
      iss_count     <= iss_count + 32'(issued_pulse);
      cpl_count     <= cpl_count + 32'(delivered_pulse);
      ack_drop      <= ack_drop + 32'(drops);
      tag_wait      <= tag_wait + 32'(tag_wait_pulse);
      held_count    <= held_count + 32'(held_pulse);
      illegal_count <= illegal_count + 32'(illegal_pulse);
    end
  end

  // ==========================================================================
  // Read and write decode
  // ==========================================================================
  logic [31:0] read_value;
  logic        read_hit;
  logic        writable;

  always_comb begin
    read_hit   = 1'b1;
    read_value = '0;
    case (addr_held)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {31'd0, stop};
      ADDR_STATUS:     read_value = {29'd0, stop, init_done, quiescent};
      ADDR_PARAM:      read_value = PARAM_VALUE;
      ADDR_CMD_COUNT:  read_value = cmd_count;
      ADDR_ISS_COUNT:  read_value = iss_count;
      ADDR_CPL_COUNT:  read_value = cpl_count;
      ADDR_ACK_DROP:   read_value = ack_drop;
      ADDR_TAG_WAIT:   read_value = tag_wait;
      ADDR_HELD_COUNT: read_value = held_count;
      ADDR_ILLEGAL:    read_value = illegal_count;
      ADDR_OCCUPANCY:  read_value = {6'd0, slots_used, 8'd0, 8'(entries_used)};
      default:         read_hit   = 1'b0;
    endcase
  end

  assign writable = addr_held == ADDR_CTRL;

  // ==========================================================================
  // Crossing, core side
  // ==========================================================================
  // Requests count only after the request has been seen low with the core
  // ready, so a request left high across a core reset is never replayed.
  logic armed;
  logic serve;
  logic fault;

  assign serve = armed && request_sync && !acknowledge;
  assign fault = write_held ? !writable : !read_hit;

  always_ff @(posedge clk) begin
    if (rst)
      core_ready <= 1'b0;
    else
      core_ready <= init_done;
  end

  always_ff @(posedge clk) begin
    if (rst)
      armed <= 1'b0;
    else if (core_ready && !request_sync)
      armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      acknowledge <= 1'b0;
    else if (serve)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rdata <= '0;
      error <= 1'b0;
    end else if (serve) begin
      rdata <= fault ? '0 : read_value;
      error <= fault;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      stop <= 1'b0;
    else if (serve && write_held && writable)
      stop <= wdata_held[0];
  end

endmodule
