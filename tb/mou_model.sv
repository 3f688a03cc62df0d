// ==========================================================================
// mou_model.sv            Checking model of the ordering unit
// ==========================================================================

`timescale 1ns/1ps

package mou_model_pkg;

  import mou_tb_pkg::*;

  bit failed = 0;

  function automatic void bench_fail(string message);
    if (!failed) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    failed = 1;
    $finish;
  endfunction

  class mou_model;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    op_rec_t     ops[$];
    int          tag_ops[TAGS][$];
    int          target_ops[TARGETS][$];
    bit          epoch[TARGETS];
    bit          quarantine[TAGS];
    longint      free_cycle[TAGS];
    core_state_e core_state;
    longint      clear_end;
    bit          reset_window;

    // Counters since the last core reset
    longint cmd_count;
    longint iss_count;
    longint cpl_count;
    longint drop_count;
    longint illegal_count;
    longint tag_wait_commands;
    longint certain_waits;

    // Totals over the run
    longint accepted_total;
    longint issued_total;
    longint completed_total;
    longint dropped_total;
    longint lost_total;

    // Events of the current cycle, for the stimulus
    int     issued_now;

    int     open_count;
    bit     trace;
    bit     iss_stalled;
    bit     cpl_stalled;
    logic [127:0] iss_held_data;
    logic [63:0]  cpl_held_data;

    function new();
      foreach (quarantine[tag]) begin
        quarantine[tag] = 0;
        free_cycle[tag] = 0;
      end
      foreach (epoch[target])
        epoch[target] = 0;
      core_state   = CORE_ACTIVE;
      clear_end    = 0;
      reset_window = 0;
      clear_counters();
      open_count   = 0;
      issued_now   = -1;
    endfunction

    function void clear_counters();
      cmd_count         = 0;
      iss_count         = 0;
      cpl_count         = 0;
      drop_count        = 0;
      illegal_count     = 0;
      tag_wait_commands = 0;
      certain_waits     = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the stimulus
    // ------------------------------------------------------------------------

    function bit tag_free(int tag);
      return tag_ops[tag].size() == 0 && !quarantine[tag];
    endfunction

    function int live_op(int tag);
      if (tag_ops[tag].size() == 0)
        return -1;
      return tag_ops[tag][tag_ops[tag].size() - 1];
    endfunction

    function int open_ops();
      return open_count;
    endfunction

    function string describe(int serial);
      op_rec_t op;
      op = ops[serial];
      return $sformatf("%s tag %0d target %0d (accepted %0d, issued %0d, ack %0d)",
                       class_name(op.cls), op.tag, op.target, op.accept_cycle, op.issue_cycle, op.ack_cycle);
    endfunction

    function string first_open();
      foreach (tag_ops[tag])
        if (tag_ops[tag].size() != 0)
          return $sformatf("%s in state %s", describe(tag_ops[tag][0]), ops[tag_ops[tag][0]].state.name());
      return "none";
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // The unit forgets every operation. An issued one keeps its tag out of
    // use until its late acknowledgment has been sent.
    function void core_reset();
      foreach (tag_ops[tag]) begin
        for (int i = 0; i < tag_ops[tag].size(); i++) begin
          int serial = tag_ops[tag][i];
          if (ops[serial].state == OP_ISSUED)
            quarantine[tag] = 1;
          ops[serial].state = OP_LOST;
          lost_total++;
        end
        tag_ops[tag].delete();
      end
      foreach (target_ops[target])
        target_ops[target].delete();
      open_count = 0;
      foreach (epoch[target])
        epoch[target] = 0;
      clear_counters();
      iss_stalled  = 0;
      cpl_stalled  = 0;
    endfunction

    // ------------------------------------------------------------------------
    // One cycle of the ports
    // ------------------------------------------------------------------------

    function void step(longint now,
                       bit cmd_valid, logic [127:0] cmd_data, logic cmd_ready,
                       logic iss_valid, logic [127:0] iss_data, bit iss_ready,
                       logic cpl_valid, logic [63:0] cpl_data, bit cpl_ready,
                       bit [3:0] ack_valid, logic [39:0] ack_tag);
      issued_now    = -1;

      if (!reset_window) begin
        if ($isunknown({cmd_ready, iss_valid, cpl_valid}))
          bench_fail($sformatf("cycle %0d: unknown control output (cmd_ready %b, iss_valid %b, cpl_valid %b)",
                               now, cmd_ready, iss_valid, cpl_valid));
        if (iss_stalled && (iss_valid !== 1'b1 || iss_data !== iss_held_data))
          bench_fail($sformatf("cycle %0d: issue link changed while stalled", now));
        if (cpl_stalled && (cpl_valid !== 1'b1 || cpl_data !== cpl_held_data))
          bench_fail($sformatf("cycle %0d: completion link changed while stalled", now));
        iss_stalled   = iss_valid && !iss_ready;
        cpl_stalled   = cpl_valid && !cpl_ready;
        iss_held_data = iss_data;
        cpl_held_data = cpl_data;
      end else begin
        iss_stalled = 0;
        cpl_stalled = 0;
      end

      for (int lane = 0; lane < LANES; lane++)
        if (ack_valid[lane])
          acknowledge(now, lane, int'(ack_tag[10*lane +: 10]));

      if (cmd_valid && cmd_ready === 1'b1)
        accept(now, cmd_data);

      if (iss_valid === 1'b1 && iss_ready)
        issue(now, iss_data);

      if (cpl_valid === 1'b1 && cpl_ready)
        complete(now, cpl_data);
    endfunction

    // ------------------------------------------------------------------------
    // Acknowledgments
    // ------------------------------------------------------------------------

    function void acknowledge(longint now, int lane, int tag);
      int serial = -1;
      if (trace)
        $display("trace %0d ack lane %0d tag %0d", now, lane, tag);

      if (quarantine[tag] && lane == tag % LANES) begin
        quarantine[tag] = 0;
        free_cycle[tag] = now;
      end

      // Dropped and not counted in the reset and the counter clear
      if (core_state == CORE_RESET || (core_state == CORE_CLEAR && now < clear_end))
        return;

      for (int i = 0; i < tag_ops[tag].size(); i++)
        if (ops[tag_ops[tag][i]].state == OP_ISSUED)
          serial = tag_ops[tag][i];

      if (core_state == CORE_ACTIVE && serial >= 0 && lane == tag % LANES) begin
        ops[serial].state     = OP_ACKED;
        ops[serial].ack_cycle = now;
      end else begin
        drop_count++;
        dropped_total++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Command link
    // ------------------------------------------------------------------------

    function void accept(longint now, logic [127:0] word);
      op_rec_t op;
      int      cls    = int'(word[1:0]);
      int      target = int'(word[13:2]);
      int      tag    = int'(word[23:14]);

      cmd_count++;
      accepted_total++;
      if (trace)
        $display("trace %0d accept %h", now, word[23:0]);
      if (cls == ILLEGAL) begin
        illegal_count++;
        return;
      end

      if (tag_ops[tag].size() != 0)
        tag_wait_commands++;
      if (tag_ops[tag].size() != 0 && ops[tag_ops[tag][tag_ops[tag].size() - 1]].state == OP_ISSUED)
        certain_waits++;
      if (cls == RELEASE)
        epoch[target] = !epoch[target];

      op.word           = word;
      op.cls            = cls;
      op.target         = target;
      op.tag            = tag;
      op.epoch          = cls == ACQUIRE ? 0 : int'(epoch[target]);
      op.state          = OP_ACCEPTED;
      op.accept_cycle   = now;
      op.issue_cycle    = -1;
      op.ack_cycle      = -1;
      op.process_cycle  = -1;
      op.complete_cycle = -1;
      op.deadline       = 64'h7FFF_FFFF_FFFF_FFFF;
      op.hold_release   = -1;
      for (int i = 0; i < target_ops[target].size(); i++)
        if (ops[target_ops[target][i]].cls == RELEASE && ops[target_ops[target][i]].state == OP_ACCEPTED)
          op.hold_release = target_ops[target][i];

      ops.push_back(op);
      tag_ops[tag].push_back(ops.size() - 1);
      open_count++;
      target_ops[target].push_back(ops.size() - 1);
    endfunction

    // ------------------------------------------------------------------------
    // Issue link
    // ------------------------------------------------------------------------

    // An operation that must wait for the processing of x's acknowledgment
    // issues at cycle now. The processing cycle is known only from x's
    // completion event, so a later event is held to a deadline.
    function void require_processed(int x, int y, longint now, string rule);
      op_rec_t op = ops[x];
      if (op.state != OP_ACKED && op.state != OP_DONE)
        bench_fail($sformatf("cycle %0d: %s issued before the acknowledgment of %s (%s)",
                             now, describe(y), describe(x), rule));
      else if (op.ack_cycle >= now)
        bench_fail($sformatf("cycle %0d: %s issued in the cycle of the acknowledgment of %s (%s)",
                             now, describe(y), describe(x), rule));
      else if (op.state == OP_DONE && op.process_cycle >= now)
        bench_fail($sformatf("cycle %0d: %s issued before the acknowledgment of %s was processed at %0d (%s)",
                             now, describe(y), describe(x), op.process_cycle, rule));
      else if (op.state == OP_ACKED && now < op.deadline)
        ops[x].deadline = now;
    endfunction

    function void issue(longint now, logic [127:0] word);
      int tag    = int'(word[23:14]);
      int target = int'(word[13:2]);
      int serial = -1;
      int place  = -1;

      if (trace)
        $display("trace %0d issue %h", now, word[23:0]);
      for (int i = 0; i < tag_ops[tag].size(); i++)
        if (serial < 0 && ops[tag_ops[tag][i]].state == OP_ACCEPTED)
          serial = tag_ops[tag][i];
      if (serial < 0)
        bench_fail($sformatf("cycle %0d: issued word %h matches no accepted command", now, word));
      if (ops[serial].word !== word)
        bench_fail($sformatf("cycle %0d: issued word %h differs from accepted word %h", now, word, ops[serial].word));

      // Tag reuse
      for (int i = 0; i < tag_ops[tag].size(); i++) begin
        if (tag_ops[tag][i] == serial)
          break;
        require_processed(tag_ops[tag][i], serial, now, "tag still in flight");
      end

      // Ordering against earlier operations to the target
      for (int i = 0; i < target_ops[target].size(); i++)
        if (target_ops[target][i] == serial)
          place = i;
      for (int i = 0; i < place; i++) begin
        int     x     = target_ops[target][i];
        op_rec_t other = ops[x];

        if (other.cls == ACQUIRE)
          require_processed(x, serial, now, "acquire ahead");
        else if (ops[serial].cls == RELEASE)
          require_processed(x, serial, now, "write ahead of a release");

        // Passing an operation not yet issued. Past an acquire, or as a
        // release, this failed above.
        if (other.state != OP_ACCEPTED)
          continue;
        if (other.cls == RELEASE) begin
          if (ops[serial].cls != RELAXED)
            bench_fail($sformatf("cycle %0d: %s overtook %s", now, describe(serial), describe(x)));
          for (int j = 0; j < i; j++)
            if (ops[target_ops[target][j]].state == OP_ACCEPTED)
              bench_fail($sformatf("cycle %0d: %s overtook %s, which was not the head",
                                   now, describe(serial), describe(x)));
          for (int j = i + 1; j < place; j++)
            if (ops[target_ops[target][j]].cls != RELAXED)
              bench_fail($sformatf("cycle %0d: %s overtook %s past %s",
                                   now, describe(serial), describe(x), describe(target_ops[target][j])));
        end else if (other.hold_release < 0 || ops[other.hold_release].state == OP_ACCEPTED) begin
          bench_fail($sformatf("cycle %0d: %s overtook %s, which was not behind a closing release",
                               now, describe(serial), describe(x)));
        end
      end

      ops[serial].state       = OP_ISSUED;
      ops[serial].issue_cycle = now;
      issued_now = serial;
      iss_count++;
      issued_total++;
    endfunction

    // ------------------------------------------------------------------------
    // Completion link
    // ------------------------------------------------------------------------

    function void complete(longint now, logic [63:0] data);
      int     tag    = int'(data[9:0]);
      int     serial = -1;
      int     place  = -1;
      longint since_ack;
      longint elapsed;
      longint offset;
      op_rec_t op;

      if (trace)
        $display("trace %0d complete %h", now, data);
      for (int i = 0; i < tag_ops[tag].size(); i++)
        if (serial < 0 && ops[tag_ops[tag][i]].state == OP_ACKED) begin
          serial = tag_ops[tag][i];
          place  = i;
        end
      if (serial < 0)
        bench_fail($sformatf("cycle %0d: completion %h for tag %0d without a taken acknowledgment", now, data, tag));
      op = ops[serial];

      if (int'(data[11:10]) != op.cls || int'(data[23:12]) != op.target || data[63:42] != 0)
        bench_fail($sformatf("cycle %0d: completion %h does not match %s", now, data, describe(serial)));
      if (int'(data[24]) != op.epoch)
        bench_fail($sformatf("cycle %0d: completion of %s carries epoch %0d, expected %0d",
                             now, describe(serial), data[24], op.epoch));

      // Latency lies between the acknowledgment and the delivery
      elapsed   = (op.ack_cycle - op.issue_cycle) % LATENCY_WRAP;
      offset    = (longint'(data[41:25]) - elapsed + LATENCY_WRAP) % LATENCY_WRAP;
      since_ack = now - op.ack_cycle;
      if (offset > since_ack)
        bench_fail($sformatf("cycle %0d: completion of %s has latency %0d, outside %0d to %0d",
                             now, describe(serial), data[41:25], elapsed, elapsed + since_ack));
      op.process_cycle = op.ack_cycle + offset;
      if (op.process_cycle >= op.deadline)
        bench_fail($sformatf("cycle %0d: acknowledgment of %s processed at %0d by its latency field, after a dependent operation issued at %0d",
                             now, describe(serial), op.process_cycle, op.deadline));

      op.state          = OP_DONE;
      op.complete_cycle = now;
      ops[serial]       = op;
      tag_ops[tag].delete(place);
      free_cycle[tag] = now;
      open_count--;
      for (int i = 0; i < target_ops[op.target].size(); i++)
        if (target_ops[op.target][i] == serial) begin
          target_ops[op.target].delete(i);
          break;
        end
      cpl_count++;
      completed_total++;
    endfunction

  endclass

endpackage
