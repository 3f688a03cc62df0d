// ==========================================================================
// mou_apb_master.sv       APB master with access time-out
// ==========================================================================

`timescale 1ns/1ps

module mou_apb_master
  import mou_tb_pkg::*;
  import mou_model_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 400;

  bit  busy = 0;

  initial begin
    psel    = 0;
    penable = 0;
    pwrite  = 0;
    paddr   = 0;
    pwdata  = 0;
  end

  // Ready is known once the reset has acted, and low from edge 4 of the
  // APB reset, the first edge after it acts
  int  reset_edges = 0;
  bit  reset_acted = 0;

  always @(posedge pclk) begin
    reset_edges = presetn ? 0 : reset_edges + 1;
    if (reset_edges >= 2)
      reset_acted = 1;
    if (reset_acted && $isunknown(pready))
      bench_fail("apb_pready unknown after the APB reset");
    if (reset_edges > RESET_ACTS && pready !== 1'b0)
      bench_fail($sformatf("apb_pready is %b at edge %0d of the APB reset", pready, reset_edges));
  end

  // One access. It completes at an edge with apb_pready high, which edges
  // 1 to 3 of an APB reset still allow, and is otherwise abandoned at the
  // first edge that samples the APB reset low.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit abandoned);
    int waited = 0;

    busy      = 1;
    abandoned = 0;
    rdata     = 0;
    error     = 0;

    @(posedge pclk);
    psel    <= 1;
    penable <= 0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= wdata;

    @(posedge pclk);
    penable <= 1;

    forever begin
      @(posedge pclk);
      if ($isunknown(pready))
        bench_fail($sformatf("apb_pready unknown in an access to %h", addr));
      if (pready) begin
        if ($isunknown(pslverr))
          bench_fail($sformatf("apb_pslverr unknown in an access to %h", addr));
        rdata = prdata;
        error = pslverr;
        break;
      end
      if (!presetn) begin
        abandoned = 1;
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES)
        bench_fail($sformatf("APB access to %h got no apb_pready in %0d cycles", addr, TIMEOUT_CYCLES));
    end

    psel    <= 0;
    penable <= 0;
    busy     = 0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    bit abandoned;
    access(0, addr, 0, data, error, abandoned);
    if (abandoned)
      bench_fail($sformatf("APB read of %h abandoned", addr));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit          abandoned;
    access(1, addr, data, unused, error, abandoned);
    if (abandoned)
      bench_fail($sformatf("APB write of %h abandoned", addr));
  endtask

  // Reads that must complete without error
  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    read(addr, data, error);
    if (error)
      bench_fail($sformatf("APB read of %h ended with apb_pslverr", addr));
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    write(addr, data, error);
    if (error)
      bench_fail($sformatf("APB write of %h ended with apb_pslverr", addr));
  endtask

endmodule
