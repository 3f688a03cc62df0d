// ==========================================================================
// mou_reset_tb.sv         Four-state reset check of the outputs
// ==========================================================================

`timescale 1ns/1ps

module mou_reset_tb;

  localparam real CLK_HALF_NS    = 0.625;
  localparam real APB_HALF_NS    = 5.0;
  localparam int  CORE_RESET     = 32;
  localparam int  APB_RESET      = 8;
  localparam int  CLEAR_CYCLES   = 256;
  localparam int  OPEN_BY        = CLEAR_CYCLES + 16;
  localparam int  WATCH_CYCLES   = CLEAR_CYCLES + 400;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk         = 0;
  logic         rst_n       = 0;
  logic         apb_pclk    = 0;
  logic         apb_presetn = 0;

  logic         cmd_valid   = 0;
  logic [127:0] cmd_data    = '0;
  logic         cmd_ready;
  logic         iss_valid;
  logic [127:0] iss_data;
  logic         iss_ready   = 1;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         cpl_ready   = 1;
  logic [3:0]   ack_valid   = '0;
  logic [39:0]  ack_tag     = '0;

  logic         apb_psel    = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite  = 0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en     = 0;
  logic         scan_mode   = 0;
  logic [7:0]   scan_in     = '0;
  logic [7:0]   scan_out;

  mou dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_ready   (cmd_ready),
    .iss_valid   (iss_valid),
    .iss_data    (iss_data),
    .iss_ready   (iss_ready),
    .cpl_valid   (cpl_valid),
    .cpl_data    (cpl_data),
    .cpl_ready   (cpl_ready),
    .ack_valid   (ack_valid),
    .ack_tag     (ack_tag),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(APB_HALF_NS) apb_pclk = ~apb_pclk;

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int  errors     = 0;
  bit  core_watch = 0;
  bit  apb_watch  = 0;

  function automatic void fault(string what);
    errors++;
    if (errors <= 20)
      $display("reset-sim: FAIL at %0t: %s", $realtime, what);
  endfunction

  // Outputs are sampled half a cycle after each rising edge
  always @(negedge clk) begin
    if (core_watch) begin
      if ($isunknown(cmd_ready)) fault($sformatf("cmd_ready is %b", cmd_ready));
      if ($isunknown(iss_valid)) fault($sformatf("iss_valid is %b", iss_valid));
      if ($isunknown(cpl_valid)) fault($sformatf("cpl_valid is %b", cpl_valid));
      if (iss_valid === 1'b1 && $isunknown(iss_data)) fault("iss_data unknown while iss_valid is high");
      if (cpl_valid === 1'b1 && $isunknown(cpl_data)) fault("cpl_data unknown while cpl_valid is high");
      if (iss_valid === 1'b1) fault("iss_valid high with no command offered");
      if (cpl_valid === 1'b1) fault("cpl_valid high with no acknowledgment offered");
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_watch) begin
      if ($isunknown(apb_pready))  fault($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) fault($sformatf("apb_pslverr is %b", apb_pslverr));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) fault("apb_prdata unknown while apb_pready is high");
      if (apb_pready === 1'b1) fault("apb_pready high with no access");
    end
  end

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  // Inputs are released a quarter period away from the edges, since both
  // resets are asynchronous
  task automatic release_core();
    @(posedge clk);
    #(CLK_HALF_NS / 2);
    rst_n = 1;
  endtask

  task automatic release_apb();
    @(posedge apb_pclk);
    #(APB_HALF_NS / 2);
    apb_presetn = 1;
  endtask

  task automatic expect_reset_values(string phase);
    if (cmd_ready !== 1'b0)   fault($sformatf("%s: cmd_ready is %b at the end of reset", phase, cmd_ready));
    if (iss_valid !== 1'b0)   fault($sformatf("%s: iss_valid is %b at the end of reset", phase, iss_valid));
    if (cpl_valid !== 1'b0)   fault($sformatf("%s: cpl_valid is %b at the end of reset", phase, cpl_valid));
  endtask

  task automatic expect_apb_reset_values(string phase);
    if (apb_pready !== 1'b0)  fault($sformatf("%s: apb_pready is %b at the end of reset", phase, apb_pready));
    if (apb_pslverr !== 1'b0) fault($sformatf("%s: apb_pslverr is %b at the end of reset", phase, apb_pslverr));
  endtask

  // cmd_ready must stay low through the counter clear and rise soon after it
  task automatic watch_clear(string phase);
    int opened = -1;
    for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      if (cmd_ready === 1'b1 && opened < 0)
        opened = cycle;
    end
    if (opened < 0)
      fault($sformatf("%s: cmd_ready never rose in %0d cycles after reset", phase, WATCH_CYCLES));
    else if (opened <= CLEAR_CYCLES)
      fault($sformatf("%s: cmd_ready rose %0d cycles after reset, inside the counter clear", phase, opened));
    else if (opened > OPEN_BY)
      fault($sformatf("%s: cmd_ready rose only %0d cycles after reset", phase, opened));
    else
      $display("reset-sim: %s: cmd_ready rose %0d cycles after the release", phase, opened);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("reset-sim: power-on with both resets low");

    // Power-on: both resets low from time zero
    fork
      begin
        repeat (CORE_RESET) @(posedge clk);
        core_watch = 1;
        @(negedge clk);
        expect_reset_values("power-on");
        release_core();
        watch_clear("power-on");
      end
      begin
        repeat (APB_RESET) @(posedge apb_pclk);
        apb_watch = 1;
        @(negedge apb_pclk);
        expect_apb_reset_values("power-on");
        release_apb();
      end
    join

    // Core reset alone
    $display("reset-sim: core reset alone");
    @(posedge clk);
    #(CLK_HALF_NS / 2);
    rst_n = 0;
    repeat (CORE_RESET) @(posedge clk);
    @(negedge clk);
    expect_reset_values("core reset");
    release_core();
    watch_clear("core reset");

    // APB reset alone
    $display("reset-sim: APB reset alone");
    @(posedge apb_pclk);
    #(APB_HALF_NS / 2);
    apb_presetn = 0;
    repeat (APB_RESET) @(posedge apb_pclk);
    @(negedge apb_pclk);
    expect_apb_reset_values("APB reset");
    release_apb();
    repeat (WATCH_CYCLES) @(negedge clk);

    if (errors != 0)
      $fatal(1, "reset-sim: FAIL, %0d unknown or wrong output samples", errors);
    $display("reset-sim: PASS, no control output unknown after reset");
    $finish;
  end

endmodule
