// ==========================================================================
// mou_scan_tb.sv          Scan flush of the stitched chains
// ==========================================================================

`timescale 1ns/1ps

module mou_scan_tb;

  localparam real CLK_HALF_NS = 0.625;
  localparam real APB_HALF_NS = 5.0;
  localparam int  CHAINS      = 8;
  localparam int  APB_CHAIN   = 7;
  localparam int  MAX_STAGES  = 8192;
  localparam int  WALK_GAP    = 32;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk         = 0;
  logic         rst_n       = 1;
  logic         apb_pclk    = 0;
  logic         apb_presetn = 1;

  logic         cmd_valid   = 0;
  logic [127:0] cmd_data    = '0;
  logic         cmd_ready;
  logic         iss_valid;
  logic [127:0] iss_data;
  logic         iss_ready   = 0;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         cpl_ready   = 0;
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

  logic         scan_en     = 1;
  logic         scan_mode   = 1;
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

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int    stages [CHAINS];
  string clock_of [CHAINS];
  int    longest = 0;
  int    pattern_length;
  int    errors = 0;

  function automatic void fault(string what);
    errors++;
    $display("scan-flush: FAIL %s", what);
  endfunction

  // Lines of the table read "chain clock length first last"
  task automatic read_table();
    string path;
    string line;
    string clock_name;
    int    fd;
    int    chain;
    int    length;
    int    rows = 0;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan-flush: FAIL no +chains=FILE given");
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "scan-flush: FAIL cannot read %s", path);
    foreach (stages[k]) stages[k] = -1;

    while ($fgets(line, fd) != 0) begin
      if (line.substr(0, 4) == "chain" || line.len() <= 1)
        continue;
      if ($sscanf(line, "%d %s %d", chain, clock_name, length) != 3)
        $fatal(1, "scan-flush: FAIL unreadable row in %s: %s", path, line);
      if (chain < 0 || chain >= CHAINS || length < 1 || length > MAX_STAGES || stages[chain] != -1)
        $fatal(1, "scan-flush: FAIL bad row in %s: %s", path, line);
      stages[chain]   = length;
      clock_of[chain] = clock_name;
      rows++;
    end
    $fclose(fd);

    if (rows != CHAINS)
      $fatal(1, "scan-flush: FAIL %s lists %0d chains, not %0d", path, rows, CHAINS);
    foreach (stages[k]) begin
      string expected = k == APB_CHAIN ? "apb_pclk" : "clk";
      if (clock_of[k] != expected)
        $fatal(1, "scan-flush: FAIL chain %0d is on %s, the bench shifts it on %s", k, clock_of[k], expected);
      if (stages[k] > longest)
        longest = stages[k];
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // 0011 repeated over the longest chain, then a lone one between runs of
  // zeros, which fixes the delay exactly. The one comes one bit later on each
  // chain, so that two chains of one length cannot stand in for each other.
  function automatic int walk_at(int k);
    return longest + WALK_GAP + k;
  endfunction

  function automatic logic pattern(int k, int index);
    if (index < 0)
      return 1'b0;
    if (index < longest)
      return 1'((index % 4) / 2);
    return 1'(index == walk_at(k));
  endfunction

  // ==========================================================================
  // Shift and record
  // ==========================================================================

  logic trace [CHAINS][$];
  bit   clk_on = 1;
  bit   apb_on = 1;

  // A domain's clock stops when its chains are through
  always #(CLK_HALF_NS) if (clk_on) clk = ~clk;
  always #(APB_HALF_NS) if (apb_on) apb_pclk = ~apb_pclk;

  // Each output is sampled and the next input bit set at the falling edge,
  // half a period away from the capture
  task automatic shift_domain(int first, int last, bit apb);
    int run = 0;
    for (int k = first; k <= last; k++)
      if (stages[k] + pattern_length + 16 > run)
        run = stages[k] + pattern_length + 16;

    for (int edge_count = 1; edge_count <= run; edge_count++) begin
      if (apb) @(negedge apb_pclk); else @(negedge clk);
      for (int k = first; k <= last; k++) begin
        trace[k].push_back(scan_out[k]);
        scan_in[k] = pattern(k, edge_count);
      end
    end
    if (apb) apb_on = 0; else clk_on = 0;
  endtask

  // ==========================================================================
  // Judge
  // ==========================================================================

  // The lone one, in either polarity, locates the chain's real delay
  function automatic int measured_delay(int k, output logic polarity);
    polarity = 1'bx;
    for (int e = WALK_GAP; e < trace[k].size(); e++) begin
      for (int flip = 0; flip < 2; flip++) begin
        logic one  = 1'(1 ^ flip);
        logic zero = 1'(flip);
        bit   lone = trace[k][e] === one;
        for (int back = 1; back <= WALK_GAP && lone; back++)
          lone = trace[k][e - back] === zero;
        for (int ahead = 1; ahead <= WALK_GAP && lone && e + ahead < trace[k].size(); ahead++)
          lone = trace[k][e + ahead] === zero;
        if (lone) begin
          polarity = 1'(flip);
          return e + 1 - walk_at(k);
        end
      end
    end
    return -1;
  endfunction

  // Every stage feeds QN to the next SI, so a chain of odd length inverts
  task automatic judge(int k);
    logic inverted = 1'(stages[k] % 2);
    logic polarity;
    int   delay = measured_delay(k, polarity);
    int   wrong = 0;
    int   unknown = 0;
    int   first_wrong = -1;

    for (int e = stages[k]; e < stages[k] + pattern_length; e++) begin
      logic seen = trace[k][e - 1];
      logic want = pattern(k, e - stages[k]) ^ inverted;
      if ($isunknown(seen))
        unknown++;
      if (seen !== want) begin
        wrong++;
        if (first_wrong < 0) first_wrong = e;
      end
    end

    if (delay < 0)
      fault($sformatf("chain %0d: the walking one never reached scan_out[%0d]", k, k));
    else if (delay != stages[k])
      fault($sformatf("chain %0d: %0d stages measured, the chain table lists %0d", k, delay, stages[k]));
    else if (polarity !== inverted)
      fault($sformatf("chain %0d: scan_out[%0d] is %s, expected %s", k, k,
                      polarity ? "inverted" : "true", inverted ? "inverted" : "true"));
    if (wrong != 0)
      fault($sformatf("chain %0d: %0d of %0d pattern bits wrong (%0d unknown), first after edge %0d",
                      k, wrong, pattern_length, unknown, first_wrong));
    if (delay == stages[k] && polarity === inverted && wrong == 0)
      $display("scan-flush: chain %0d on %s, %0d stages, %s, %0d pattern bits match", k, clock_of[k],
               delay, inverted ? "inverted" : "true", pattern_length);
  endtask

  initial begin
    read_table();
    pattern_length = longest + 2 * WALK_GAP + CHAINS;
    for (int k = 0; k < CHAINS; k++)
      scan_in[k] = pattern(k, 0);
    $display("scan-flush: longest chain %0d, pattern of %0d bits", longest, pattern_length);

    fork
      shift_domain(0, APB_CHAIN - 1, 0);
      shift_domain(APB_CHAIN, APB_CHAIN, 1);
    join

    for (int k = 0; k < CHAINS; k++)
      judge(k);
    if (errors != 0)
      $fatal(1, "scan-flush: FAIL, %0d faults", errors);
    $display("scan-flush: PASS, %0d chains shift with their listed lengths", CHAINS);
    $finish;
  end

endmodule
