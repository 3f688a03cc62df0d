// ============================================================================
// mou_issue.sv             Issue queue, output buffer and issue link
// ============================================================================

module mou_issue
  import mou_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [TIME_W-1:0]    now,

  input  logic                 alloc_valid,
  input  logic [CMD_W-1:0]     alloc_word,
  output logic                 alloc_ready,
  output logic [SLOT_W-1:0]    alloc_slot,
  output logic [SLOT_W:0]      queue_count,

  input  logic [BANKS-1:0]     decision_valid,
  input  slot_decision_t       decision [BANKS],

  input  logic [SLOT_W-1:0]    held_slot,
  output logic [CMD_W-1:0]     held_word,
  input  logic                 held_done_valid,
  input  logic [SLOT_W-1:0]    held_done_slot,

  input  logic                 direct_valid,
  input  logic [SLOT_W-1:0]    direct_slot,
  input  logic                 direct_epoch,

  input  logic                 wake_valid,
  input  logic [CMD_W-1:0]     wake_word,
  input  logic                 wake_epoch,
  output logic                 wake_take,

  output logic                 iss_valid,
  output logic [CMD_W-1:0]     iss_data,
  input  logic                 iss_ready,

  output logic                 table_write_valid,
  output logic [TAG_W-1:0]     table_write_tag,
  output op_rec_t              table_write_rec,

  output logic                 issued_pulse,
  output logic                 idle
);

  typedef enum logic [1:0] {
    SLOT_WAITING = 2'd0,
    SLOT_ISSUE   = 2'd1,
    SLOT_HELD    = 2'd2,
    SLOT_COPIED  = 2'd3
  } slot_state_t;

  // ==========================================================================
  // Queue pointers
  // ==========================================================================
  logic [CMD_W-1:0]  slot_word  [IQ_DEPTH];
  slot_state_t       slot_state [IQ_DEPTH];
  logic [IQ_DEPTH-1:0] slot_epoch;
  logic [SLOT_W-1:0] head;
  logic [SLOT_W-1:0] tail;
  logic [SLOT_W:0]   count;
  logic              queue_load;
  logic              skip;
  logic              load_second;
  logic [SLOT_W-1:0] second;
  logic [1:0]        pops;

  assign alloc_ready = count != (SLOT_W+1)'(IQ_DEPTH);
  assign alloc_slot  = tail;
  assign queue_count = count;

  assign second = head + 1'b1;
  assign pops   = 2'(queue_load) + 2'(skip);

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + SLOT_W'(pops);
      tail  <= tail + SLOT_W'(alloc_valid);
      count <= count + (SLOT_W+1)'(alloc_valid) - (SLOT_W+1)'(pops);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid)
      slot_word[tail] <= alloc_word;
  end

  assign held_word = slot_word[held_slot];

  // ==========================================================================
  // Slot states
  // ==========================================================================
  // Each slot is decided by exactly one bank, so the decisions are ORed
  logic [IQ_DEPTH-1:0] decided;
  logic [IQ_DEPTH-1:0] decided_issue;
  logic [IQ_DEPTH-1:0] decided_epoch;

  always_comb begin
    decided       = '0;
    decided_issue = '0;
    decided_epoch = '0;
    for (int s = 0; s < IQ_DEPTH; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (decision_valid[b] && decision[b].slot == SLOT_W'(s)) begin
          decided[s]       = 1'b1;
          decided_issue[s] = decided_issue[s] | decision[b].issue;
          decided_epoch[s] = decided_epoch[s] | decision[b].epoch;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < IQ_DEPTH; s++)
        slot_state[s] <= SLOT_WAITING;
    end else begin
      for (int s = 0; s < IQ_DEPTH; s++) begin
        if (decided[s])
          slot_state[s] <= decided_issue[s] ? SLOT_ISSUE : SLOT_HELD;
        else if (held_done_valid && held_done_slot == SLOT_W'(s))
          slot_state[s] <= SLOT_COPIED;
        else if (direct_valid && direct_slot == SLOT_W'(s))
          slot_state[s] <= SLOT_ISSUE;
        else if (alloc_valid && tail == SLOT_W'(s))
          slot_state[s] <= SLOT_WAITING;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < IQ_DEPTH; s++) begin
      if (decided[s])
        slot_epoch[s] <= decided_epoch[s];
      else if (direct_valid && direct_slot == SLOT_W'(s))
        slot_epoch[s] <= direct_epoch;
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  logic             buffer_valid [2];
  logic [CMD_W-1:0] buffer_word  [2];
  logic             buffer_epoch [2];
  logic             room;
  logic             head_issue;
  logic             load;
  logic [CMD_W-1:0] load_word;
  logic             load_epoch;
  logic             transfer;

  // Woken heads go first, so a queue head waits while one is offered. A held
  // slot is skipped in the same cycle as the slot behind it issues, so that
  // it leaves its issue cycle to the woken head that it later becomes.
  assign room        = !buffer_valid[1];
  assign head_issue  = count != '0 && slot_state[head] == SLOT_ISSUE;
  assign skip        = count != '0 && slot_state[head] == SLOT_COPIED;
  assign load_second = skip && count > (SLOT_W+1)'(1) && slot_state[second] == SLOT_ISSUE;
  assign wake_take   = wake_valid && room;
  assign queue_load  = room && !wake_valid && (head_issue || load_second);
  assign load        = wake_take || queue_load;

  always_comb begin
    if (wake_valid) begin
      load_word  = wake_word;
      load_epoch = wake_epoch;
    end else if (skip) begin
      load_word  = slot_word[second];
      load_epoch = slot_epoch[second];
    end else begin
      load_word  = slot_word[head];
      load_epoch = slot_epoch[head];
    end
  end

  assign iss_valid = buffer_valid[0];
  assign iss_data  = buffer_word[0];
  assign transfer  = iss_valid && iss_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid[0] <= 1'b0;
      buffer_valid[1] <= 1'b0;
    end else if (transfer) begin
      buffer_valid[0] <= buffer_valid[1] || load;
      buffer_valid[1] <= 1'b0;
    end else if (load) begin
      buffer_valid[0] <= 1'b1;
      buffer_valid[1] <= buffer_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && buffer_valid[1]) begin
      buffer_word[0]  <= buffer_word[1];
      buffer_epoch[0] <= buffer_epoch[1];
    end else if (load && (transfer || !buffer_valid[0])) begin
      buffer_word[0]  <= load_word;
      buffer_epoch[0] <= load_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (load && buffer_valid[0] && !transfer) begin
      buffer_word[1]  <= load_word;
      buffer_epoch[1] <= load_epoch;
    end
  end

  // ==========================================================================
  // Table write on transfer
  // ==========================================================================
  // An acquire is recorded with epoch 0, which its completion event carries
  always_ff @(posedge clk) begin
    if (rst)
      table_write_valid <= 1'b0;
    else
      table_write_valid <= transfer;
  end

  always_ff @(posedge clk) begin
    table_write_tag          <= cmd_tag(iss_data);
    table_write_rec.issued   <= now;
    table_write_rec.op_class <= cmd_class(iss_data);
    table_write_rec.epoch    <= buffer_epoch[0] && cmd_class(iss_data) != CLASS_ACQUIRE;
    table_write_rec.target   <= cmd_target(iss_data);
  end

  assign issued_pulse = table_write_valid;

  assign idle = count == '0 && !buffer_valid[0];

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(alloc_valid && !alloc_ready));
      assert (!(held_done_valid && slot_state[held_done_slot] != SLOT_HELD));
      assert (!(direct_valid && slot_state[direct_slot] != SLOT_HELD));
      for (int b = 0; b < BANKS; b++)
        assert (!(decision_valid[b] && slot_state[decision[b].slot] != SLOT_WAITING));
    end
  end

endmodule
