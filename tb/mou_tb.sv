// ==========================================================================
// mou_tb.sv               Self-checking testbench of the ordering unit
// ==========================================================================

`timescale 1ns/1ps

module mou_tb;

  import mou_tb_pkg::*;
  import mou_model_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk         = 0;
  logic         rst_n       = 0;
  logic         apb_pclk    = 0;
  logic         apb_presetn = 0;

  logic         cmd_valid   = 0;
  logic [127:0] cmd_data    = 0;
  logic         cmd_ready;
  logic         iss_valid;
  logic [127:0] iss_data;
  logic         iss_ready   = 0;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         cpl_ready   = 0;
  logic [3:0]   ack_valid   = 0;
  logic [39:0]  ack_tag     = 0;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en     = 0;
  logic         scan_mode   = 0;
  logic [7:0]   scan_in     = 0;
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

  mou_apb_master apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam int GEN_NONE     = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_MIX      = 2;

  localparam int ACK_MANUAL = 0;
  localparam int ACK_FIXED  = 1;
  localparam int ACK_RANDOM = 2;
  localparam int ACK_BURST  = 3;

  localparam int TAG_COOL_CYCLES = 16;
  localparam int PROMPT_CYCLES   = 40;
  localparam int BANK_PHASE      = 150;
  localparam int FILL_ROWS       = 8;
  localparam int HISTORY         = 512;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  string     test_name;
  int        seed;
  real       period_ns;
  int        window;
  real       watchdog_us;

  mou_model  model;
  longint    cycle = 0;
  bit        powered = 0;
  event      tick;

  // Command source
  request_t     requests[$];
  bit           offer_valid = 0;
  logic [127:0] offer_word  = 0;
  int           offer_tag   = -1;
  int           generator   = GEN_NONE;
  int           valid_percent = 100;
  int           mix_weight[4] = '{100, 0, 0, 0};
  int           target_set[$];
  bit           tag_reserved[TAGS];
  int           busy_tag_percent = 0;
  bit           lane_rotation    = 0;
  int           next_lane        = 0;

  // Acknowledgment source
  int           ack_policy    = ACK_MANUAL;
  int           ack_delay     = 64;
  int           ack_delay_max = 64;
  int           withheld[$];
  bit           ack_pause     = 0;
  longint       pause_exempt_to = -1;
  bit [3:0]     plan_valid[longint];
  logic [39:0]  plan_tag[longint];
  int           spurious_percent  = 0;
  int           duplicate_percent = 0;
  longint       duplicate_at[TAGS];
  int           burst_threshold   = 48;
  bit           burst_active      = 0;
  longint       burst_cycles      = 0;

  // Ready sources
  int           iss_percent = 100;
  int           cpl_percent = 100;
  bit           iss_plan[longint];

  // Windows and watches
  longint       window_start       = NEVER;
  longint       window_end         = NEVER;
  longint       accepted_in_window = 0;
  longint       first_accept       = -1;
  longint       quiet_from         = NEVER;
  longint       quiet_to           = NEVER;
  longint       closed_to          = -1;
  int           entries            = ENTRIES_MIN;
  longint       reset_asserted     = 0;
  longint       reset_released     = 0;
  longint       ready_seen         = -1;
  bit           ready_watch        = 0;
  bit           stop_active        = 0;
  logic         ready_sampled      = 0;
  real          pready_rose        = 0;
  longint       pready_next_edge   = 0;

  // Model counters cycle by cycle, for registers read under traffic
  longint       history[5][HISTORY];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("window=%d", window))
      window = 8000;
    foreach (tag_reserved[tag]) begin
      tag_reserved[tag] = 0;
      duplicate_at[tag] = 0;
    end

    model = new();
    model.trace = $test$plusargs("trace");
    model.reset_window = 1;
    model.core_state   = CORE_RESET;

    fork
      forever #(period_ns / 2.0) clk = !clk;
      begin
        #3.3;
        forever #5.0 apb_pclk = !apb_pclk;
      end
    join_none
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    watchdog_us = 120.0;
    if ($test$plusargs("test=wrap"))
      watchdog_us = 400.0;
    #(watchdog_us * 1000.0);
    bench_fail($sformatf("watchdog: run %s not finished after %0.0f us (cycle %0d, open operations %0d, first: %s)",
                         test_name, watchdog_us, cycle, model.open_ops(), model.first_open()));
  end

  // ==========================================================================
  // Cycle engine
  // ==========================================================================

  // The engine and the run each seed their own generator, as a
  // simulator may keep one for every process. The ports are not judged
  // until the power-on reset has acted, because a gate-level start may
  // drive any output in the first cycles.
  always @(posedge clk) begin
    cycle++;
    if (cycle == 1)
      void'($urandom(seed + 1));
    if (powered)
      model.step(cycle, cmd_valid, cmd_data, cmd_ready, iss_valid, iss_data, iss_ready,
                 cpl_valid, cpl_data, cpl_ready, ack_valid, ack_tag);
    observe();
    drive();
    -> tick;
  end

  // The clocks' edges never coincide, so the next core edge is known
  always @(posedge apb_pready) begin
    pready_rose      = $realtime;
    pready_next_edge = cycle + 1;
  end

  function automatic void observe();
    bit accepted = powered && cmd_valid && cmd_ready === 1'b1;

    ready_sampled = cmd_ready;
    if (accepted) begin
      offer_valid = 0;
      tag_reserved[offer_tag] = 0;
      if (stop_active)
        bench_fail($sformatf("cycle %0d: command accepted while CTRL.STOP was set", cycle));
      if (cycle >= window_start && cycle < window_end)
        accepted_in_window++;
      if (first_accept < 0)
        first_accept = cycle;
    end

    if (cycle >= quiet_from && cycle <= quiet_to && (cmd_ready !== 1'b0 || iss_valid !== 1'b0 || cpl_valid !== 1'b0))
      bench_fail($sformatf("cycle %0d: cmd_ready %b, iss_valid %b, cpl_valid %b during the core reset",
                           cycle, cmd_ready, iss_valid, cpl_valid));
    if (cycle >= quiet_from && cycle <= closed_to && cmd_ready !== 1'b0)
      bench_fail($sformatf("cycle %0d: cmd_ready high before the counter clear ended (reset released at %0d)",
                           cycle, reset_released));
    if (stop_active && cmd_ready !== 1'b0)
      bench_fail($sformatf("cycle %0d: cmd_ready high while CTRL.STOP was set", cycle));
    if (ready_watch && ready_seen < 0 && cmd_ready === 1'b1)
      ready_seen = cycle;

    if (model.issued_now >= 0)
      on_issue(model.issued_now);

    history[0][cycle % HISTORY] = model.cmd_count;
    history[1][cycle % HISTORY] = model.iss_count;
    history[2][cycle % HISTORY] = model.cpl_count;
    history[3][cycle % HISTORY] = model.drop_count;
    history[4][cycle % HISTORY] = model.illegal_count;
  endfunction

  function automatic void drive();
    longint       key = cycle + 1;
    bit [3:0]     lanes = 0;
    logic [39:0]  tags;

    // Command
    if (!offer_valid)
      next_offer();
    if (!(cmd_valid && cmd_ready !== 1'b1))
      cmd_valid <= offer_valid && (valid_percent >= 100 || $urandom_range(99) < valid_percent);
    if (offer_valid)
      cmd_data <= offer_word;

    // Acknowledgments
    if (ack_policy == ACK_BURST)
      burst_acks(key);
    if (spurious_percent > 0 && !ack_pause && $urandom_range(99) < spurious_percent)
      spurious_ack(key);
    tags = {$urandom, $urandom};
    if (plan_valid.exists(key)) begin
      bit [3:0]    planned      = plan_valid[key];
      logic [39:0] planned_tags = plan_tag[key];
      if (ack_pause && key > pause_exempt_to) begin
        for (int lane = 0; lane < LANES; lane++)
          if (planned[lane]) begin
            longint later = key + 1;
            while (!place_on_lane(later, lane, int'(planned_tags[10*lane +: 10])))
              later++;
          end
      end else begin
        lanes = planned;
        for (int lane = 0; lane < LANES; lane++)
          if (lanes[lane])
            tags[10*lane +: 10] = planned_tags[10*lane +: 10];
      end
      plan_valid.delete(key);
      plan_tag.delete(key);
    end
    ack_valid <= lanes;
    ack_tag   <= tags;

    // Readies
    if (iss_plan.exists(key)) begin
      iss_ready <= iss_plan[key];
      iss_plan.delete(key);
    end else begin
      iss_ready <= iss_percent >= 100 || $urandom_range(99) < iss_percent;
    end
    cpl_ready <= cpl_percent >= 100 || $urandom_range(99) < cpl_percent;
  endfunction

  // ==========================================================================
  // Command source
  // ==========================================================================

  function automatic bit tag_usable(int tag);
    return model.tag_free(tag) && !tag_reserved[tag] && cycle >= model.free_cycle[tag] + TAG_COOL_CYCLES &&
           cycle > duplicate_at[tag];
  endfunction

  function automatic int pick_tag(int lane);
    for (int attempt = 0; attempt < 32; attempt++) begin
      int tag = $urandom_range(TAGS - 1);
      if (lane >= 0)
        tag = (tag & ~3) | lane;
      if (tag_usable(tag))
        return tag;
    end
    for (int tag = 0; tag < TAGS; tag++)
      if ((lane < 0 || tag % LANES == lane) && tag_usable(tag))
        return tag;
    return -1;
  endfunction

  function automatic logic [103:0] payload();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic request_t workload_request();
    request_t request;
    int       draw = $urandom_range(15);
    request.cls     = draw < 14 ? RELAXED : draw == 14 ? RELEASE : ACQUIRE;
    request.target  = $urandom_range(TARGETS - 1);
    request.tag     = -1;
    request.lane    = -1;
    request.payload = payload();
    return request;
  endfunction

  function automatic request_t mix_request();
    request_t request;
    int       total = mix_weight[0] + mix_weight[1] + mix_weight[2] + mix_weight[3];
    int       draw  = $urandom_range(total - 1);
    request.cls = ILLEGAL;
    for (int cls = 0; cls < 4; cls++) begin
      if (draw < mix_weight[cls]) begin
        request.cls = cls;
        break;
      end
      draw -= mix_weight[cls];
    end
    request.target  = target_set[$urandom_range(target_set.size() - 1)];
    request.tag     = -1;
    request.lane    = lane_rotation ? next_lane : -1;
    request.payload = payload();

    // A tag still in flight makes the command wait in the skid register. A
  // tag with a second acknowledgment still to come is left alone, so that
  // the acknowledgment cannot meet the new command before its issue.
    if (busy_tag_percent > 0 && $urandom_range(99) < busy_tag_percent) begin
      int tag = $urandom_range(TAGS - 1);
      int live = model.live_op(tag);
      if (live >= 0 && (model.ops[live].state == OP_ISSUED || model.ops[live].state == OP_ACKED) &&
          cycle > duplicate_at[tag])
        request.tag = tag;
    end
    return request;
  endfunction

  function automatic void next_offer();
    request_t request;
    int       tag;

    if (requests.size() != 0)
      request = requests[0];
    else if (generator == GEN_WORKLOAD)
      request = workload_request();
    else if (generator == GEN_MIX)
      request = mix_request();
    else
      return;

    tag = request.tag;
    if (tag < 0)
      tag = pick_tag(request.lane);
    if (tag < 0)
      return;
    if (requests.size() != 0)
      void'(requests.pop_front());

    offer_word  = command_word(request.cls, request.target, tag, request.payload);
    offer_tag   = tag;
    offer_valid = 1;
    if (request.cls != ILLEGAL)
      next_lane = (next_lane + 1) % LANES;
  endfunction

  // ==========================================================================
  // Acknowledgment source
  // ==========================================================================

  // Written through locals: Verilator mishandles a part-select written
  // into an associative array element.
  function automatic void set_plan(longint key, int lane, int tag);
    bit [3:0]    lanes = plan_valid.exists(key) ? plan_valid[key] : 4'b0;
    logic [39:0] tags  = plan_tag.exists(key) ? plan_tag[key] : 40'b0;
    lanes[lane]          = 1;
    tags[10*lane +: 10]  = 10'(tag);
    plan_valid[key]      = lanes;
    plan_tag[key]        = tags;
  endfunction

  function automatic longint place_ack(longint key, int tag);
    int lane = tag % LANES;
    while (plan_valid.exists(key) && plan_valid[key][lane])
      key++;
    set_plan(key, lane, tag);
    return key;
  endfunction

  // Acknowledgment on a chosen lane, for protocol errors
  function automatic bit place_on_lane(longint key, int lane, int tag);
    if (plan_valid.exists(key) && plan_valid[key][lane])
      return 0;
    set_plan(key, lane, tag);
    return 1;
  endfunction

  function automatic void on_issue(int serial);
    int     tag = model.ops[serial].tag;
    longint key;

    case (ack_policy)
      ACK_FIXED:  key = place_ack(cycle + ack_delay, tag);
      ACK_RANDOM: key = place_ack(cycle + $urandom_range(ack_delay, ack_delay_max), tag);
      default: begin
        withheld.push_back(serial);
        return;
      end
    endcase
    if (duplicate_percent > 0 && $urandom_range(99) < duplicate_percent)
      duplicate_at[tag] = place_ack(key + $urandom_range(1, 8), tag);
  endfunction

  // Up to four acknowledgments a cycle, one a lane, from the withheld list
  function automatic void burst_acks(longint key);
    int chosen[LANES] = '{-1, -1, -1, -1};
    int count = 0;

    if (!burst_active && withheld.size() >= burst_threshold)
      burst_active = 1;
    if (!burst_active)
      return;
    for (int i = 0; i < withheld.size() && count < LANES; ) begin
      int serial = withheld[i];
      int lane   = model.ops[serial].tag % LANES;
      if (model.ops[serial].state != OP_ISSUED) begin
        withheld.delete(i);
        continue;
      end
      if (chosen[lane] < 0 && !(plan_valid.exists(key) && plan_valid[key][lane])) begin
        chosen[lane] = serial;
        count++;
        withheld.delete(i);
        continue;
      end
      i++;
    end
    for (int lane = 0; lane < LANES; lane++)
      if (chosen[lane] >= 0)
        void'(place_ack(key, model.ops[chosen[lane]].tag));
    if (count == LANES)
      burst_cycles++;
    if (count == 0)
      burst_active = 0;
  endfunction

  // Acknowledgments that must be dropped: an idle tag, or a live tag on a
  // lane that is not its own.
  function automatic void spurious_ack(longint key);
    int tag = $urandom_range(TAGS - 1);
    if (model.tag_free(tag) && !(offer_valid && offer_tag == tag)) begin
      void'(place_on_lane(key, tag % LANES, tag));
    end else if (model.live_op(tag) >= 0) begin
      int lane = (tag + $urandom_range(1, 3)) % LANES;
      void'(place_on_lane(key, lane, tag));
    end
  endfunction

  function automatic bit planned(int tag);
    foreach (plan_valid[key])
      for (int lane = 0; lane < LANES; lane++)
        if (plan_valid[key][lane] && plan_tag[key][10*lane +: 10] == 10'(tag))
          return 1;
    return 0;
  endfunction

  // Schedule the acknowledgment of every withheld operation
  function automatic void release_withheld(int delay_min, int delay_max);
    foreach (withheld[i])
      if (model.ops[withheld[i]].state == OP_ISSUED && !planned(model.ops[withheld[i]].tag))
        void'(place_ack(cycle + 2 + $urandom_range(delay_min, delay_max), model.ops[withheld[i]].tag));
    withheld.delete();
  endfunction

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic at_cycle(longint target_cycle);
    while (cycle < target_cycle)
      @(tick);
  endtask

  function automatic void send(int cls, int target, int tag = -1, int lane = -1);
    request_t request;
    request.cls     = cls;
    request.target  = target;
    request.tag     = tag;
    request.lane    = lane;
    request.payload = payload();
    if (tag >= 0)
      tag_reserved[tag] = 1;
    requests.push_back(request);
  endfunction

  function automatic bit source_idle();
    return requests.size() == 0 && !offer_valid;
  endfunction

  task automatic wait_source_idle(int timeout, string what);
    longint limit = cycle + timeout;
    while (!source_idle()) begin
      if (cycle > limit)
        bench_fail($sformatf("cycle %0d: %s: command %h not accepted in %0d cycles", cycle, what, offer_word, timeout));
      @(tick);
    end
  endtask

  // Offer a command so that its transfer happens at the given cycle, if
  // cmd_ready is high then.
  task automatic send_at(longint accept_cycle, int cls, int target, int tag);
    if (accept_cycle - 2 < cycle)
      bench_fail($sformatf("cycle %0d: bench: timed command for cycle %0d is too late", cycle, accept_cycle));
    at_cycle(accept_cycle - 2);
    if (!source_idle())
      bench_fail($sformatf("cycle %0d: bench: source busy before a timed command (offered %h, cmd_ready %b, %0d queued)",
                           cycle, offer_word, ready_sampled, requests.size()));
    send(cls, target, tag);
  endtask

  function automatic int fresh_tag(int lane = -1);
    int tag = pick_tag(lane);
    if (tag < 0)
      bench_fail($sformatf("cycle %0d: bench: no free tag", cycle));
    tag_reserved[tag] = 1;
    return tag;
  endfunction

  function automatic int op_of(int tag);
    return model.live_op(tag);
  endfunction

  task automatic wait_accepted(int tag, int timeout, string what);
    longint limit = cycle + timeout;
    while (model.live_op(tag) < 0 || tag_reserved[tag]) begin
      if (cycle > limit)
        bench_fail($sformatf("cycle %0d: %s: command with tag %0d not accepted in %0d cycles", cycle, what, tag, timeout));
      @(tick);
    end
  endtask

  task automatic wait_issued(int tag, int timeout, string what, output longint when);
    longint limit = cycle + timeout;
    int     serial;
    wait_accepted(tag, timeout, what);
    serial = model.live_op(tag);
    while (model.ops[serial].state == OP_ACCEPTED) begin
      if (cycle > limit)
        bench_fail($sformatf("cycle %0d: %s: %s not issued in %0d cycles", cycle, what, model.describe(serial), timeout));
      @(tick);
    end
    when = model.ops[serial].issue_cycle;
  endtask

  function automatic void expect_held(int tag, string what);
    int serial = model.live_op(tag);
    if (serial < 0 || model.ops[serial].state != OP_ACCEPTED)
      bench_fail($sformatf("cycle %0d: %s: tag %0d should still be held", cycle, what, tag));
  endfunction

  // Exact acknowledgment at a given cycle on the tag's own lane
  function automatic void ack_at(longint key, int tag);
    if (key < cycle + 2)
      bench_fail($sformatf("cycle %0d: bench: acknowledgment for cycle %0d is too late", cycle, key));
    if (!place_on_lane(key, tag % LANES, tag))
      bench_fail($sformatf("cycle %0d: bench: lane %0d busy at cycle %0d", cycle, tag % LANES, key));
  endfunction

  function automatic void ack_soon(int tag);
    void'(place_ack(cycle + 2, tag));
  endfunction

  task automatic wait_done(int timeout, string what);
    longint limit = cycle + timeout;
    while (model.open_ops() != 0 || plan_valid.size() != 0 || !source_idle()) begin
      if (cycle > limit)
        bench_fail($sformatf("cycle %0d: %s: not drained in %0d cycles, %0d operations open, first: %s",
                             cycle, what, timeout, model.open_ops(), model.first_open()));
      @(tick);
    end
  endtask

  // Acknowledge everything, let it drain, then return to manual acknowledgment
  task automatic settle(string what, int timeout = 4000);
    int policy = ack_policy;
    ack_policy    = ACK_RANDOM;
    ack_delay     = 2;
    ack_delay_max = 6;
    release_withheld(0, 4);
    wait_done(timeout, what);
    ack_policy = policy;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Results of accesses run beside the sequence
  bit           side_done;
  bit           side_error;
  bit           side_abandoned;
  logic [31:0]  side_data;

  function automatic void assert_core_reset();
    ack_pause = 1;
    rst_n    <= 1'b0;
    reset_asserted     = cycle;
    model.reset_window = 1;
    quiet_from  = cycle + RESET_ACTS + 1;
    quiet_to    = NEVER;
    closed_to   = NEVER;
    ready_watch = 0;
  endfunction

  function automatic void release_core_reset();
    rst_n    <= 1'b1;
    reset_released = cycle;
    model.clear_end = cycle + ACK_EDGE;
    quiet_to    = cycle + 2;
    closed_to   = cycle + CLEAR_CYCLES - 1;
    ready_seen  = -1;
    ready_watch = 1;
  endfunction

  // Operations forgotten by a core reset still get their acknowledgments,
  // so that their tags can be used again.
  function automatic void forget_operations();
    model.core_reset();
    model.reset_window = 0;
    foreach (withheld[i])
      if (model.ops[withheld[i]].state == OP_LOST && model.quarantine[model.ops[withheld[i]].tag])
        void'(place_ack(cycle + $urandom_range(20, 200), model.ops[withheld[i]].tag));
    withheld.delete();
  endfunction

  task automatic wait_clear_end();
    longint limit = reset_released + 400;
    while (ready_seen < 0) begin
      if (cycle > limit)
        bench_fail($sformatf("cycle %0d: cmd_ready still low %0d cycles after the core reset was released",
                             cycle, cycle - reset_released));
      @(tick);
    end
    if (ready_seen != reset_released + READY_EDGE)
      bench_fail($sformatf("cycle %0d: cmd_ready first high at edge %0d after the core reset's release, expected %0d",
                           cycle, ready_seen - reset_released, READY_EDGE));
    ready_watch = 0;
    model.core_state = CORE_ACTIVE;
  endtask

  // An access in the first APB cycle after the core reset ends falls in
  // the counter clear.
  task automatic clear_access(logic [11:0] addr = REG_ID);
    wait_cycles(2);
    while (apb.busy)
      @(tick);
    apb.access(0, addr, 0, side_data, side_error, side_abandoned);
    if (!side_error || side_data !== 0 || side_abandoned)
      bench_fail($sformatf("cycle %0d: read of %h in the counter clear ended with apb_pslverr %b and data %h",
                           cycle, addr, side_error, side_data));
  endtask

  // Core reset of the given length in cycles. Acknowledgments are held off
  // around both edges. Those planned inside the reset or the clear are
  // dropped uncounted.
  task automatic core_reset(int low_cycles, int reset_acks = 0, int clear_acks = 0, bit access_after = 0,
                            bit wait_clear = 1);
    assert_core_reset();
    if (low_cycles >= 16) begin
      wait_cycles(6);
      forget_operations();
      model.core_state = CORE_RESET;
      ack_pause = 0;
      for (int i = 0; i < reset_acks && 12 + 2 * i < low_cycles - 6; i++)
        void'(place_on_lane(reset_asserted + 12 + 2 * i, i % LANES, $urandom_range(TAGS - 1)));
      at_cycle(reset_asserted + low_cycles - 4);
      ack_pause = 1;
      at_cycle(reset_asserted + low_cycles);
      release_core_reset();
    end else begin
      at_cycle(reset_asserted + low_cycles);
      release_core_reset();
      at_cycle(reset_asserted + 6);
      forget_operations();
    end
    if (access_after)
      fork
        clear_access();
      join_none
    for (int i = 0; i < clear_acks; i++)
      void'(place_on_lane(reset_released + 20 + 5 * i, (i + 1) % LANES, $urandom_range(TAGS - 1)));
    at_cycle(reset_released + 8);
    model.core_state = CORE_CLEAR;
    ack_pause = 0;
    if (wait_clear)
      wait_clear_end();
  endtask

  task automatic power_on();
    fork
      begin
        repeat (3) @(posedge apb_pclk);
        apb_presetn <= 1;
      end
    join_none
    wait_cycles(5);
    powered = 1;
    model.reset_window = 0;
    quiet_from = 5;
    quiet_to   = NEVER;
    wait_cycles(5);
    ack_pause = 1;
    release_core_reset();
    wait_cycles(8);
    model.core_state = CORE_CLEAR;
    ack_pause = 0;
    wait_clear_end();
    read_param();
  endtask

  // The number of wakeup entries is a parameter of the design, read from
  // PARAM; the descriptor slots are fixed.
  task automatic read_param();
    logic [31:0] data;
    reg_read(REG_PARAM, data);
    entries = int'(data[7:0]);
    if (entries < ENTRIES_MIN || entries > ENTRIES_MAX || data[19:8] != SLOTS)
      bench_fail($sformatf("PARAM reads %h: %0d wakeup entries, %0d descriptor slots", data, entries, data[19:8]));
  endtask

  // The reset is asserted as the access's setup phase is seen, well before
  // the request can cross, so the access can only end with an error.
  task automatic apb_during_core_reset(bit write, int low_cycles, int reset_acks, int clear_acks, bit access_after,
                                       string what);
    side_done = 0;
    fork
      begin
        apb.access(write, write ? REG_CTRL : REG_ID, 32'h1, side_data, side_error, side_abandoned);
        side_done = 1;
      end
    join_none
    while (apb_psel !== 1'b1)
      @(tick);
    fork
      begin
        while (!side_done)
          @(tick);
        if (!side_error || side_abandoned || (!write && side_data !== 0))
          bench_fail($sformatf("cycle %0d: %s: access ended with apb_pslverr %b and data %h, expected an error and 0",
                               cycle, what, side_error, side_data));
      end
    join_none
    core_reset(low_cycles, reset_acks, clear_acks, access_after, 0);
  endtask

  // The reset changes between edges of apb_pclk, so that no simulator can
  // take it at the edge that drives it. The task returns at edge 1 after the
  // release, so that an access started next has its setup phase at edge 3,
  // the first cycle of operation.
  task automatic apb_reset(int low_cycles);
    @(negedge apb_pclk);
    apb_presetn <= 1'b0;
    repeat (low_cycles) @(negedge apb_pclk);
    apb_presetn <= 1'b1;
    @(posedge apb_pclk);
  endtask

  // The core's ready level crosses again after an APB reset, so an access
  // in the first cycle after it ends with an error. It writes the inverse of
  // STOP, to show that it has no effect.
  task automatic first_apb_access(string what);
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    apb.access(1, REG_CTRL, 32'(!stop_active), data, error, abandoned);
    if (!error || abandoned || data !== 0)
      bench_fail($sformatf("cycle %0d: %s: access in the first cycle after the APB reset ended with apb_pslverr %b and data %h",
                           cycle, what, error, data));
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    apb.read_ok(addr, data);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    apb.write_ok(addr, data);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      bench_fail($sformatf("cycle %0d: %s: register %h reads %h, expected %h", cycle, what, addr, data, value));
  endtask

  // A counter read under traffic lies between the model's count some cycles
  // before the access and its count at the end of it.
  task automatic reg_expect_live(logic [11:0] addr, int index, int lag, string what);
    logic [31:0] data;
    longint      start = cycle;
    longint      low;
    longint      high;
    reg_read(addr, data);
    low  = start - lag >= 1 && cycle - (start - lag) < HISTORY ? history[index][(start - lag) % HISTORY] : 0;
    high = history[index][cycle % HISTORY];
    if (longint'(data) < low || longint'(data) > high)
      bench_fail($sformatf("cycle %0d: %s: register %h reads %0d, expected %0d to %0d", cycle, what, addr, data, low, high));
  endtask

  task automatic set_stop(bit value);
    if (!value)
      stop_active = 0;
    reg_write(REG_CTRL, 32'(value));
    if (value)
      stop_active = 1;
  endtask

  task automatic check_counters(string what);
    logic [31:0] data;
    reg_expect(REG_CMD_COUNT, 32'(model.cmd_count), {what, ", CMD_COUNT"});
    reg_expect(REG_ISS_COUNT, 32'(model.iss_count), {what, ", ISS_COUNT"});
    reg_expect(REG_CPL_COUNT, 32'(model.cpl_count), {what, ", CPL_COUNT"});
    reg_expect(REG_ACK_DROP,  32'(model.drop_count), {what, ", ACK_DROP"});
    reg_expect(REG_ILLEGAL,   32'(model.illegal_count), {what, ", ILLEGAL"});
    reg_expect(REG_OCCUPANCY, 32'h0, {what, ", OCCUPANCY"});
    reg_read(REG_TAG_WAIT, data);
    if (model.tag_wait_commands == 0 && data != 0)
      bench_fail($sformatf("cycle %0d: %s: TAG_WAIT reads %0d with no command on a tag in flight", cycle, what, data));
    if (model.certain_waits > data)
      bench_fail($sformatf("cycle %0d: %s: TAG_WAIT reads %0d after %0d commands waited on a tag", cycle, what, data,
                           model.certain_waits));
    reg_read(REG_HELD_COUNT, data);
    if (data > model.cmd_count - model.illegal_count)
      bench_fail($sformatf("cycle %0d: %s: HELD_COUNT reads %0d, more than the %0d legal commands", cycle, what, data,
                           model.cmd_count - model.illegal_count));
  endtask

  task automatic finish_run();
    generator = GEN_NONE;
    wait_source_idle(20000, "final drain");
    iss_percent = 100;
    cpl_percent = 100;
    settle("final drain", 20000);
    wait_cycles(50);
    reg_expect(REG_STATUS, 32'h3, "quiescent at the end");
    check_counters("end of run");
    $display("run %s: %0d commands accepted, %0d issued, %0d completions, %0d acknowledgments dropped, %0d lost in resets, %0d cycles",
             test_name, model.accepted_total, model.issued_total, model.completed_total, model.dropped_total, model.lost_total,
             cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Row 0 of every bank
  // ==========================================================================

  // A command that issues at once still queues behind those accepted in
  // the cycles before it, so the bound leaves room for a batch of 48.
  task automatic expect_prompt(int tag, string what);
    longint when;
    int     serial;
    wait_issued(tag, 200, what, when);
    serial = op_of(tag);
    if (when - model.ops[serial].accept_cycle > PROMPT_CYCLES)
      bench_fail($sformatf("cycle %0d: %s: %s issued %0d cycles after acceptance, expected at once",
                           cycle, what, model.describe(serial), when - model.ops[serial].accept_cycle));
  endtask

  // A write and an acquire outstanding and a release held on each target
  task automatic load_row_zero();
    int policy = ack_policy;
    ack_policy = ACK_MANUAL;
    for (int target = 0; target < BANKS; target++) begin
      send(RELAXED, target);
      send(ACQUIRE, target);
      send(RELEASE, target);
    end
    wait_source_idle(400, "row 0 loaded");
    wait_cycles(40);
    ack_policy = policy;
  endtask

  // Targets 0 to 15 hold row 0 of banks 0 to 15, the first row of the clear
  task automatic check_row_zero(string what);
    int     first[BANKS];
    int     write[BANKS];
    int     acquire[BANKS];
    int     second[BANKS];
    int     policy = ack_policy;
    longint ack_cycle;

    ack_policy  = ACK_MANUAL;
    iss_percent = 100;
    cpl_percent = 100;

    // Release, write and acquire on an idle target issue at once
    for (int target = 0; target < BANKS; target++) begin
      first[target] = fresh_tag();
      send(RELEASE, target, first[target]);
    end
    for (int target = 0; target < BANKS; target++) begin
      write[target] = fresh_tag();
      send(RELAXED, target, write[target]);
    end
    for (int target = 0; target < BANKS; target++) begin
      acquire[target] = fresh_tag();
      send(ACQUIRE, target, acquire[target]);
    end
    for (int target = 0; target < BANKS; target++) begin
      expect_prompt(first[target], {what, ", release"});
      expect_prompt(write[target], {what, ", write after a release"});
      expect_prompt(acquire[target], {what, ", acquire"});
    end

    // A second release waits for the writes and then the acquire
    for (int target = 0; target < BANKS; target++) begin
      second[target] = fresh_tag();
      send(RELEASE, target, second[target]);
    end
    wait_source_idle(200, what);
    wait_cycles(40);
    for (int target = 0; target < BANKS; target++) begin
      expect_held(second[target], {what, ", release behind an acquire"});
      ack_soon(first[target]);
      ack_soon(write[target]);
    end
    wait_cycles(40);
    for (int target = 0; target < BANKS; target++) begin
      expect_held(second[target], {what, ", release behind an acquire"});
      ack_cycle = cycle + 4;
      ack_at(ack_cycle, acquire[target]);
      expect_wake(second[target], ack_cycle, {what, ", release after the acquire's response"});
    end
    settle(what);
    ack_policy = policy;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    longint held_lower = 0;
    longint figure;
    logic [31:0] held;

    ack_policy = ACK_FIXED;
    ack_delay  = 64;
    generator  = GEN_WORKLOAD;
    power_on();

    window_start = first_accept + 1000;
    window_end   = window_start + window;
    at_cycle(window_end);
    generator = GEN_NONE;

    figure = accepted_in_window * 1000 / window;
    $display("workload: %0d commands accepted in %0d cycles from cycle %0d", accepted_in_window, window, window_start);
    $display("FIGURE ops_per_kcycle %0d", figure);
    if (figure < 1000)
      bench_fail($sformatf("workload: ops_per_kcycle %0d, below one command a cycle", figure));

    // An operation that waited far longer than the pipeline was held
    wait_source_idle(1000, "workload");
    settle("workload drain", 4000);
    foreach (model.ops[i])
      if (model.ops[i].issue_cycle - model.ops[i].accept_cycle > 40)
        held_lower++;
    reg_read(REG_HELD_COUNT, held);
    if (held < held_lower)
      bench_fail($sformatf("HELD_COUNT reads %0d, but %0d operations waited over 40 cycles", held, held_lower));
    finish_run();
  endtask

  // ==========================================================================
  // Run: random mixes on few targets
  // ==========================================================================

  bit apb_running = 0;

  task automatic random_apb();
    while (apb_running) begin
      logic [31:0] data;
      wait_cycles($urandom_range(200, 900));
      if (!apb_running)
        break;
      case ($urandom_range(3))
        0: begin
          set_stop(1);
          wait_cycles($urandom_range(20, 300));
          reg_read(REG_STATUS, data);
          if (data[2] !== 1'b1)
            bench_fail($sformatf("cycle %0d: STATUS %h does not show STOP", cycle, data));
          set_stop(0);
        end
        1: begin
          reg_expect_live(REG_CMD_COUNT, 0, 32, "CMD_COUNT under traffic");
          reg_expect_live(REG_ISS_COUNT, 1, 32, "ISS_COUNT under traffic");
        end
        2: begin
          reg_expect_live(REG_CPL_COUNT, 2, 32, "CPL_COUNT under traffic");
          reg_expect_live(REG_ILLEGAL, 4, 32, "ILLEGAL under traffic");
        end
        default: reg_expect_live(REG_ACK_DROP, 3, 400, "ACK_DROP under traffic");
      endcase
    end
  endtask

  task automatic run_random();
    int     targets = $urandom_range(3, 8);
    longint stop_cycle;

    power_on();
    for (int i = 0; i < targets; i++)
      target_set.push_back($urandom_range(TARGETS - 1));
    target_set.push_back(target_set[0] ^ 12'h110);
    mix_weight        = '{45, 25, 25, 5};
    ack_policy        = ACK_RANDOM;
    ack_delay         = 1;
    ack_delay_max     = 90;
    duplicate_percent = 5;
    spurious_percent  = 3;
    busy_tag_percent  = 2;
    valid_percent     = 85;
    iss_percent       = 70;
    cpl_percent       = 60;
    generator         = GEN_MIX;
    $display("random: targets %p", target_set);

    apb_running = 1;
    fork
      random_apb();
    join_none

    stop_cycle = cycle + 7000;
    while (cycle < stop_cycle) begin
      wait_cycles($urandom_range(300, 900));
      case ($urandom_range(4))
        0: iss_percent = $urandom_range(10, 40);
        1: cpl_percent = $urandom_range(0, 20);
        2: begin
          iss_percent = 100;
          cpl_percent = 100;
        end
        3: ack_delay_max = $urandom_range(4, 200);
        default: begin
          iss_percent = $urandom_range(50, 100);
          cpl_percent = $urandom_range(50, 100);
        end
      endcase
    end

    apb_running = 0;
    wait (!apb.busy && !stop_active);
    wait_cycles(20);
    spurious_percent  = 0;
    duplicate_percent = 0;
    finish_run();
  endtask

  // ==========================================================================
  // Run: four acknowledgments a cycle into one counter bank
  // ==========================================================================

  task automatic run_burst();
    int bank         = seed % BANKS;
    int cpl_steps[$] = '{50, 15, 70, 30, 90, 50, 15, 70, 30, 90};

    power_on();
    while (target_set.size() < 32) begin
      int target = $urandom_range(TARGETS - 1);
      if (bank_of(target) == bank)
        target_set.push_back(target);
    end
    mix_weight      = '{80, 12, 8, 0};
    lane_rotation   = 1;
    ack_policy      = ACK_BURST;
    burst_threshold = 48;
    iss_percent     = 90;
    generator       = GEN_MIX;

    // Each phase ends by sending every held acknowledgment within a few
    // cycles, many of them in one cycle, with commands stopped in every
    // other phase.
    foreach (cpl_steps[i]) begin
      cpl_percent = cpl_steps[i];
      wait_cycles(500);
      if (i % 2 == 1)
        generator = GEN_NONE;
      release_withheld(0, 4);
      wait_cycles(60);
      generator = GEN_MIX;
    end

    $display("burst: %0d cycles with four acknowledgments into bank %0d", burst_cycles, bank);
    if (burst_cycles < 100)
      bench_fail($sformatf("bench: only %0d cycles with four acknowledgments", burst_cycles));
    generator     = GEN_NONE;
    ack_policy    = ACK_RANDOM;
    ack_delay     = 1;
    ack_delay_max = 4;
    finish_run();
  endtask

  // ==========================================================================
  // Run: every counter bank in turn, on neighbouring rows
  // ==========================================================================

  // Same bank, one row bit inverted
  function automatic int flip_row(int target, int row_bit);
    return target ^ (1 << (row_bit + 4)) ^ (1 << (row_bit % 4));
  endfunction

  function automatic int target_in_bank(int bank);
    int target = $urandom_range(TARGETS - 1);
    return target ^ (bank_of(target) ^ bank);
  endfunction

  function automatic int target_in_row(int bank, int row);
    return (row << 4) | ((bank ^ row ^ (row >> 4)) & 15);
  endfunction

  function automatic void send_batch(int cls, int targets[FILL_ROWS], ref int tags[FILL_ROWS]);
    for (int i = 0; i < FILL_ROWS; i++) begin
      tags[i] = fresh_tag(i % LANES);
      send(cls, targets[i], tags[i]);
    end
  endfunction

  // Four a cycle, one a lane, in row order
  function automatic void ack_batch(int tags[FILL_ROWS]);
    for (int i = 0; i < FILL_ROWS; i++)
      void'(place_ack(cycle + 2, tags[i]));
  endfunction

  task automatic expect_batch_held(int tags[FILL_ROWS], string what);
    for (int i = 0; i < FILL_ROWS; i++)
      expect_held(tags[i], what);
  endtask

  task automatic wait_batch_issued(int tags[FILL_ROWS], string what);
    longint when;
    for (int i = 0; i < FILL_ROWS; i++)
      wait_issued(tags[i], 400, what, when);
  endtask

  // Commands to eight rows of one bank, back to back. Each misses the
  // update queue, so L reads the SRAM whenever it moves and the queue
  // writes back only while L waits for room, which lets it hold all four
  // records. The releases and the writes behind the acquires then take
  // their counts from those records and must wait for them.
  task automatic fill_queue(int bank);
    string what = $sformatf("bank %0d queue fill", bank);
    int    rows[$];
    int    targets[FILL_ROWS];
    int    first[FILL_ROWS];
    int    release_tags[FILL_ROWS];
    int    passing[FILL_ROWS];
    int    acquire[FILL_ROWS];
    int    behind[FILL_ROWS];
    int    second[FILL_ROWS];

    while (rows.size() < FILL_ROWS) begin
      int row = $urandom_range(255);
      if (!(row inside {rows}))
        rows.push_back(row);
    end
    foreach (targets[i])
      targets[i] = target_in_row(bank, rows[i]);

    // Writes, releases behind them, and writes that may pass the releases
    send_batch(RELAXED, targets, first);
    send_batch(RELEASE, targets, release_tags);
    send_batch(RELAXED, targets, passing);
    wait_source_idle(400, what);
    wait_cycles(WAKE_BOUND);
    for (int i = 0; i < FILL_ROWS; i++)
      expect_prompt(first[i], {what, ", write"});
    expect_batch_held(release_tags, {what, ", release behind a write"});

    ack_batch(first);
    wait_batch_issued(release_tags, {what, ", release after its write"});
    wait_batch_issued(passing, {what, ", write behind a release"});

    // Acquires, then a write and a release held behind each
    send_batch(ACQUIRE, targets, acquire);
    send_batch(RELAXED, targets, behind);
    send_batch(RELEASE, targets, second);
    wait_source_idle(400, what);
    wait_cycles(WAKE_BOUND);
    for (int i = 0; i < FILL_ROWS; i++)
      expect_prompt(acquire[i], {what, ", acquire"});
    expect_batch_held(behind, {what, ", write behind an acquire"});

    ack_batch(release_tags);
    ack_batch(passing);
    wait_cycles(WAKE_BOUND);
    expect_batch_held(behind, {what, ", write behind an acquire"});
    expect_batch_held(second, {what, ", release behind an acquire"});

    ack_batch(acquire);
    wait_batch_issued(behind, {what, ", write after the acquire's response"});
    wait_cycles(WAKE_BOUND);
    expect_batch_held(second, {what, ", release behind a write"});

    ack_batch(behind);
    wait_batch_issued(second, {what, ", release after its write"});
    settle(what);
  endtask

  task automatic run_banks();
    power_on();
    check_row_zero("row 0 after power-on");

    iss_percent = 100;
    cpl_percent = 100;
    ack_policy  = ACK_MANUAL;
    for (int bank = 0; bank < BANKS; bank++)
      fill_queue(bank);
    check_counters("after the queue fills");

    mix_weight    = '{70, 15, 15, 0};
    lane_rotation = 1;
    generator     = GEN_MIX;

    // Four targets on two row bits of one bank, so that the bank finds
    // their records in its update queue
    for (int bank = 0; bank < BANKS; bank++) begin
      int base = target_in_bank(bank);
      int low  = $urandom_range(7);
      int high = (low + $urandom_range(1, 7)) % 8;

      target_set.delete();
      target_set.push_back(base);
      target_set.push_back(flip_row(base, low));
      target_set.push_back(flip_row(base, high));
      target_set.push_back(flip_row(flip_row(base, low), high));

      ack_policy    = ACK_RANDOM;
      ack_delay     = 1;
      ack_delay_max = 8;
      wait_cycles(BANK_PHASE);

      // Acknowledgments held and sent four a cycle
      ack_policy      = ACK_BURST;
      burst_threshold = 12;
      wait_cycles(BANK_PHASE);
      ack_policy = ACK_RANDOM;
      release_withheld(0, 2);
      burst_active = 0;
    end

    generator = GEN_NONE;
    finish_run();
  endtask

  // ==========================================================================
  // Run: every wakeup entry and descriptor slot in use
  // ==========================================================================

  task automatic expect_blocked(int cycles, string what);
    longint accepted = model.accepted_total;
    wait_cycles(cycles);
    if (model.accepted_total != accepted || ready_sampled !== 1'b0)
      bench_fail($sformatf("cycle %0d: %s: command link still open", cycle, what));
  endtask

  task automatic run_full();
    int          writes[$];
    int          releases[$];
    int          acquires[$];
    int          target_of[$];
    int          followers = 0;
    int          extra_release;
    logic [31:0] data;
    longint      when;
    longint      held_before;

    power_on();
    ack_policy = ACK_MANUAL;

    // Entries: 64 held releases, then a 65th that must wait
    for (int k = 0; k <= entries; k++) begin
      target_of.push_back((k * 67 + 5) % TARGETS);
      writes.push_back(fresh_tag());
      send(RELAXED, target_of[k], writes[k]);
    end
    wait_source_idle(2000, "full writes");
    for (int k = 0; k < entries; k++) begin
      releases.push_back(fresh_tag());
      send(RELEASE, target_of[k], releases[k]);
    end
    wait_source_idle(2000, "full releases");
    held_before = model.accepted_total;
    wait_cycles(60);
    for (int k = 0; k < entries; k++)
      expect_held(releases[k], "full");
    reg_read(REG_OCCUPANCY, data);
    if (data[7:0] != entries)
      bench_fail($sformatf("cycle %0d: OCCUPANCY %h with %0d held releases", cycle, data, entries));
    reg_expect(REG_HELD_COUNT, entries, "full, held releases");

    // The link closes either before the 65th release or with it in the
    // skid register, and takes nothing more.
    extra_release = fresh_tag();
    send(RELEASE, target_of[entries], extra_release);
    send(RELAXED, target_of[0] ^ 12'h800);
    wait_cycles(20);
    expect_blocked(200, "all wakeup entries in use");
    if (model.accepted_total > held_before + 1)
      bench_fail($sformatf("cycle %0d: %0d commands accepted after the 64th held release, at most the 65th release may be",
                           cycle, model.accepted_total - held_before));

    ack_soon(writes[0]);
    wait_issued(releases[0], 200, "full, first release", when);
    wait_accepted(extra_release, 200, "full, release after an entry was freed");
    wait_source_idle(200, "full, entry freed");
    wait_cycles(40);
    expect_held(extra_release, "full");
    reg_read(REG_OCCUPANCY, data);
    if (data[7:0] != entries)
      bench_fail($sformatf("cycle %0d: OCCUPANCY %h after one entry was reused", cycle, data));
    settle("full, entries", 6000);
    reg_expect(REG_OCCUPANCY, 0, "full, entries drained");
    reg_expect(REG_HELD_COUNT, entries + 1, "full, held releases");

    // Slots: 32 held heads with followers until no slot is free
    writes.delete();
    releases.delete();
    target_of.delete();
    for (int k = 0; k < 32; k++) begin
      target_of.push_back((k * 131 + 9) % TARGETS);
      writes.push_back(fresh_tag());
      send(RELAXED, target_of[k], writes[k]);
      releases.push_back(fresh_tag());
      send(RELEASE, target_of[k], releases[k]);
      acquires.push_back(fresh_tag());
      send(ACQUIRE, target_of[k], acquires[k]);
    end
    wait_source_idle(2000, "full heads");
    followers = 32;
    held_before = model.accepted_total;
    for (int round = 0; followers <= SLOTS + 8; round++) begin
      for (int k = 0; k < 32; k++) begin
        send(RELAXED, target_of[k]);
        followers++;
      end
    end
    begin
      longint quiet = 0;
      while (quiet < 200) begin
        longint accepted = model.accepted_total;
        @(tick);
        quiet = model.accepted_total == accepted ? quiet + 1 : 0;
      end
    end
    followers = 32 + int'(model.accepted_total - held_before);
    if (ready_sampled !== 1'b0)
      bench_fail($sformatf("cycle %0d: cmd_ready high with all descriptor slots in use", cycle));
    reg_read(REG_OCCUPANCY, data);
    $display("full: %0d followers accepted, OCCUPANCY %h", followers, data);
    if (data[25:16] != 10'(SLOTS))
      bench_fail($sformatf("cycle %0d: OCCUPANCY %h when the link closed, expected %0d descriptor slots in use",
                           cycle, data, SLOTS));
    if (data[7:0] != 32)
      bench_fail($sformatf("cycle %0d: OCCUPANCY %h, expected 32 wakeup entries in use", cycle, data));
    if (followers != SLOTS && followers != SLOTS + 1)
      bench_fail($sformatf("cycle %0d: %0d followers accepted with %0d slots", cycle, followers, SLOTS));

    // The command still offered is taken once slots free up, and may be
    // held or not.
    requests.delete();
    held_before = model.accepted_total;
    settle("full, slots", 12000);
    reg_expect(REG_OCCUPANCY, 0, "full, slots drained");
    reg_read(REG_HELD_COUNT, data);
    if (data < entries + 1 + 32 + followers || data > entries + 1 + 32 + followers + model.accepted_total - held_before)
      bench_fail($sformatf("cycle %0d: HELD_COUNT reads %0d, expected %0d and at most %0d more", cycle, data,
                           entries + 1 + 32 + followers, model.accepted_total - held_before));

    // Every entry in turn
    oneoff_sweep();
    follower_sweep();
    finish_run();
  endtask

  // Three targets to a row, each in its own bank
  function automatic int sweep_target(int index, int shift);
    int row    = (index / 3) % 256;
    int target = row << 4;
    return target | (bank_of(target) ^ ((index + shift) % BANKS));
  endfunction

  // A write outstanding and a release held behind it
  task automatic hold_release(int target, ref int writes[$], ref int releases[$]);
    writes.push_back(fresh_tag());
    send(RELAXED, target, writes[$]);
    releases.push_back(fresh_tag());
    send(RELEASE, target, releases[$]);
  endtask

  // A command leaves the skid register only while a wakeup entry is free,
  // so one entry is kept free. The window of held releases moves on by one
  // for each write sent past a release, so that every entry takes a turn.
  task automatic oneoff_sweep();
    int     writes[$];
    int     releases[$];
    int     targets[$];
    longint ack_cycle;

    for (int k = 0; k < 2 * entries; k++)
      targets.push_back(sweep_target(k, 0));
    for (int k = 0; k < entries - 1; k++)
      hold_release(targets[k], writes, releases);
    wait_source_idle(1000, "one-off sweep");
    wait_cycles(40);

    for (int k = 0; k < entries; k++) begin
      int passing = fresh_tag();
      expect_held(releases[k], "one-off sweep");
      send(RELAXED, targets[k], passing);
      expect_prompt(passing, "one-off sweep, write past a held release");
      wait_cycles(4);
      ack_cycle = cycle + 4;
      ack_at(ack_cycle, writes[k]);
      expect_wake(releases[k], ack_cycle, "one-off sweep, release after a passing write");
      hold_release(targets[k + entries - 1], writes, releases);
      wait_source_idle(100, "one-off sweep");
    end
    settle("one-off sweep", 6000);
  endtask

  // All entries but one hold a release, whose target moves to the next
  // bank in each round. In the first four rounds the releases have none to
  // three followers.
  task automatic follower_sweep();
    int classes[3] = '{ACQUIRE, RELAXED, RELEASE};

    for (int round = 0; round < BANKS; round++) begin
      int targets[$];
      int writes[$];
      int releases[$];

      for (int k = 0; k < entries - 1; k++) begin
        targets.push_back(sweep_target((round + 2) * entries + k, round));
        hold_release(targets[k], writes, releases);
      end
      wait_source_idle(1000, "follower sweep");
      if (round < 4)
        foreach (targets[k])
          for (int i = 0; i < (k + round) % 4; i++)
            send(classes[i], targets[k]);
      wait_source_idle(1000, "follower sweep, followers");
      wait_cycles(20);
      foreach (releases[k])
        expect_held(releases[k], "follower sweep");
      foreach (writes[k])
        ack_soon(writes[k]);
      settle("follower sweep", 6000);
      reg_expect(REG_OCCUPANCY, 0, "follower sweep drained");
    end
  endtask

  // ==========================================================================
  // Run: directed ordering cases
  // ==========================================================================

  int next_target = 16;

  function automatic int new_target();
    next_target = (next_target + 37) % TARGETS;
    return next_target;
  endfunction

  task automatic expect_wake(int tag, longint ack_cycle, string what);
    longint when;
    wait_issued(tag, 200, what, when);
    if (when > ack_cycle + WAKE_BOUND)
      bench_fail($sformatf("cycle %0d: %s: tag %0d issued %0d cycles after the acknowledgment at %0d, bound %0d",
                           cycle, what, tag, when - ack_cycle, ack_cycle, WAKE_BOUND));
  endtask

  task automatic expect_order(int tags[$], string what);
    longint previous = -1;
    foreach (tags[i]) begin
      longint when;
      wait_issued(tags[i], 2000, what, when);
      if (when <= previous)
        bench_fail($sformatf("cycle %0d: %s: tag %0d issued at %0d, before tag %0d at %0d",
                             cycle, what, tags[i], when, tags[i - 1], previous));
      previous = when;
    end
  endtask

  // A release arrives while the release ahead of it drains
  task automatic case_release_behind_draining();
    for (int offset = -6; offset <= 6; offset++) begin
      int     target = new_target();
      int     write  = fresh_tag();
      int     first  = fresh_tag();
      int     second = fresh_tag();
      longint when;
      longint ack_cycle;

      send(RELAXED, target, write);
      send(RELEASE, target, first);
      wait_issued(write, 100, "release behind a draining release", when);
      wait_cycles(30);
      expect_held(first, "release behind a draining release");

      ack_cycle = cycle + 10;
      ack_at(ack_cycle, write);
      send_at(ack_cycle + offset, RELEASE, target, second);
      wait_issued(first, 200, "draining release", when);
      wait_cycles(20);
      expect_held(second, "second release before the first was acknowledged");
      ack_soon(first);
      wait_issued(second, 200, "second release", when);
      settle("release behind a draining release");
    end
  endtask

  // A relaxed write arrives behind an acquire queued on a held release
  task automatic case_write_behind_queued_acquire();
    for (int offset = -6; offset <= 6; offset++) begin
      int     target  = new_target();
      int     write   = fresh_tag();
      int     release_tag = fresh_tag();
      int     acquire = fresh_tag();
      int     later   = fresh_tag();
      longint when;
      longint ack_cycle;

      send(RELAXED, target, write);
      send(RELEASE, target, release_tag);
      wait_issued(write, 100, "write behind a queued acquire", when);
      wait_cycles(30);

      ack_cycle = cycle + 12;
      ack_at(ack_cycle, write);
      send_at(ack_cycle + offset, ACQUIRE, target, acquire);
      send(RELAXED, target, later);
      wait_issued(acquire, 300, "queued acquire", when);
      wait_cycles(30);
      expect_held(later, "write behind a queued acquire");
      ack_soon(acquire);
      wait_issued(later, 200, "write behind a queued acquire", when);
      settle("write behind a queued acquire");
    end
  endtask

  // Acquire, then a release held behind it
  task automatic case_acquire_then_release();
    int     target  = new_target();
    int     acquire = fresh_tag();
    int     release_tag = fresh_tag();
    longint when;
    longint ack_cycle;

    send(ACQUIRE, target, acquire);
    wait_issued(acquire, 100, "acquire then release", when);
    send(RELEASE, target, release_tag);
    wait_cycles(40);
    expect_held(release_tag, "release behind an outstanding acquire");
    ack_cycle = cycle + 4;
    ack_at(ack_cycle, acquire);
    expect_wake(release_tag, ack_cycle, "release after the acquire's response");
    settle("acquire then release");
  endtask

  // Write W outstanding, acquire A outstanding, release R held. Both
  // acknowledgment orders are run.
  task automatic case_write_acquire_release(bit acquire_first);
    int     target  = new_target();
    int     write   = fresh_tag();
    int     acquire = fresh_tag();
    int     release_tag = fresh_tag();
    longint when;
    longint ack_cycle;
    string  what = acquire_first ? "acquire's response, then the write's acknowledgment"
                                 : "write's acknowledgment, then the acquire's response";

    send(RELAXED, target, write);
    send(ACQUIRE, target, acquire);
    wait_issued(acquire, 100, what, when);
    wait_issued(write, 100, what, when);
    send(RELEASE, target, release_tag);
    wait_cycles(40);
    expect_held(release_tag, what);

    ack_cycle = cycle + 4;
    if (acquire_first) begin
      ack_at(ack_cycle, acquire);
      ack_at(ack_cycle + 2, write);
    end else begin
      ack_at(ack_cycle, write);
      ack_at(ack_cycle + 2, acquire);
    end
    expect_wake(release_tag, ack_cycle + 2, what);
    settle(what);
  endtask

  // A held release wakes within the bound of its acknowledgment
  task automatic case_release_wake();
    int     target  = new_target();
    int     write   = fresh_tag();
    int     release_tag = fresh_tag();
    int     second  = fresh_tag();
    longint when;
    longint ack_cycle;

    send(RELAXED, target, write);
    send(RELEASE, target, release_tag);
    wait_issued(write, 100, "release wake", when);
    wait_cycles(40);
    expect_held(release_tag, "release wake");
    ack_cycle = cycle + 4;
    ack_at(ack_cycle, write);
    expect_wake(release_tag, ack_cycle, "release after its write's acknowledgment");

    // Two releases in a row: the second waits for the first
    send(RELEASE, target, second);
    wait_cycles(40);
    expect_held(second, "release behind an unacknowledged release");
    ack_cycle = cycle + 4;
    ack_at(ack_cycle, release_tag);
    expect_wake(second, ack_cycle, "release after the previous release's acknowledgment");
    settle("release wake");
  endtask

  // A relaxed write passes a closing release; later ones queue behind a
  // follower.
  task automatic case_write_passes_release();
    int     target = new_target();
    int     first_write  = fresh_tag();
    int     release_tag      = fresh_tag();
    int     passing      = fresh_tag();
    int     second_release = fresh_tag();
    int     queued       = fresh_tag();
    int     order[$];
    longint when;

    send(RELAXED, target, first_write);
    send(RELEASE, target, release_tag);
    wait_issued(first_write, 100, "write passes a release", when);
    wait_cycles(20);
    send(RELAXED, target, passing);
    wait_issued(passing, 60, "relaxed write behind a closing release", when);
    expect_held(release_tag, "closing release");

    send(RELEASE, target, second_release);
    send(RELAXED, target, queued);
    wait_cycles(60);
    expect_held(second_release, "release behind a closing release");
    expect_held(queued, "write behind a follower");

    ack_soon(passing);
    wait_cycles(30);
    expect_held(release_tag, "release whose own epoch has not drained");
    ack_soon(first_write);
    wait_issued(release_tag, 200, "release after its epoch drained", when);
    wait_cycles(30);
    expect_held(second_release, "release behind an unacknowledged release");
    expect_held(queued, "write behind a follower");
    ack_soon(release_tag);
    order = '{second_release, queued};
    expect_order(order, "followers after the release");
    settle("write passes a release");
  endtask

  // An acquire does not wait for earlier writes
  task automatic case_acquire_passes_writes();
    int     target  = new_target();
    int     write   = fresh_tag();
    int     acquire = fresh_tag();
    int     release_tag = fresh_tag();
    longint when;

    send(RELAXED, target, write);
    wait_issued(write, 100, "acquire after a write", when);
    send(ACQUIRE, target, acquire);
    wait_issued(acquire, 60, "acquire with a write outstanding", when);
    send(RELEASE, target, release_tag);
    wait_cycles(40);
    ack_soon(acquire);
    wait_cycles(40);
    expect_held(release_tag, "release behind an unacknowledged write");
    ack_soon(write);
    wait_issued(release_tag, 200, "release after the write", when);
    settle("acquire passes writes");
  endtask

  // Followers of a held release issue in their arrival order
  task automatic case_follower_order();
    int     target = new_target();
    int     write  = fresh_tag();
    int     classes[$] = '{RELEASE, ACQUIRE, RELAXED, RELEASE, RELAXED, ACQUIRE, RELAXED, RELAXED, RELEASE};
    int     tags[$];
    longint when;

    send(RELAXED, target, write);
    wait_issued(write, 100, "follower order", when);
    foreach (classes[i]) begin
      tags.push_back(fresh_tag());
      send(classes[i], target, tags[i]);
    end
    wait_source_idle(200, "follower order");
    wait_cycles(60);
    foreach (tags[i])
      expect_held(tags[i], "follower order");

    ack_policy    = ACK_FIXED;
    ack_delay     = 6;
    ack_soon(write);
    expect_order(tags, "followers of a held release");
    ack_policy = ACK_MANUAL;
    settle("follower order");
  endtask

  // Release with nothing outstanding, and an independent target
  task automatic case_free_release();
    int     target = new_target();
    int     release_tag = fresh_tag();
    int     write = fresh_tag();
    longint when;

    send(RELEASE, target, release_tag);
    wait_issued(release_tag, 40, "release with nothing outstanding", when);
    send(RELAXED, target, write);
    wait_issued(write, 40, "write after an issued release", when);
    settle("free release");
  endtask

  // Writes from both epochs acknowledged out of order
  task automatic case_epochs_out_of_order();
    int     target  = new_target();
    int     old_write = fresh_tag();
    int     release_tag = fresh_tag();
    int     new_write = fresh_tag();
    int     second  = fresh_tag();
    longint when;

    send(RELAXED, target, old_write);
    send(RELEASE, target, release_tag);
    wait_issued(old_write, 100, "epochs out of order", when);
    wait_cycles(20);
    send(RELAXED, target, new_write);
    wait_issued(new_write, 60, "write in the new epoch", when);
    send(RELEASE, target, second);
    ack_soon(new_write);
    wait_cycles(40);
    expect_held(release_tag, "release whose epoch still has a write");
    ack_soon(old_write);
    wait_issued(release_tag, 200, "release after the old epoch drained", when);
    wait_cycles(30);
    expect_held(second, "release waiting for the previous release");
    ack_soon(release_tag);
    wait_issued(second, 200, "second release", when);
    settle("epochs out of order");
  endtask

  // --------------------------------------------------------------------------
  // Counterexamples of the protocol models, on target 5 with tags 1 to 4
  // --------------------------------------------------------------------------

  localparam int CASE_TARGET = 5;

  task automatic counter_write_after_acquire();
    longint when;
    int     serial;

    send(RELAXED, CASE_TARGET, 1);
    send(ACQUIRE, CASE_TARGET, 2);
    send(RELEASE, CASE_TARGET, 3);
    wait_issued(2, 100, "write after a returned acquire", when);
    wait_issued(1, 100, "write after a returned acquire", when);
    wait_cycles(20);
    serial = op_of(2);
    ack_soon(2);
    while (model.ops[serial].state != OP_DONE)
      @(tick);
    send(RELAXED, CASE_TARGET, 4);
    wait_issued(4, 60, "relaxed write behind a release closed by an acquire", when);
    serial = op_of(4);
    expect_held(3, "release whose epoch still has a write");
    ack_soon(4);
    while (model.ops[serial].state != OP_DONE)
      @(tick);
    if (model.ops[serial].epoch != 1)
      bench_fail($sformatf("bench: write after a returned acquire counted in epoch %0d", model.ops[serial].epoch));
    ack_soon(1);
    wait_issued(3, 200, "release after its write", when);
    ack_soon(3);
    settle("write after a returned acquire");
  endtask

  task automatic counter_release_beside_passing_write();
    longint when;
    int     holds[$];

    for (int delay = 0; delay <= 16; delay++) begin
      longint command_cycle;
      send(RELAXED, CASE_TARGET, 1);
      wait_issued(1, 100, "release beside a passing write", when);
      send(RELEASE, CASE_TARGET, 2);
      wait_cycles(20);
      command_cycle = cycle + 4;
      send_at(command_cycle, RELAXED, CASE_TARGET, 3);
      ack_at(command_cycle + delay, 1);
      wait_issued(3, 60, "write passing a closing release", when);
      wait_issued(2, 200, "release beside a passing write", when);
      wait_cycles(2);
      ack_soon(2);
      wait_cycles(1);
      ack_soon(3);
      wait_done(300, "release beside a passing write");
    end
    reg_expect(REG_OCCUPANCY, 0, "release beside a passing write");

    // One operation held behind an acquire on every entry
    for (int k = 0; k < entries; k++) begin
      int target = (k * 61 + 100) % TARGETS;
      holds.push_back(fresh_tag());
      send(ACQUIRE, target, holds[k * 2]);
      holds.push_back(fresh_tag());
      send(RELAXED, target, holds[k * 2 + 1]);
    end
    wait_source_idle(1000, "operations behind acquires");
    wait_cycles(40);
    for (int k = 0; k < entries; k++)
      expect_held(holds[k * 2 + 1], "write behind an acquire");
    for (int k = 0; k < entries; k++)
      ack_soon(holds[k * 2]);
    settle("operations behind acquires");
    reg_expect(REG_OCCUPANCY, 0, "entries after the acquires returned");
  endtask

  task automatic counter_release_and_write_by_response();
    longint when;

    for (int delay = 0; delay <= 16; delay++) begin
      longint ack_cycle;
      send(ACQUIRE, CASE_TARGET, 1);
      wait_issued(1, 100, "release and write woken by a response", when);
      send(RELEASE, CASE_TARGET, 2);
      send(RELAXED, CASE_TARGET, 3);
      wait_cycles(30);
      expect_held(2, "release behind an acquire");
      expect_held(3, "write behind an acquire");
      ack_cycle = cycle + 4;
      ack_at(ack_cycle, 1);
      send_at(ack_cycle + delay, RELEASE, CASE_TARGET, 4);
      wait_issued(2, 100, "release woken by a response", when);
      wait_issued(3, 100, "write woken by a response", when);
      wait_cycles(20);
      expect_held(4, "release behind a release and a write");
      ack_soon(2);
      wait_cycles(1);
      ack_soon(3);
      wait_issued(4, 100, "release after both writes", when);
      ack_soon(4);
      wait_done(300, "release and write woken by a response");
    end
    reg_expect(REG_OCCUPANCY, 0, "release and write woken by a response");
  endtask

  task automatic counter_release_under_contention();
    longint when;
    int     acquires[$];
    int     writes[$];

    send(RELAXED, CASE_TARGET, 1);
    send(ACQUIRE, CASE_TARGET, 2);
    send(ACQUIRE, CASE_TARGET, 3);
    send(RELEASE, CASE_TARGET, 4);
    for (int k = 0; k < 16; k++) begin
      int target = (k * 263 + 700) % TARGETS;
      acquires.push_back(fresh_tag());
      send(ACQUIRE, target, acquires[k]);
      writes.push_back(fresh_tag());
      send(RELAXED, target, writes[k]);
    end
    wait_source_idle(400, "release under update-port contention");
    foreach (acquires[k])
      wait_issued(acquires[k], 200, "release under update-port contention", when);
    wait_issued(2, 100, "release under update-port contention", when);
    wait_cycles(10);

    // Acknowledgments four a cycle, one lane each
    begin
      int     pending[$] = '{2};
      longint key = cycle + 2;
      foreach (acquires[k])
        pending.push_back(acquires[k]);
      while (pending.size() != 0) begin
        bit [3:0] used = 0;
        for (int i = 0; i < pending.size(); ) begin
          if (!used[pending[i] % LANES]) begin
            used[pending[i] % LANES] = 1;
            ack_at(key, pending[i]);
            pending.delete(i);
          end else begin
            i++;
          end
        end
        key++;
      end
    end
    wait_issued(3, 200, "second acquire", when);
    ack_soon(3);
    wait_cycles(60);
    expect_held(4, "release behind an unacknowledged write");
    ack_soon(1);
    wait_issued(4, 200, "release after its write", when);
    settle("release under update-port contention");
  endtask

  task automatic counter_release_after_close_writes();
    longint when;

    for (int gap = 0; gap <= 3; gap++) begin
      longint first = cycle + 4;
      longint prior = model.drop_count;
      send_at(first, RELAXED, CASE_TARGET, 1);
      if (gap == 0)
        send(RELAXED, CASE_TARGET, 2);
      else
        send_at(first + 1 + gap, RELAXED, CASE_TARGET, 2);
      send(RELEASE, CASE_TARGET, 3);
      wait_issued(2, 100, "release after two close writes", when);
      wait_cycles(20);
      ack_soon(1);
      wait_cycles(40);
      expect_held(3, "release after one of two writes");
      ack_soon(2);
      wait_issued(3, 100, "release after both writes", when);
      ack_soon(3);
      wait_done(300, "release after two close writes");
      if (model.drop_count != prior)
        bench_fail("bench: acknowledgment dropped in the model");
      reg_expect(REG_ACK_DROP, 32'(model.drop_count), "release after two close writes");
    end
  endtask

  task automatic run_ordering();
    power_on();
    ack_policy = ACK_MANUAL;
    case_free_release();
    case_release_wake();
    case_acquire_then_release();
    case_write_acquire_release(1);
    case_write_acquire_release(0);
    case_write_passes_release();
    case_acquire_passes_writes();
    case_follower_order();
    case_epochs_out_of_order();
    case_release_behind_draining();
    case_write_behind_queued_acquire();
    counter_write_after_acquire();
    counter_release_beside_passing_write();
    counter_release_and_write_by_response();
    counter_release_under_contention();
    counter_release_after_close_writes();
    passing_cases();
    finish_run();
  endtask

  // ==========================================================================
  // Run: protocol errors
  // ==========================================================================

  task automatic expect_drops(longint prior, int count, string what);
    if (model.drop_count != prior + count)
      bench_fail($sformatf("cycle %0d: bench: %s dropped %0d acknowledgments in the model, expected %0d",
                           cycle, what, model.drop_count - prior, count));
    reg_expect(REG_ACK_DROP, 32'(model.drop_count), what);
  endtask

  task automatic run_errors();
    longint      drops;
    longint      when;
    logic [31:0] data;
    logic [31:0] waited;
    int          target = new_target();
    int          tag;
    int          release_tag;
    int          behind;
    int          illegal;
    int          serial;
    longint      accepted;

    power_on();
    ack_policy = ACK_MANUAL;

    // Idle tag
    drops = model.drop_count;
    tag = fresh_tag();
    void'(place_on_lane(cycle + 3, tag % LANES, tag));
    tag_reserved[tag] = 0;
    wait_cycles(40);
    expect_drops(drops, 1, "acknowledgment of an idle tag");

    // Wrong lane, then the right one, then a second one after completion
    drops = model.drop_count;
    tag = fresh_tag();
    send(RELAXED, target, tag);
    wait_issued(tag, 100, "wrong lane", when);
    wait_cycles(4);
    void'(place_on_lane(cycle + 2, (tag + 1) % LANES, tag));
    void'(place_on_lane(cycle + 3, (tag + 2) % LANES, tag));
    wait_cycles(30);
    if (model.ops[op_of(tag)].state != OP_ISSUED)
      bench_fail("bench: acknowledgment on a wrong lane taken by the model");
    ack_soon(tag);
    wait_done(200, "acknowledgment on the right lane");
    void'(place_on_lane(cycle + 2, tag % LANES, tag));
    wait_cycles(40);
    expect_drops(drops, 3, "wrong lanes and a second acknowledgment after completion");

    // Second acknowledgment in the next cycle, and one on another lane in the same cycle
    drops = model.drop_count;
    tag = fresh_tag();
    send(RELAXED, target, tag);
    wait_issued(tag, 100, "second acknowledgment", when);
    wait_cycles(3);
    ack_at(cycle + 3, tag);
    ack_at(cycle + 4, tag);
    void'(place_on_lane(cycle + 3, (tag + 1) % LANES, tag));
    wait_done(200, "second acknowledgment in the next cycle");
    wait_cycles(20);
    expect_drops(drops, 2, "second acknowledgment while the first was processed");

    // Acknowledgment of an operation still held
    drops = model.drop_count;
    tag = fresh_tag();
    release_tag = fresh_tag();
    send(RELAXED, target, tag);
    send(RELEASE, target, release_tag);
    wait_issued(tag, 100, "held acknowledgment", when);
    wait_cycles(30);
    ack_soon(release_tag);
    wait_cycles(30);
    expect_held(release_tag, "release acknowledged while held");
    ack_soon(tag);
    wait_issued(release_tag, 200, "release after a dropped early acknowledgment", when);
    wait_cycles(4);
    ack_soon(release_tag);
    wait_done(200, "held acknowledgment");
    expect_drops(drops, 1, "acknowledgment of a held operation");

    // Command on a tag in flight waits in the skid register, and the one
    // behind it is not taken
    tag = fresh_tag();
    send(RELAXED, target, tag);
    wait_issued(tag, 100, "tag in flight", when);
    reg_read(REG_TAG_WAIT, waited);
    serial = op_of(tag);
    send(RELAXED, new_target(), tag);
    behind = fresh_tag();
    send(RELAXED, new_target(), behind);
    while (model.tag_ops[tag].size() < 2)
      @(tick);
    accepted = model.ops[model.tag_ops[tag][1]].accept_cycle;
    for (int i = 0; i < 40; i++) begin
      @(tick);
      if (ready_sampled !== 1'b0)
        bench_fail($sformatf("cycle %0d: cmd_ready high while a command waits on tag %0d", cycle, tag));
    end
    if (model.live_op(behind) >= 0)
      bench_fail($sformatf("cycle %0d: command accepted behind one waiting on tag %0d", cycle, tag));
    ack_soon(tag);
    wait_issued(behind, 300, "command behind a waiting one", when);
    ack_soon(behind);
    while (model.ops[model.live_op(tag)].state == OP_ACCEPTED)
      @(tick);
    ack_soon(tag);
    wait_done(300, "command on a tag in flight");
    reg_read(REG_TAG_WAIT, data);
    begin
      longint expected = model.ops[serial].process_cycle - accepted;
      if (longint'(data - waited) < expected - 4 || longint'(data - waited) > expected + 4)
        bench_fail($sformatf("cycle %0d: TAG_WAIT grew by %0d, expected about %0d", cycle, data - waited, expected));
    end

    // Illegal class: counted, never issued, tag not claimed
    illegal = fresh_tag();
    reg_read(REG_TAG_WAIT, waited);
    send(ILLEGAL, target, illegal);
    send(RELAXED, target, illegal);
    wait_issued(illegal, 100, "command after an illegal one on the same tag", when);
    ack_soon(illegal);
    wait_done(200, "illegal command");
    void'(place_on_lane(cycle + 2, illegal % LANES, illegal));
    wait_cycles(40);
    reg_expect(REG_ILLEGAL, 32'(model.illegal_count), "illegal command");
    reg_expect(REG_TAG_WAIT, waited, "command after an illegal one on the same tag");
    reg_expect(REG_ACK_DROP, 32'(model.drop_count), "acknowledgment of an illegal command's tag");

    // Tags 0 and 4 share one table word: one is acknowledged while the
    // other is accepted, decided or issued.
    for (int pair = 0; pair < 2; pair++) begin
      int outstanding = pair == 0 ? 0 : 4;
      int incoming    = pair == 0 ? 4 : 0;
      for (int offset = 0; offset <= 12; offset++) begin
        longint accept_cycle;
        wait_done(200, "one table word");
        send(RELAXED, new_target(), outstanding);
        wait_issued(outstanding, 100, "one table word", when);
        wait_cycles(4);
        accept_cycle = cycle + 6;
        ack_at(accept_cycle + offset, outstanding);
        send_at(accept_cycle, RELAXED, new_target(), incoming);
        wait_issued(incoming, 100, "one table word", when);
        wait_cycles(3);
        ack_soon(incoming);
      end

      // Acknowledgment in the exact cycle of the other's issue transfer
      for (int offset = -2; offset <= 2; offset++) begin
        longint release_cycle;
        wait_done(200, "one table word");
        send(RELAXED, new_target(), outstanding);
        wait_issued(outstanding, 100, "one table word", when);
        for (longint k = cycle + 2; k < cycle + 60; k++)
          iss_plan[k] = 0;
        send(RELAXED, new_target(), incoming);
        wait_cycles(40);
        release_cycle = cycle + 10;
        for (longint k = cycle + 2; k < release_cycle; k++)
          iss_plan[k] = 0;
        for (longint k = release_cycle; k < cycle + 60; k++)
          iss_plan.delete(k);
        iss_plan[release_cycle] = 1;
        ack_at(release_cycle + offset, outstanding);
        wait_issued(incoming, 100, "one table word", when);
        if (when != release_cycle)
          bench_fail($sformatf("cycle %0d: tag %0d issued at %0d, expected at %0d when iss_ready rose",
                               cycle, incoming, when, release_cycle));
        wait_cycles(3);
        ack_soon(incoming);
      end
    end
    settle("protocol");
    finish_run();
  endtask

  // ==========================================================================
  // Transfers at the edges before a reset acts
  // ==========================================================================

  localparam int STREAM_LENGTH = 12;
  localparam int SWEEP_STEP    = 3;
  localparam int SWEEP_FINE    = 5;

  // Core reset with a command transferred and an acknowledgment taken at
  // each of edges 1 to 3, behind a stream of writes that keeps the links busy
  task automatic core_reset_window();
    int     acked[RESET_ACTS];
    int     stream[STREAM_LENGTH];
    int     serials[STREAM_LENGTH];
    int     issued = 0;
    longint start;
    longint fall;
    longint when;

    generator = GEN_NONE;
    settle("before the core reset window");
    ack_policy  = ACK_MANUAL;
    iss_percent = 100;
    cpl_percent = 100;

    // Issued writes whose acknowledgments come at edges 1 to 3
    for (int i = 0; i < RESET_ACTS; i++) begin
      acked[i] = fresh_tag();
      send(RELAXED, new_target(), acked[i]);
    end
    for (int i = 0; i < RESET_ACTS; i++)
      wait_issued(acked[i], 100, "core reset window", when);

    // The stream's last commands meet edges 1 to 3
    start = cycle + 2;
    for (int i = 0; i < STREAM_LENGTH; i++) begin
      stream[i] = fresh_tag();
      send(RELAXED, new_target(), stream[i]);
    end
    fall = start + STREAM_LENGTH - RESET_ACTS - 1;
    for (int i = 0; i < RESET_ACTS; i++)
      ack_at(fall + 1 + i, acked[i]);
    pause_exempt_to = fall + RESET_ACTS;

    at_cycle(fall);
    fork
      core_reset(40, 0, 0, 1);
      begin
        at_cycle(fall + RESET_ACTS);
        for (int i = 0; i < STREAM_LENGTH; i++) begin
          serials[i] = op_of(stream[i]);
          if (serials[i] < 0)
            bench_fail($sformatf("cycle %0d: command %0d of the stream not taken by edge %0d of the core reset",
                                 cycle, i, RESET_ACTS));
          else if (model.ops[serials[i]].issue_cycle > fall)
            issued++;
        end
        for (int i = STREAM_LENGTH - RESET_ACTS; i < STREAM_LENGTH; i++)
          if (serials[i] >= 0 && model.ops[serials[i]].accept_cycle != fall + i - STREAM_LENGTH + RESET_ACTS + 1)
            bench_fail($sformatf("cycle %0d: command offered at edge %0d of the core reset was not taken there",
                                 cycle, i - STREAM_LENGTH + RESET_ACTS + 1));
      end
    join
    pause_exempt_to = -1;

    // Nothing taken before the reset acted comes out after it. The model
    // has forgotten those commands and acknowledgments, so it fails any
    // issue or completion of them.
    wait_cycles(300);
    while (apb.busy)
      @(tick);
    for (int i = 0; i < STREAM_LENGTH; i++)
      if (model.ops[serials[i]].state != OP_LOST)
        bench_fail($sformatf("cycle %0d: %s not lost in the core reset", cycle, model.describe(serials[i])));
    check_counters("after the core reset window");
    $display("core reset window: commands taken at edges 1 to %0d, %0d of the stream issued there", RESET_ACTS, issued);
  endtask

  // Read of ID, or write of STOP, with the core reset falling a number of
  // cycles after the access's setup phase is driven (none if negative).
  // Gives the times at which apb_pready rose and of edges 3 and 4.
  task automatic access_under_core_reset(bit write, int offset, output longint seen, output bit error,
                                         output logic [31:0] data, output real rose, output real acts,
                                         output real after);
    bit abandoned;
    bit done = 0;

    pready_rose = 0;
    acts        = 0;
    after       = 0;
    // A tick first, so that apb_psel of an access that ended in this time
    // step has fallen
    fork
      begin
        apb.access(write, write ? REG_CTRL : REG_ID, 32'h1, data, error, abandoned);
        done = 1;
      end
    join_none
    @(tick);
    while (apb_psel !== 1'b1)
      @(tick);
    seen = cycle;
    if (offset >= 0) begin
      at_cycle(seen + offset);
      fork
        core_reset(4);
        begin
          at_cycle(seen + offset + RESET_ACTS);
          acts = $realtime;
          @(tick);
          after = $realtime;
        end
      join
    end
    while (!done)
      @(tick);
    if (abandoned)
      bench_fail($sformatf("cycle %0d: bench: access abandoned under a core reset", cycle));
    rose = pready_rose;
  endtask

  // The core reset falls at steps over a read's round trip, and at every
  // cycle where edge 3 passes the rise of apb_pready. A read whose
  // apb_pready rises before edge 3 completes as in operation, and any
  // later one returns 0.
  task automatic core_reset_sweep();
    longint      seen;
    bit          error;
    logic [31:0] data;
    real         rose;
    real         acts;
    real         after;
    int          trip;
    int          normal  = 0;
    int          failed  = 0;
    int          cleared = 0;
    int          close   = 0;

    generator = GEN_NONE;
    settle("before the core reset sweep");
    while (apb.busy)
      @(tick);

    // Round trip of an undisturbed read, to the first core edge after apb_pready rises
    access_under_core_reset(0, -1, seen, error, data, rose, acts, after);
    trip = int'(pready_next_edge - seen);

    for (int offset = 0; offset <= trip - RESET_ACTS; offset++) begin
      if (offset < trip - RESET_ACTS - SWEEP_FINE && offset % SWEEP_STEP != 0)
        continue;
      access_under_core_reset(0, offset, seen, error, data, rose, acts, after);
      if (rose > 0 && rose < acts) begin
        if (error || data !== ID_VALUE)
          bench_fail($sformatf("cycle %0d: read whose apb_pready rose before edge %0d of the core reset ended with apb_pslverr %b and data %h",
                               cycle, RESET_ACTS, error, data));
        normal++;
      end else begin
        if (data !== 0)
          bench_fail($sformatf("cycle %0d: read whose apb_pready rose after edge %0d of the core reset returned %h",
                               cycle, RESET_ACTS, data));
        if (error)
          failed++;
        else
          cleared++;
        if (rose < after)
          close++;
      end
    end
    if (normal == 0 || close == 0)
      bench_fail($sformatf("bench: the sweep did not bring edge %0d to the rise of apb_pready (round trip %0d cycles)",
                           RESET_ACTS, trip));

    // A write of STOP that completes before edge 3, and one that does not,
    // are both undone by the reset
    for (int offset = trip - RESET_ACTS - 1; offset <= trip - RESET_ACTS; offset++) begin
      access_under_core_reset(1, offset, seen, error, data, rose, acts, after);
      if (rose > 0 && rose < acts && error)
        bench_fail($sformatf("cycle %0d: write of STOP completed before edge %0d of the core reset with an error",
                             cycle, RESET_ACTS));
      reg_expect(REG_CTRL, 32'h0, "CTRL after a core reset that cut a write of STOP");
    end
    $display("core reset sweep: round trip %0d cycles; %0d reads as in operation, %0d with an error, %0d without an error and with data 0",
             trip, normal, failed, cleared);
  endtask

  // APB reset under a write of STOP whose access phase is at edge 2, or at
  // edge 3 when late is set, with a command and an acknowledgment between
  // edges 1 and 3. The first access after the release has its setup phase
  // at edge 3, or at edge 4 when late is set.
  task automatic apb_reset_window(bit late);
    int          acked;
    int          acked_serial;
    int          tag;
    longint      fall;
    longint      when;
    longint      limit;
    real         start;
    bit          error;
    bit          abandoned;
    logic [31:0] data;

    generator = GEN_NONE;
    settle("before the APB reset window");
    while (apb.busy)
      @(tick);
    ack_policy = ACK_MANUAL;
    acked = fresh_tag();
    send(RELAXED, new_target(), acked);
    wait_issued(acked, 100, "APB reset window", when);
    acked_serial = op_of(acked);
    tag = fresh_tag();

    // Access and reset between edges of apb_pclk
    side_done = 0;
    @(negedge apb_pclk);
    if (late)
      @(negedge apb_pclk);
    fork
      begin
        apb.access(1, REG_CTRL, 32'h1, side_data, side_error, side_abandoned);
        side_done = 1;
      end
    join_none
    if (!late)
      @(negedge apb_pclk);
    apb_presetn <= 1'b0;
    start = $realtime;
    pready_rose = 0;
    fall = cycle;
    ack_at(fall + 10, acked);
    fork
      send_at(fall + 8, RELAXED, new_target(), tag);
    join_none
    repeat (3) @(negedge apb_pclk);
    apb_presetn <= 1'b1;
    @(posedge apb_pclk);
    if (late)
      @(posedge apb_pclk);
    if (!side_done || !side_abandoned)
      bench_fail($sformatf("cycle %0d: bench: write of STOP under the APB reset was not abandoned", cycle));
    if (pready_rose > start)
      bench_fail($sformatf("cycle %0d: apb_pready rose at %0.3f ns under the APB reset", cycle, pready_rose));

    // First access after the release
    apb.access(0, REG_ID, 0, data, error, abandoned);
    if (!late && (!error || abandoned || data !== 0))
      bench_fail($sformatf("cycle %0d: access with its setup phase at edge 3 after the APB reset ended with apb_pslverr %b and data %h",
                           cycle, error, data));
    if (late && (error || abandoned || data !== ID_VALUE))
      bench_fail($sformatf("cycle %0d: access with its setup phase at edge 4 after the APB reset ended with apb_pslverr %b and data %h",
                           cycle, error, data));

    // The write is carried out if its access phase was at edge 2
    reg_expect(REG_CTRL, 32'(!late), late ? "write of STOP with its access phase at edge 3 of the APB reset"
                                          : "write of STOP with its access phase at edge 2 of the APB reset");
    if (!late) begin
      stop_active = 1;
      wait_cycles(4);
      set_stop(0);
    end

    // The links went on through the reset
    wait_issued(tag, 200, "command under the APB reset", when);
    if (model.ops[op_of(tag)].accept_cycle != fall + 8)
      bench_fail($sformatf("cycle %0d: command offered at cycle %0d under the APB reset taken at %0d",
                           cycle, fall + 8, model.ops[op_of(tag)].accept_cycle));
    limit = cycle + 200;
    while (model.ops[acked_serial].state != OP_DONE) begin
      if (cycle > limit || model.ops[acked_serial].ack_cycle != fall + 10)
        bench_fail($sformatf("cycle %0d: %s: acknowledgment under the APB reset not completed",
                             cycle, model.describe(acked_serial)));
      @(tick);
    end
    settle("after the APB reset window");
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic mix_traffic();
    ack_policy    = ACK_RANDOM;
    ack_delay     = 8;
    ack_delay_max = 60;
    iss_percent   = 80;
    cpl_percent   = 80;
    generator     = GEN_MIX;
  endtask

  task automatic run_resets();
    power_on();
    reset_cases();
    finish_run();
  endtask

  task automatic reset_cases();
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    int          hot = new_target();

    for (int i = 0; i < 24; i++)
      target_set.push_back($urandom_range(TARGETS - 1));
    repeat (8) target_set.push_back(hot);
    mix_weight = '{60, 20, 15, 5};
    mix_traffic();
    wait_cycles(800);

    // Core reset in mid-traffic and mid-access, then an access in the first
    // cycle after it and a command in the first cycle after the clear
    apb_during_core_reset(0, 80, 20, 30, 1, "read in progress at a core reset");
    wait_clear_end();
    generator = GEN_NONE;
    wait_done(1000, "after a core reset");
    while (apb.busy)
      @(tick);
    check_counters("after a core reset in mid-traffic");
    reg_expect(REG_STATUS, 32'h3, "STATUS after a core reset");

    // Write of STOP cut by a core reset is not replayed
    generator = GEN_MIX;
    wait_cycles(300);
    apb_during_core_reset(1, 40, 8, 8, 0, "write in progress at a core reset");
    wait_clear_end();
    while (apb.busy)
      @(tick);
    reg_expect(REG_CTRL, 32'h0, "CTRL after a reset during its write");
    reg_read(REG_STATUS, data);
    if (data[2:1] !== 2'b01)
      bench_fail($sformatf("cycle %0d: STATUS %h after a reset during a write of STOP", cycle, data));

    // Short core reset while an access waits
    wait_cycles(300);
    apb_during_core_reset(0, 4, 0, 10, 0, "short core reset during an access");
    wait_clear_end();
    while (apb.busy)
      @(tick);
    wait_cycles(300);

    // Transfers at the edges before the core reset acts
    core_reset_window();
    core_reset_sweep();
    mix_traffic();
    wait_cycles(300);

    // APB reset alone in mid-access and mid-traffic
    side_done = 0;
    fork
      begin
        apb.access(0, REG_CMD_COUNT, 0, side_data, side_error, side_abandoned);
        side_done = 1;
      end
    join_none
    wait (apb_psel === 1'b1);
    apb_reset(3);
    wait (side_done);
    if (!side_abandoned)
      bench_fail("bench: access under the APB reset was not abandoned");
    first_apb_access("APB reset in mid-access");
    apb.access(0, REG_ID, 0, data, error, abandoned);
    if (error || abandoned || data !== ID_VALUE)
      bench_fail($sformatf("cycle %0d: second access after the APB reset: apb_pslverr %b, data %h", cycle, error, data));
    reg_expect(REG_CTRL, 32'h0, "CTRL after the first access after an APB reset");
    wait_cycles(300);

    // APB reset leaves the configuration
    generator = GEN_NONE;
    wait_source_idle(400, "before STOP");
    set_stop(1);
    generator = GEN_MIX;
    apb_reset(2);
    first_apb_access("APB reset with STOP set");
    reg_read(REG_STATUS, data);
    if (data[2] !== 1'b1)
      bench_fail($sformatf("cycle %0d: STATUS %h: STOP lost by an APB reset", cycle, data));
    set_stop(0);
    wait_cycles(400);

    // Transfers at the edges before the APB reset acts
    apb_reset_window(0);
    apb_reset_window(1);
    mix_traffic();
    wait_cycles(300);

    // Row 0 of every bank in use at a core reset
    generator = GEN_NONE;
    settle("before a core reset with row 0 in use");
    load_row_zero();
    core_reset(40);
    check_row_zero("row 0 after a core reset");
  endtask

  // ==========================================================================
  // Run: counter clear
  // ==========================================================================

  // Core reset of at least six cycles whose acknowledgments are held off
  // only around its assertion, so that they reach every edge of the release
  // and the clear. Returns at the release.
  task automatic open_core_reset(int low_cycles);
    assert_core_reset();
    at_cycle(reset_asserted + 6);
    forget_operations();
    model.core_state = CORE_RESET;
    ack_pause = 0;
    at_cycle(reset_asserted + low_cycles);
    release_core_reset();
  endtask

  // Twelve acknowledgments, four a cycle on lanes 0 to 3, at the clear's
  // first and last edges and at the first edge after it. The first access
  // after the release reads the given register, and ACK_DROP and ID are
  // read as soon as the clear has ended.
  task automatic clear_reset(int low_cycles, int tags[3 * LANES], logic [11:0] first_read, string what);
    int     edges[3] = '{RESET_ACTS, ACK_EDGE - 1, ACK_EDGE};
    longint latest   = cycle;
    longint fall;
    longint released;

    // The edges lie past every acknowledgment already planned, which later
    // ones then avoid
    void'(plan_valid.last(latest));
    fall     = (latest > cycle ? latest : cycle) + 4;
    released = fall + low_cycles;
    foreach (tags[i])
      ack_at(released + edges[i / LANES], tags[i]);

    at_cycle(fall);
    open_core_reset(low_cycles);
    fork
      clear_access(first_read);
    join_none
    at_cycle(released + 8);
    model.core_state = CORE_CLEAR;
    wait_clear_end();
    while (apb.busy)
      @(tick);
    expect_drops(0, LANES, {what, ", ACK_DROP after the clear"});
    reg_expect(REG_ID, ID_VALUE, {what, ", ID after the clear"});
  endtask

  function automatic int free_target();
    int target = new_target();
    while (target inside {target_set})
      target = new_target();
    return target;
  endfunction

  // Acknowledgment of a tag on the lane given, at the first free cycle from key
  function automatic longint ack_on_lane(longint key, int lane, int tag);
    while (!place_on_lane(key, lane, tag))
      key++;
    return key;
  endfunction

  task automatic run_clear();
    int          late[3 * LANES];
    int          idle[3 * LANES];
    int          tag;
    int          serial;
    int          dropped;
    longint      key;
    longint      when;
    logic [11:0] addresses[2];
    logic [31:0] values[2];
    logic [31:0] data;
    bit          error;
    bit          abandoned;

    power_on();
    reset_cases();

    // Writes issued before the core reset, whose acknowledgments the case
    // places itself
    mix_traffic();
    wait_cycles(300);
    generator = GEN_NONE;
    wait_source_idle(400, "before the clear");
    ack_policy = ACK_MANUAL;
    foreach (late[i]) begin
      late[i] = fresh_tag(i % LANES);
      send(RELAXED, free_target(), late[i]);
    end
    foreach (late[i])
      wait_issued(late[i], 300, "write issued before the clear", when);
    foreach (late[i]) begin
      serial = op_of(late[i]);
      foreach (withheld[j])
        if (withheld[j] == serial) begin
          withheld.delete(j);
          break;
        end
    end
    mix_traffic();
    wait_cycles(40);

    // Core reset in mid-traffic, ID read in the clear
    clear_reset(40, late, REG_ID, "core reset in mid-traffic");
    dropped = LANES;

    // Dropped after the clear: an idle tag, a wrong lane, and a second
    // acknowledgment after completion; the first one on the right lane is
    // taken
    tag = fresh_tag();
    key = place_ack(cycle + 2, tag);
    at_cycle(key + 1);
    tag_reserved[tag] = 0;
    tag = fresh_tag();
    send(RELAXED, free_target(), tag);
    wait_issued(tag, 300, "write after the clear", when);
    serial = op_of(tag);
    void'(ack_on_lane(cycle + 2, (tag + 1) % LANES, tag));
    while (model.ops[serial].state != OP_DONE)
      @(tick);
    tag_reserved[tag] = 1;
    key = place_ack(cycle + 2, tag);
    at_cycle(key + 1);
    tag_reserved[tag] = 0;
    dropped += 3;
    wait_cycles(20);
    expect_drops(0, dropped, "acknowledgments dropped after the clear");

    // APB reset alone, in traffic: reads with their setup phase at edge 3
    // after the release end with an error, and at edge 4 complete
    addresses[0] = REG_ID;
    addresses[1] = REG_ACK_DROP;
    values[0]    = ID_VALUE;
    values[1]    = 32'(dropped);
    for (int i = 0; i < 2; i++)
      for (int late_edge = 0; late_edge < 2; late_edge++) begin
        while (apb.busy)
          @(tick);
        apb_reset(3);
        if (late_edge)
          @(posedge apb_pclk);
        apb.access(0, addresses[i], 0, data, error, abandoned);
        if (late_edge ? (error || abandoned || data !== values[i]) : (!error || abandoned || data !== 0))
          bench_fail($sformatf("cycle %0d: read of %h with its setup phase at edge %0d after the APB reset ended with apb_pslverr %b and data %h",
                               cycle, addresses[i], RESET_ACTS + late_edge, error, data));
      end
    expect_drops(0, dropped, "ACK_DROP after the APB resets");

    // Short core reset at rest with idle tags, ACK_DROP read in the clear
    generator = GEN_NONE;
    settle("before the short core reset");
    foreach (idle[i])
      idle[i] = fresh_tag(i % LANES);
    clear_reset(6, idle, REG_ACK_DROP, "short core reset at rest");
    foreach (idle[i])
      tag_reserved[idle[i]] = 0;
    finish_run();
  endtask

  // ==========================================================================
  // Run: completion latency and quiescence
  // ==========================================================================

  task automatic expect_quiescent(bit value, string what);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[0] !== value || data[1] !== 1'b1)
      bench_fail($sformatf("cycle %0d: %s: STATUS %h, expected QUIESCENT %0d and INIT_DONE 1", cycle, what, data, value));
  endtask

  task automatic run_latency();
    int     tag;
    int     release_tag;
    longint when;

    power_on();
    expect_quiescent(1, "after reset");

    // Completions under long cpl_ready stalls
    for (int i = 0; i < 32; i++)
      target_set.push_back($urandom_range(TARGETS - 1));
    mix_weight    = '{70, 15, 15, 0};
    ack_policy    = ACK_RANDOM;
    ack_delay     = 1;
    ack_delay_max = 40;
    generator     = GEN_MIX;
    for (int phase = 0; phase < 8; phase++) begin
      cpl_percent = 0;
      wait_cycles($urandom_range(200, 500));
      cpl_percent = $urandom_range(10, 60);
      wait_cycles($urandom_range(100, 300));
    end
    generator   = GEN_NONE;
    cpl_percent = 100;
    settle("latency traffic", 6000);
    expect_quiescent(1, "after the traffic drained");

    // Undelivered completion
    ack_policy = ACK_MANUAL;
    tag = fresh_tag();
    send(RELAXED, new_target(), tag);
    wait_issued(tag, 100, "quiescence", when);
    expect_quiescent(0, "tag in flight");
    cpl_percent = 0;
    ack_soon(tag);
    wait_cycles(100);
    if (model.ops[op_of(tag)].state != OP_ACKED)
      bench_fail("bench: completion delivered with cpl_ready low");
    expect_quiescent(0, "completion event undelivered");
    cpl_percent = 100;
    wait_done(200, "quiescence");
    wait_cycles(10);
    expect_quiescent(1, "completion delivered");

    // Held operation
    tag = fresh_tag();
    release_tag = fresh_tag();
    send(RELAXED, new_target(), tag);
    send(RELEASE, next_target, release_tag);
    wait_issued(tag, 100, "quiescence with a held release", when);
    wait_cycles(20);
    expect_quiescent(0, "release held");
    settle("held release");
    wait_cycles(10);
    expect_quiescent(1, "held release drained");

    finish_run();
  endtask

  // Latency field across its wrap. This run takes 131,072 cycles, so it is
  // kept out of the sign-off list.
  task automatic run_wrap();
    int     tag;
    longint when;

    power_on();
    ack_policy = ACK_MANUAL;
    tag = fresh_tag();
    send(RELAXED, new_target(), tag);
    wait_issued(tag, 100, "latency wrap", when);
    ack_at(when + LATENCY_WRAP + 777, tag);
    wait_done(LATENCY_WRAP + 2000, "latency wrap");
    finish_run();
  endtask

  // ==========================================================================
  // Ordering cases: relaxed writes that the ordering table issues at once
  // ==========================================================================

  // A relaxed write that passes a held release reaches iss_valid 10 cycles
  // after its transfer with nothing else in flight. The write, update or
  // acknowledgment of the operation just ahead of it at the same counter
  // bank, or an event of another bank in the scoreboard's stage, can add up
  // to three cycles.
  localparam int PASS_BOUND = 13;

  // Misses are counted and the run fails at its end, so that one case does
  // not hide the others.
  int passing_misses = 0;
  bit completion_epoch[TAGS];

  always @(posedge clk)
    if (powered && cpl_valid === 1'b1 && cpl_ready)
      completion_epoch[int'(cpl_data[9:0])] = cpl_data[24];

  function automatic void passing_miss(string what);
    $display("MISS cycle %0d: %s", cycle, what);
    passing_misses++;
  endfunction

  // The record of a command stays in the model after its tag is freed
  task automatic serial_of(int tag, string what, output int serial);
    wait_accepted(tag, 200, what);
    serial = op_of(tag);
  endtask

  // Cycles from transfer to issue, or -1 if not issued within the limit
  task automatic issue_delay(int serial, int limit, output longint delay);
    while (model.ops[serial].state == OP_ACCEPTED && cycle <= model.ops[serial].accept_cycle + limit)
      @(tick);
    if (model.ops[serial].state == OP_ACCEPTED)
      delay = -1;
    else
      delay = model.ops[serial].issue_cycle - model.ops[serial].accept_cycle;
  endtask

  task automatic expect_passing(int serial, string what, output longint delay);
    issue_delay(serial, 80, delay);
    if (delay < 0)
      passing_miss($sformatf("%s: %s not issued 80 cycles after its transfer", what, model.describe(serial)));
    else if (delay > PASS_BOUND)
      passing_miss($sformatf("%s: %s issued %0d cycles after its transfer, bound %0d",
                             what, model.describe(serial), delay, PASS_BOUND));
  endtask

  task automatic expect_transfer(int serial, longint planned, string what);
    if (model.ops[serial].accept_cycle != planned)
      passing_miss($sformatf("%s: %s transferred at %0d, offered for %0d",
                             what, model.describe(serial), model.ops[serial].accept_cycle, planned));
  endtask

  task automatic expect_woken(int serial, longint ack_cycle, string what);
    longint when;
    wait_issued(model.ops[serial].tag, 200, what, when);
    if (when - ack_cycle > WAKE_BOUND)
      passing_miss($sformatf("%s: %s issued %0d cycles after the acknowledgment at %0d, bound %0d",
                             what, model.describe(serial), when - ack_cycle, ack_cycle, WAKE_BOUND));
  endtask

  // HELD_COUNT is read with the block settled, and the reading is the base
  // of the next step
  task automatic expect_held_growth(ref logic [31:0] held, input int count, input string what);
    logic [31:0] prior = held;
    reg_read(REG_HELD_COUNT, held);
    if (held - prior != 32'(count))
      passing_miss($sformatf("%s: HELD_COUNT grew by %0d, expected %0d", what, held - prior, count));
  endtask

  // --------------------------------------------------------------------------
  // Writes at full rate
  // --------------------------------------------------------------------------

  // Write, release and second write to each of three targets, one command
  // a cycle, with nothing acknowledged until the end
  task automatic passing_full_rate(ref logic [31:0] held);
    int          targets[3] = '{2709, 474, 774};
    int          tags[3];
    int          passing[3];
    longint      delay[3];
    logic [31:0] prior = held;

    foreach (targets[k]) begin
      send(RELAXED, targets[k], fresh_tag());
      send(RELEASE, targets[k], fresh_tag());
      tags[k] = fresh_tag();
      send(RELAXED, targets[k], tags[k]);
    end
    foreach (tags[k])
      serial_of(tags[k], "writes at full rate", passing[k]);
    foreach (passing[k])
      expect_passing(passing[k], $sformatf("writes at full rate, target %0d", targets[k]), delay[k]);

    settle("writes at full rate");
    expect_held_growth(held, 3, "writes at full rate");
    $display("passing, writes at full rate: second writes issued %0d, %0d and %0d cycles after their transfers, HELD_COUNT grew by %0d",
             delay[0], delay[1], delay[2], held - prior);
  endtask

  // --------------------------------------------------------------------------
  // Writes after a woken release
  // --------------------------------------------------------------------------

  // Write W1 outstanding and release R held. W1's acknowledgment is valid
  // at edge A, and the first of one or two writes is transferred at edge
  // A + gap, the second right behind it.
  task automatic passing_after_wake(int gap, int writes, string what, ref logic [31:0] held);
    int          target = new_target();
    int          first = fresh_tag();
    int          release_tag = fresh_tag();
    int          release_op;
    int          tags[2];
    int          passing[2];
    longint      delay[2];
    longint      when;
    longint      ack_cycle;
    logic [31:0] prior = held;
    string       step = $sformatf("%s, d=%0d", what, gap);
    string       delays = "";

    send(RELAXED, target, first);
    send(RELEASE, target, release_tag);
    wait_issued(first, 100, step, when);
    serial_of(release_tag, step, release_op);
    wait_cycles(20);

    ack_cycle = cycle + 4;
    ack_at(ack_cycle, first);
    tags[0] = fresh_tag();
    send_at(ack_cycle + gap, RELAXED, target, tags[0]);
    for (int i = 1; i < writes; i++) begin
      tags[i] = fresh_tag();
      send(RELAXED, target, tags[i]);
    end
    for (int i = 0; i < writes; i++) begin
      serial_of(tags[i], step, passing[i]);
      expect_transfer(passing[i], ack_cycle + gap + i, step);
    end
    for (int i = 0; i < writes; i++) begin
      expect_passing(passing[i], step, delay[i]);
      delays = {delays, $sformatf(" %0d", delay[i])};
    end

    // With two writes, a command reaches the release's counter bank within
    // the 12 cycles, so the bound of the woken head is not claimed
    if (writes == 1)
      expect_woken(release_op, ack_cycle, step);
    else
      wait_issued(release_tag, 200, step, when);

    settle(step);
    expect_held_growth(held, 1, step);
    $display("passing, %s: release issued %0d cycles after A, writes issued%s cycles after their transfers, HELD_COUNT grew by %0d",
             step, model.ops[release_op].issue_cycle - ack_cycle, delays, held - prior);
  endtask

  // --------------------------------------------------------------------------
  // Write behind a promoted release
  // --------------------------------------------------------------------------

  // Write W0 outstanding, release H held as the head and release R1 as its
  // only follower. W0's acknowledgment at edge A lets H issue, and write W
  // is transferred at A + gap.
  //
  // H is a release, so no acquire is outstanding once it has issued, and H
  // is itself a write of the epoch that R1 closes. H is not acknowledged
  // until W has been judged, so a W transferred after H's issue meets R1 as
  // a held head with no followers and must issue at once, in the epoch that
  // R1 opened. A W transferred earlier meets H still held with R1 behind it,
  // and the ports do not show when the unit takes a woken H as issued, so
  // there only the order and a count that matches W's treatment are checked.
  task automatic passing_promoted(int gap, ref logic [31:0] held);
    int          target = new_target();
    int          first = fresh_tag();
    int          head_tag = fresh_tag();
    int          promoted_tag = fresh_tag();
    int          tag = fresh_tag();
    int          head;
    int          promoted;
    int          passing;
    bit          judged;
    bit          behind;
    longint      delay;
    longint      when;
    longint      ack_cycle;
    longint      head_ack;
    logic [31:0] prior = held;
    string       step = $sformatf("write behind a promoted release, d=%0d", gap);

    send(RELAXED, target, first);
    send(RELEASE, target, head_tag);
    send(RELEASE, target, promoted_tag);
    wait_issued(first, 100, step, when);
    serial_of(head_tag, step, head);
    serial_of(promoted_tag, step, promoted);
    wait_cycles(20);

    ack_cycle = cycle + 4;
    ack_at(ack_cycle, first);
    send_at(ack_cycle + gap, RELAXED, target, tag);
    serial_of(tag, step, passing);
    expect_transfer(passing, ack_cycle + gap, step);
    expect_woken(head, ack_cycle, step);

    judged = model.ops[head].issue_cycle < model.ops[passing].accept_cycle;
    if (judged)
      expect_passing(passing, step, delay);
    else
      issue_delay(passing, 20, delay);
    if (model.ops[promoted].state != OP_ACCEPTED)
      passing_miss($sformatf("%s: %s issued before H was acknowledged", step, model.describe(promoted)));

    // R1 after every write ahead of it
    head_ack = cycle + 2;
    ack_at(head_ack, head_tag);
    expect_woken(promoted, head_ack, step);
    settle(step);

    behind = model.ops[passing].issue_cycle > model.ops[promoted].issue_cycle;
    if (judged && behind)
      passing_miss($sformatf("%s: %s issued after R1", step, model.describe(passing)));
    if (completion_epoch[tag] != model.ops[promoted].epoch)
      passing_miss($sformatf("%s: completion of %s in epoch %0d, R1 opened %0d",
                             step, model.describe(passing), completion_epoch[tag], model.ops[promoted].epoch));
    expect_held_growth(held, behind ? 3 : 2, step);
    $display("passing, %s: H issued %0d cycles after A, W transferred %s H and issued %0d cycles later%s, HELD_COUNT grew by %0d",
             step, model.ops[head].issue_cycle - ack_cycle, judged ? "after" : "before",
             model.ops[passing].issue_cycle - model.ops[passing].accept_cycle, behind ? " behind R1" : "",
             held - prior);
  endtask

  // --------------------------------------------------------------------------
  // Write behind a promoted release under update-port load
  // --------------------------------------------------------------------------

  // As above, and on each of PORT_LOAD other targets a release is held
  // behind a write of its own. W0 is acknowledged first and the other writes
  // right after, so that the woken releases, whose entries were taken after
  // H's, are picked for the update port ahead of R1's CLOSE. W is transferred
  // after H's issue, meets R1 as a head with no followers and no acquire
  // outstanding, and must issue before H is acknowledged, in the epoch that
  // R1 opens.
  localparam int PORT_LOAD = 24;

  task automatic passing_promoted_busy(int gap, ref logic [31:0] held);
    int          target = new_target();
    int          first = fresh_tag();
    int          head_tag = fresh_tag();
    int          promoted_tag = fresh_tag();
    int          tag = fresh_tag();
    int          load_targets[PORT_LOAD];
    int          load_writes[PORT_LOAD];
    int          load_releases[PORT_LOAD];
    int          promoted;
    int          passing;
    longint      delay;
    longint      when;
    longint      ack_cycle;
    longint      head_issue;
    logic [31:0] prior = held;
    string       step = $sformatf("write behind a promoted release under update-port load, d=%0d", gap);

    send(RELAXED, target, first);
    send(RELEASE, target, head_tag);
    send(RELEASE, target, promoted_tag);
    wait_issued(first, 100, step, when);
    serial_of(promoted_tag, step, promoted);
    foreach (load_targets[k]) begin
      load_targets[k]  = new_target();
      load_writes[k]   = fresh_tag();
      load_releases[k] = fresh_tag();
      send(RELAXED, load_targets[k], load_writes[k]);
      send(RELEASE, load_targets[k], load_releases[k]);
    end
    foreach (load_writes[k])
      wait_issued(load_writes[k], 200, step, when);
    wait_cycles(20);

    ack_cycle = cycle + 4;
    ack_at(ack_cycle, first);
    at_cycle(ack_cycle);
    foreach (load_writes[k])
      ack_soon(load_writes[k]);
    wait_issued(head_tag, 200, step, head_issue);
    send_at(head_issue + gap, RELAXED, target, tag);
    serial_of(tag, step, passing);

    issue_delay(passing, 80, delay);
    if (delay < 0)
      passing_miss($sformatf("%s: %s not issued 80 cycles after its transfer, with H not acknowledged",
                             step, model.describe(passing)));
    if (model.ops[promoted].state != OP_ACCEPTED)
      passing_miss($sformatf("%s: %s issued before H was acknowledged", step, model.describe(promoted)));

    ack_at(cycle + 2, head_tag);
    wait_issued(promoted_tag, 400, step, when);
    settle(step);
    if (completion_epoch[tag] != model.ops[promoted].epoch)
      passing_miss($sformatf("%s: completion of %s in epoch %0d, R1 opened %0d",
                             step, model.describe(passing), completion_epoch[tag], model.ops[promoted].epoch));
    expect_held_growth(held, PORT_LOAD + 2, step);
    $display("passing, %s: W issued %0d cycles after its transfer, R1 %0d cycles after H, HELD_COUNT grew by %0d",
             step, delay, model.ops[promoted].issue_cycle - head_issue, held - prior);
  endtask

  // --------------------------------------------------------------------------
  // Streams of writes past held releases
  // --------------------------------------------------------------------------

  // Issue cycle of a record, or -1 if it has not issued by the limit
  task automatic issued_by(int serial, longint limit, output longint when);
    while (model.ops[serial].state == OP_ACCEPTED && cycle <= limit)
      @(tick);
    when = model.ops[serial].state == OP_ACCEPTED ? -1 : model.ops[serial].issue_cycle;
  endtask

  function automatic void ack_issued(int serials[$]);
    foreach (serials[i])
      if (serials[i] >= 0 && model.ops[serials[i]].state == OP_ISSUED)
        ack_soon(model.ops[serials[i]].tag);
  endfunction

  function automatic int open_among(int serials[$]);
    int count = 0;
    foreach (serials[i])
      if (serials[i] >= 0 && model.ops[serials[i]].state != OP_DONE)
        count++;
    return count;
  endfunction

  task automatic expect_completed(int serials[$], int timeout, string what);
    longint limit = cycle + timeout;
    while (open_among(serials) != 0 && cycle <= limit)
      @(tick);
    if (open_among(serials) != 0)
      passing_miss($sformatf("%s: %0d operations not completed %0d cycles after their acknowledgments were sent",
                             what, open_among(serials), timeout));
  endtask

  // As settle and the quiescence check, but a unit that does not drain is a
  // miss, so that a hung unit still lets the run end with its figures
  task automatic settle_or_miss(string what, int timeout);
    int          policy = ack_policy;
    longint      limit = cycle + timeout;
    logic [31:0] data;

    ack_policy    = ACK_RANDOM;
    ack_delay     = 2;
    ack_delay_max = 6;
    release_withheld(0, 4);
    while ((model.open_ops() != 0 || plan_valid.size() != 0 || !source_idle()) && cycle <= limit)
      @(tick);
    ack_policy = policy;
    if (model.open_ops() != 0 || !source_idle())
      passing_miss($sformatf("%s: not drained in %0d cycles, %0d operations open and %0d commands not taken, first open: %s",
                             what, timeout, model.open_ops(), requests.size() + int'(offer_valid), model.first_open()));

    wait_cycles(50);
    reg_read(REG_STATUS, data);
    if (data !== 32'h3)
      passing_miss($sformatf("%s: STATUS reads %h at the end, expected 3 (quiescent)", what, data));
  endtask

  // Relaxed writes offered for the edges from first on. All must be taken
  // in span edges (one an edge when span is the number of writes), and each
  // must issue within bound cycles of its transfer. The records go to
  // serials (-1 for a write not taken), and the figures, with edges counted
  // from origin, to figures.
  task automatic expect_stream(int tags[$], longint first, longint origin, string origin_name, int span, int bound,
                               string what, ref int serials[$], output string figures);
    int     count = tags.size();
    longint limit = first + (span > 2 * count ? span : 2 * count) + 600;
    int     taken = 0;
    int     off_edge = -1;
    int     late = 0;
    int     lost = 0;
    int     first_lost = -1;
    int     slowest = -1;
    longint last = -1;
    longint last_issue = -1;
    longint worst = -1;
    longint delay;

    while ((model.live_op(tags[count - 1]) < 0 || tag_reserved[tags[count - 1]]) && cycle <= limit)
      @(tick);

    // Transfers
    serials.delete();
    foreach (tags[i]) begin
      int serial = tag_reserved[tags[i]] ? -1 : model.live_op(tags[i]);
      serials.push_back(serial);
      if (serial < 0)
        continue;
      taken++;
      last = model.ops[serial].accept_cycle;
      if (last != first + i && off_edge < 0)
        off_edge = i;
    end
    if (taken != count || last > first + span - 1)
      passing_miss($sformatf("%s: %0d of %0d writes taken from edge %s+%0d, the last at %s+%0d, expected all by %s+%0d%s",
                             what, taken, count, origin_name, first - origin, origin_name, last - origin,
                             origin_name, first + span - 1 - origin,
                             off_edge < 0 ? "" : $sformatf(" (write %0d first off its edge, at %s+%0d)", off_edge,
                                                           origin_name, model.ops[serials[off_edge]].accept_cycle - origin)));

    // Issues
    foreach (serials[i]) begin
      if (serials[i] < 0)
        continue;
      issue_delay(serials[i], bound + 80, delay);
      if (delay < 0) begin
        lost++;
        if (first_lost < 0)
          first_lost = i;
        continue;
      end
      if (delay > bound)
        late++;
      if (delay > worst) begin
        worst   = delay;
        slowest = i;
      end
      if (model.ops[serials[i]].issue_cycle > last_issue)
        last_issue = model.ops[serials[i]].issue_cycle;
    end
    if (lost != 0)
      passing_miss($sformatf("%s: %0d of the %0d taken writes not issued %0d cycles after their transfers, the first %s",
                             what, lost, taken, bound + 80, model.describe(serials[first_lost])));
    if (late != 0)
      passing_miss($sformatf("%s: %0d writes issued more than %0d cycles after their transfers, the slowest %0d (%s)",
                             what, late, bound, worst, model.describe(serials[slowest])));

    figures = $sformatf("%0d of %0d taken, the last at %s+%0d (%0d edges), %0d issued", taken, count, origin_name,
                        last - origin, last - first + 1, taken - lost);
    if (taken != lost)
      figures = {figures, $sformatf(", the last at %s+%0d, slowest %0d cycles after its transfer",
                                    origin_name, last_issue - origin, worst)};
  endtask

  // --------------------------------------------------------------------------
  // Writes past held releases at one a cycle
  // --------------------------------------------------------------------------

  // Rows 200 and 201 (targets 3200 to 3231) put two targets in every bank,
  // as the 16 targets of a row fall in 16 banks (bank = t[3:0] ^ t[7:4] ^ t[11:8]).
  localparam int SUSTAINED_BASE    = 3200;
  localparam int SUSTAINED_TARGETS = 32;
  localparam int SUSTAINED_WRITES  = 320;

  // A write outstanding and a release held on each of the 32 targets, then
  // 320 writes one a cycle, the i-th to target i mod 32
  task automatic passing_sustained(ref logic [31:0] held);
    int          writes[$];
    int          releases[$];
    int          release_ops[$];
    int          tags[$];
    int          passing[$];
    int          serial;
    int          woken = 0;
    longint      start;
    longint      when;
    logic [31:0] prior = held;
    string       what = "writes past held releases at one a cycle";
    string       figures;

    for (int k = 0; k < SUSTAINED_TARGETS; k++)
      hold_release(SUSTAINED_BASE + k, writes, releases);
    foreach (writes[k])
      wait_issued(writes[k], 400, what, when);
    foreach (releases[k]) begin
      serial_of(releases[k], what, serial);
      release_ops.push_back(serial);
    end
    wait_cycles(40);
    foreach (releases[k])
      expect_held(releases[k], what);
    expect_held_growth(held, SUSTAINED_TARGETS, {what, ", held releases"});

    // Stream
    for (int i = 0; i < SUSTAINED_WRITES; i++)
      tags.push_back(fresh_tag());
    start = cycle + 4;
    send_at(start, RELAXED, SUSTAINED_BASE, tags[0]);
    for (int i = 1; i < SUSTAINED_WRITES; i++)
      send(RELAXED, SUSTAINED_BASE + i % SUSTAINED_TARGETS, tags[i]);
    expect_stream(tags, start, start, "S", SUSTAINED_WRITES, PASS_BOUND, what, passing, figures);

    // The passing writes are in the new epochs, so their acknowledgments
    // leave every release held
    ack_issued(passing);
    expect_completed(passing, 2000, what);
    foreach (release_ops[k])
      if (model.ops[release_ops[k]].state != OP_ACCEPTED)
        passing_miss($sformatf("%s: %s issued before the write of its epoch was acknowledged",
                               what, model.describe(release_ops[k])));
    foreach (writes[k])
      ack_soon(writes[k]);
    foreach (release_ops[k]) begin
      issued_by(release_ops[k], cycle + 400, when);
      if (when >= 0)
        woken++;
    end
    if (woken != SUSTAINED_TARGETS)
      passing_miss($sformatf("%s: %0d of %0d releases issued after their writes were acknowledged",
                             what, woken, SUSTAINED_TARGETS));

    settle_or_miss(what, 4000);
    expect_held_growth(held, 0, {what, ", passing writes"});
    $display("passing, %s: writes offered from edge S=%0d, %s; %0d releases issued, HELD_COUNT grew by %0d",
             what, start, figures, woken, held - prior);
  endtask

  // --------------------------------------------------------------------------
  // Writes past held releases beside woken writes
  // --------------------------------------------------------------------------

  // Targets 4011, 406, 558 and 575 fall in bank 14 and 3334 in bank 11.
  // Releases to 4011 and 3334 are held behind a write each, and five writes
  // to each of the other three targets behind an acquire. The acquires'
  // responses are valid at edges A, A + 2 and A + 4, and from A + 2 on 48
  // writes alternate between 4011 and 3334.
  localparam int BESIDE_WRITES    = 48;
  localparam int BESIDE_WOKEN     = 5;
  localparam int BESIDE_ACQUIRES  = 3;
  localparam int BESIDE_BANK_OPS  = BESIDE_WRITES + BESIDE_ACQUIRES * (BESIDE_WOKEN + 1);
  localparam int BESIDE_SPAN      = 2 * BESIDE_BANK_OPS;
  localparam int BESIDE_BOUND     = PASS_BOUND + 2 * BESIDE_ACQUIRES * (BESIDE_WOKEN + 1);

  // The link cannot take this stream at one a cycle. A bank takes one
  // operation a cycle, and each write to 4011 costs bank 14 two (its command
  // and the COUNT of its issue), so these writes alone fill the bank before
  // the 15 woken COUNTs and the 3 responses arrive. The 48 writes must be
  // taken within twice the bank's 66 operations, and each must issue within
  // PASS_BOUND plus two cycles for each of the 18 operations that the bank
  // may take ahead of it.
  task automatic passing_beside_woken(ref logic [31:0] held);
    int          release_targets[2] = '{4011, 3334};
    int          acquire_targets[BESIDE_ACQUIRES] = '{406, 558, 575};
    int          firsts[$];
    int          releases[$];
    int          acquires[$];
    int          woken[$];
    int          release_ops[$];
    int          acquire_ops[$];
    int          woken_ops[$];
    int          tags[$];
    int          passing[$];
    int          acked[$];
    int          serial;
    int          woken_count = 0;
    longint      ack_cycle;
    longint      when;
    longint      key;
    longint      woken_first = -1;
    longint      woken_last = -1;
    longint      release_delay[2] = '{-1, -1};
    logic [31:0] prior = held;
    string       what = "writes past held releases beside woken writes";
    string       figures;
    string       woken_figures = "";

    foreach (release_targets[k]) begin
      firsts.push_back(fresh_tag());
      send(RELAXED, release_targets[k], firsts[k]);
    end
    foreach (release_targets[k]) begin
      releases.push_back(fresh_tag());
      send(RELEASE, release_targets[k], releases[k]);
    end
    foreach (acquire_targets[k]) begin
      acquires.push_back(fresh_tag());
      send(ACQUIRE, acquire_targets[k], acquires[k]);
    end
    foreach (acquires[k])
      wait_issued(acquires[k], 200, what, when);
    foreach (acquire_targets[k])
      for (int n = 0; n < BESIDE_WOKEN; n++) begin
        woken.push_back(fresh_tag());
        send(RELAXED, acquire_targets[k], woken[woken.size() - 1]);
      end
    wait_source_idle(400, what);
    foreach (firsts[k])
      wait_issued(firsts[k], 200, what, when);
    wait_cycles(40);

    foreach (releases[k]) begin
      expect_held(releases[k], what);
      serial_of(releases[k], what, serial);
      release_ops.push_back(serial);
    end
    foreach (acquires[k]) begin
      serial_of(acquires[k], what, serial);
      acquire_ops.push_back(serial);
    end
    foreach (woken[j]) begin
      expect_held(woken[j], what);
      serial_of(woken[j], what, serial);
      woken_ops.push_back(serial);
    end
    expect_held_growth(held, 2 + woken.size(), {what, ", held releases and writes"});

    // Responses and stream
    for (int i = 0; i < BESIDE_WRITES; i++)
      tags.push_back(fresh_tag());
    ack_cycle = cycle + 4;
    foreach (acquires[k])
      ack_at(ack_cycle + 2 * k, acquires[k]);
    send_at(ack_cycle + 2, RELAXED, release_targets[0], tags[0]);
    for (int i = 1; i < BESIDE_WRITES; i++)
      send(RELAXED, release_targets[i % 2], tags[i]);
    expect_stream(tags, ack_cycle + 2, ack_cycle, "A", BESIDE_SPAN, BESIDE_BOUND, what, passing, figures);

    // Woken writes, each after its own acquire's response
    foreach (woken_ops[j]) begin
      int acquire = acquire_ops[j / BESIDE_WOKEN];
      issued_by(woken_ops[j], ack_cycle + 400, when);
      if (when < 0)
        continue;
      woken_count++;
      if (when <= model.ops[acquire].ack_cycle)
        passing_miss($sformatf("%s: %s issued before the response of %s", what, model.describe(woken_ops[j]),
                               model.describe(acquire)));
      if (woken_first < 0 || when < woken_first)
        woken_first = when;
      if (when > woken_last)
        woken_last = when;
    end
    if (woken_count != woken.size())
      passing_miss($sformatf("%s: %0d of the %0d writes held behind the acquires issued by A+400",
                             what, woken_count, woken.size()));
    if (woken_count != 0)
      woken_figures = $sformatf(" from A+%0d to A+%0d", woken_first - ack_cycle, woken_last - ack_cycle);

    // The passing and woken writes are acknowledged first, and the releases
    // must wait on for the writes of their own epochs
    foreach (passing[i])
      acked.push_back(passing[i]);
    foreach (woken_ops[j])
      acked.push_back(woken_ops[j]);
    ack_issued(acked);
    expect_completed(acked, 600, what);
    foreach (release_ops[k])
      if (model.ops[release_ops[k]].state != OP_ACCEPTED)
        passing_miss($sformatf("%s: %s issued before the write of its epoch was acknowledged",
                               what, model.describe(release_ops[k])));

    // Banks 14 and 11 are otherwise idle by now, so each release has the
    // bound of a woken head
    foreach (firsts[k]) begin
      key = place_ack(cycle + 4, firsts[k]);
      issued_by(release_ops[k], key + 200, when);
      if (when < 0) begin
        passing_miss($sformatf("%s: %s not issued 200 cycles after the acknowledgment of its write at %0d",
                               what, model.describe(release_ops[k]), key));
        continue;
      end
      release_delay[k] = when - key;
      if (when - key > WAKE_BOUND)
        passing_miss($sformatf("%s: %s issued %0d cycles after the acknowledgment at %0d, bound %0d",
                               what, model.describe(release_ops[k]), when - key, key, WAKE_BOUND));
    end

    settle_or_miss(what, 2000);
    expect_held_growth(held, 0, {what, ", passing writes"});
    $display("passing, %s: responses from edge A=%0d, writes %s; %0d held writes issued%s; releases issued %0d and %0d cycles after their writes' acknowledgments (-1: not issued); HELD_COUNT grew by %0d",
             what, ack_cycle, figures, woken_count, woken_figures, release_delay[0], release_delay[1], held - prior);
  endtask

  task automatic passing_cases();
    logic [31:0] held;

    reg_read(REG_HELD_COUNT, held);

    passing_full_rate(held);
    for (int gap = 1; gap <= 3; gap++)
      passing_after_wake(gap, 1, "write after a woken release", held);
    for (int gap = 0; gap <= 12; gap++)
      passing_after_wake(gap, 2, "two writes after a woken release", held);
    for (int gap = 0; gap <= 16; gap++)
      passing_promoted(gap, held);
    for (int gap = 2; gap <= 5; gap++)
      passing_promoted_busy(gap, held);
    passing_sustained(held);
    passing_beside_woken(held);

    if (passing_misses != 0)
      bench_fail($sformatf("ordering: %0d misses of the ordering table or its bounds by passing writes", passing_misses));
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic expect_error(bit write, logic [11:0] addr, string what);
    bit          error;
    bit          abandoned;
    logic [31:0] data;
    apb.access(write, addr, 32'hFFFF_FFFF, data, error, abandoned);
    if (!error || abandoned || (!write && data !== 0))
      bench_fail($sformatf("cycle %0d: %s at %h: apb_pslverr %b, data %h", cycle, what, addr, error, data));
  endtask

  task automatic run_registers();
    logic [11:0] read_only[$] = '{REG_ID, REG_STATUS, REG_PARAM, REG_CMD_COUNT, REG_ISS_COUNT, REG_CPL_COUNT,
                                  REG_ACK_DROP, REG_TAG_WAIT, REG_HELD_COUNT, REG_ILLEGAL, REG_OCCUPANCY};
    logic [11:0] unlisted[$]  = '{12'h030, 12'h034, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h006};
    logic [31:0] prior;
    logic [31:0] data;
    int          tag;
    int          release_tag;
    int          acquire;
    int          follower;
    int          target = new_target();
    longint      when;

    power_on();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_read(REG_PARAM, data);
    if (data[7:0] != entries || data[19:8] != SLOTS || data[31:20] != 0)
      bench_fail($sformatf("PARAM reads %h, expected %0d entries and %0d slots", data, entries, SLOTS));
    reg_expect(REG_CTRL, 0, "CTRL after reset");
    reg_expect(REG_STATUS, 32'h3, "STATUS after reset");
    check_counters("after reset");

    // Read-only and unlisted addresses
    foreach (read_only[i]) begin
      reg_read(read_only[i], prior);
      expect_error(1, read_only[i], "write to a read-only register");
      reg_expect(read_only[i], prior, "read-only register after a write");
    end
    foreach (unlisted[i]) begin
      expect_error(0, unlisted[i], "read of an unlisted address");
      expect_error(1, unlisted[i], "write to an unlisted address");
    end
    reg_expect(REG_CTRL, 0, "CTRL after writes elsewhere");

    // STOP holds the link closed
    set_stop(1);
    reg_expect(REG_CTRL, 1, "CTRL with STOP");
    reg_expect(REG_STATUS, 32'h7, "STATUS with STOP");
    tag = fresh_tag();
    send(RELAXED, target, tag);
    wait_cycles(200);
    if (model.live_op(tag) >= 0)
      bench_fail("command accepted with STOP set");
    set_stop(0);
    wait_issued(tag, 200, "command after STOP was cleared", when);
    ack_policy = ACK_MANUAL;
    settle("STOP");

    // Held commands and occupancy
    tag      = fresh_tag();
    release_tag  = fresh_tag();
    acquire  = fresh_tag();
    follower = fresh_tag();
    reg_read(REG_HELD_COUNT, prior);
    send(RELAXED, target, tag);
    send(RELEASE, target, release_tag);
    send(ACQUIRE, target, acquire);
    send(RELAXED, target, follower);
    wait_issued(tag, 100, "occupancy", when);
    wait_cycles(40);
    reg_read(REG_OCCUPANCY, data);
    if (data[7:0] != 1 || data[25:16] < 2 || data[25:16] > 3)
      bench_fail($sformatf("cycle %0d: OCCUPANCY %h with one held release and two followers", cycle, data));
    reg_expect(REG_HELD_COUNT, prior + 3, "HELD_COUNT with one head and two followers");
    expect_quiescent(0, "held commands");
    settle("occupancy");
    reg_expect(REG_OCCUPANCY, 0, "OCCUPANCY drained");

    // Counters under a short mix
    for (int i = 0; i < 8; i++)
      target_set.push_back($urandom_range(TARGETS - 1));
    mix_weight    = '{60, 15, 15, 10};
    ack_policy    = ACK_RANDOM;
    ack_delay     = 2;
    ack_delay_max = 30;
    generator     = GEN_MIX;
    wait_cycles(1500);
    finish_run();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    wait (model != null);
    void'($urandom(seed));
    case (test_name)
      "workload":  run_workload();
      "random":    run_random();
      "burst":     run_burst();
      "full":      run_full();
      "ordering":  run_ordering();
      "errors":    run_errors();
      "resets":    run_resets();
      "clear":     run_clear();
      "latency":   run_latency();
      "wrap":      run_wrap();
      "registers": run_registers();
      "banks":     run_banks();
      default:     bench_fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
