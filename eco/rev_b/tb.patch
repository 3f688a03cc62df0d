--- a/tb/mou_tb_pkg.sv
+++ b/tb/mou_tb_pkg.sv
@@ -20,6 +20,7 @@
   localparam int CLEAR_CYCLES   = 256;
   localparam int RESET_ACTS     = 3;      // edge of a reset at which it acts
   localparam int READY_EDGE     = 260;    // edge after the core reset's release
+  localparam int ACK_EDGE       = 258;    // first edge after the counter clear
   localparam int WAKE_BOUND     = 12;
   localparam int LATENCY_WRAP   = 1 << 17;
 
@@ -64,7 +65,7 @@
   localparam logic [11:0] REG_ILLEGAL    = 12'h028;
   localparam logic [11:0] REG_OCCUPANCY  = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D4F5501;
+  localparam logic [31:0] ID_VALUE = 32'h4D4F5502;
 
   // --------------------------------------------------------------------------
   // Operation record
--- a/tb/mou_model.sv
+++ b/tb/mou_model.sv
@@ -29,6 +29,7 @@
     bit          quarantine[TAGS];
     longint      free_cycle[TAGS];
     core_state_e core_state;
+    longint      clear_end;
     bit          reset_window;
 
     // Counters since the last core reset
@@ -65,6 +66,7 @@
       foreach (epoch[target])
         epoch[target] = 0;
       core_state   = CORE_ACTIVE;
+      clear_end    = 0;
       reset_window = 0;
       clear_counters();
       open_count   = 0;
@@ -196,7 +198,8 @@
         free_cycle[tag] = now;
       end
 
-      if (core_state == CORE_RESET)
+      // Dropped and not counted in the reset and the counter clear
+      if (core_state == CORE_RESET || (core_state == CORE_CLEAR && now < clear_end))
         return;
 
       for (int i = 0; i < tag_ops[tag].size(); i++)
--- a/tb/mou_tb.sv
+++ b/tb/mou_tb.sv
@@ -684,6 +684,7 @@
   function automatic void release_core_reset();
     rst_n    <= 1'b1;
     reset_released = cycle;
+    model.clear_end = cycle + ACK_EDGE;
     quiet_to    = cycle + 2;
     closed_to   = cycle + CLEAR_CYCLES - 1;
     ready_seen  = -1;
@@ -718,19 +719,19 @@
 
   // An access in the first APB cycle after the core reset ends falls in
   // the counter clear.
-  task automatic clear_access();
+  task automatic clear_access(logic [11:0] addr = REG_ID);
     wait_cycles(2);
     while (apb.busy)
       @(tick);
-    apb.access(0, REG_ID, 0, side_data, side_error, side_abandoned);
+    apb.access(0, addr, 0, side_data, side_error, side_abandoned);
     if (!side_error || side_data !== 0 || side_abandoned)
-      bench_fail($sformatf("cycle %0d: access in the counter clear ended with apb_pslverr %b and data %h",
-                           cycle, side_error, side_data));
+      bench_fail($sformatf("cycle %0d: read of %h in the counter clear ended with apb_pslverr %b and data %h",
+                           cycle, addr, side_error, side_data));
   endtask
 
   // Core reset of the given length in cycles. Acknowledgments are held off
-  // around both edges, where the unit may count them or not. Those planned
-  // inside the reset are dropped uncounted, those in the clear counted.
+  // around both edges. Those planned inside the reset or the clear are
+  // dropped uncounted.
   task automatic core_reset(int low_cycles, int reset_acks = 0, int clear_acks = 0, bit access_after = 0,
                             bit wait_clear = 1);
     assert_core_reset();
@@ -2506,12 +2507,17 @@
   endtask
 
   task automatic run_resets();
+    power_on();
+    reset_cases();
+    finish_run();
+  endtask
+
+  task automatic reset_cases();
     logic [31:0] data;
     bit          error;
     bit          abandoned;
     int          hot = new_target();
 
-    power_on();
     for (int i = 0; i < 24; i++)
       target_set.push_back($urandom_range(TARGETS - 1));
     repeat (8) target_set.push_back(hot);
@@ -2601,6 +2607,166 @@
     load_row_zero();
     core_reset(40);
     check_row_zero("row 0 after a core reset");
+  endtask
+
+  // ==========================================================================
+  // Run: counter clear
+  // ==========================================================================
+
+  // Core reset of at least six cycles whose acknowledgments are held off
+  // only around its assertion, so that they reach every edge of the release
+  // and the clear. Returns at the release.
+  task automatic open_core_reset(int low_cycles);
+    assert_core_reset();
+    at_cycle(reset_asserted + 6);
+    forget_operations();
+    model.core_state = CORE_RESET;
+    ack_pause = 0;
+    at_cycle(reset_asserted + low_cycles);
+    release_core_reset();
+  endtask
+
+  // Twelve acknowledgments, four a cycle on lanes 0 to 3, at the clear's
+  // first and last edges and at the first edge after it. The first access
+  // after the release reads the given register, and ACK_DROP and ID are
+  // read as soon as the clear has ended.
+  task automatic clear_reset(int low_cycles, int tags[3 * LANES], logic [11:0] first_read, string what);
+    int     edges[3] = '{RESET_ACTS, ACK_EDGE - 1, ACK_EDGE};
+    longint latest   = cycle;
+    longint fall;
+    longint released;
+
+    // The edges lie past every acknowledgment already planned, which later
+    // ones then avoid
+    void'(plan_valid.last(latest));
+    fall     = (latest > cycle ? latest : cycle) + 4;
+    released = fall + low_cycles;
+    foreach (tags[i])
+      ack_at(released + edges[i / LANES], tags[i]);
+
+    at_cycle(fall);
+    open_core_reset(low_cycles);
+    fork
+      clear_access(first_read);
+    join_none
+    at_cycle(released + 8);
+    model.core_state = CORE_CLEAR;
+    wait_clear_end();
+    while (apb.busy)
+      @(tick);
+    expect_drops(0, LANES, {what, ", ACK_DROP after the clear"});
+    reg_expect(REG_ID, ID_VALUE, {what, ", ID after the clear"});
+  endtask
+
+  function automatic int free_target();
+    int target = new_target();
+    while (target inside {target_set})
+      target = new_target();
+    return target;
+  endfunction
+
+  // Acknowledgment of a tag on the lane given, at the first free cycle from key
+  function automatic longint ack_on_lane(longint key, int lane, int tag);
+    while (!place_on_lane(key, lane, tag))
+      key++;
+    return key;
+  endfunction
+
+  task automatic run_clear();
+    int          late[3 * LANES];
+    int          idle[3 * LANES];
+    int          tag;
+    int          serial;
+    int          dropped;
+    longint      key;
+    longint      when;
+    logic [11:0] addresses[2];
+    logic [31:0] values[2];
+    logic [31:0] data;
+    bit          error;
+    bit          abandoned;
+
+    power_on();
+    reset_cases();
+
+    // Writes issued before the core reset, whose acknowledgments the case
+    // places itself
+    mix_traffic();
+    wait_cycles(300);
+    generator = GEN_NONE;
+    wait_source_idle(400, "before the clear");
+    ack_policy = ACK_MANUAL;
+    foreach (late[i]) begin
+      late[i] = fresh_tag(i % LANES);
+      send(RELAXED, free_target(), late[i]);
+    end
+    foreach (late[i])
+      wait_issued(late[i], 300, "write issued before the clear", when);
+    foreach (late[i]) begin
+      serial = op_of(late[i]);
+      foreach (withheld[j])
+        if (withheld[j] == serial) begin
+          withheld.delete(j);
+          break;
+        end
+    end
+    mix_traffic();
+    wait_cycles(40);
+
+    // Core reset in mid-traffic, ID read in the clear
+    clear_reset(40, late, REG_ID, "core reset in mid-traffic");
+    dropped = LANES;
+
+    // Dropped after the clear: an idle tag, a wrong lane, and a second
+    // acknowledgment after completion; the first one on the right lane is
+    // taken
+    tag = fresh_tag();
+    key = place_ack(cycle + 2, tag);
+    at_cycle(key + 1);
+    tag_reserved[tag] = 0;
+    tag = fresh_tag();
+    send(RELAXED, free_target(), tag);
+    wait_issued(tag, 300, "write after the clear", when);
+    serial = op_of(tag);
+    void'(ack_on_lane(cycle + 2, (tag + 1) % LANES, tag));
+    while (model.ops[serial].state != OP_DONE)
+      @(tick);
+    tag_reserved[tag] = 1;
+    key = place_ack(cycle + 2, tag);
+    at_cycle(key + 1);
+    tag_reserved[tag] = 0;
+    dropped += 3;
+    wait_cycles(20);
+    expect_drops(0, dropped, "acknowledgments dropped after the clear");
+
+    // APB reset alone, in traffic: reads with their setup phase at edge 3
+    // after the release end with an error, and at edge 4 complete
+    addresses[0] = REG_ID;
+    addresses[1] = REG_ACK_DROP;
+    values[0]    = ID_VALUE;
+    values[1]    = 32'(dropped);
+    for (int i = 0; i < 2; i++)
+      for (int late_edge = 0; late_edge < 2; late_edge++) begin
+        while (apb.busy)
+          @(tick);
+        apb_reset(3);
+        if (late_edge)
+          @(posedge apb_pclk);
+        apb.access(0, addresses[i], 0, data, error, abandoned);
+        if (late_edge ? (error || abandoned || data !== values[i]) : (!error || abandoned || data !== 0))
+          bench_fail($sformatf("cycle %0d: read of %h with its setup phase at edge %0d after the APB reset ended with apb_pslverr %b and data %h",
+                               cycle, addresses[i], RESET_ACTS + late_edge, error, data));
+      end
+    expect_drops(0, dropped, "ACK_DROP after the APB resets");
+
+    // Short core reset at rest with idle tags, ACK_DROP read in the clear
+    generator = GEN_NONE;
+    settle("before the short core reset");
+    foreach (idle[i])
+      idle[i] = fresh_tag(i % LANES);
+    clear_reset(6, idle, REG_ACK_DROP, "short core reset at rest");
+    foreach (idle[i])
+      tag_reserved[idle[i]] = 0;
     finish_run();
   endtask
 
@@ -2798,6 +2964,7 @@
       "ordering":  run_ordering();
       "errors":    run_errors();
       "resets":    run_resets();
+      "clear":     run_clear();
       "latency":   run_latency();
       "wrap":      run_wrap();
       "registers": run_registers();
