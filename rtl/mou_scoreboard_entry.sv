// ============================================================================
// mou_scoreboard_entry.sv  One wakeup entry: head, state and follower list
// ============================================================================

module mou_scoreboard_entry
  import mou_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                create,
  input  logic [BANK_W-1:0]   create_bank,
  input  logic                create_epoch,
  input  logic                create_blocked,
  input  logic                forward_hold,
  input  logic                passing_hold,
  input  logic                passing_acquire,
  input  logic                forward_head,
  input  op_class_t           forward_class,
  input  logic                forward_append,
  input  logic [DESC_W-1:0]   append_slot,
  input  logic                wake,
  input  logic                wake_epoch,
  input  logic                wake_blocked,

  input  logic                issue,
  input  logic                close_sent,

  input  logic                pop,
  input  logic                pop_last,
  input  logic [DESC_W-1:0]   pop_next,
  input  logic                load,
  input  logic [CMD_W-1:0]    load_word,

  output logic [CMD_W-1:0]    head_word,
  output logic [BANK_W-1:0]   bank,
  output logic                epoch,
  output logic                candidate,
  output logic                close_wanted,
  output logic                blocked,
  output logic                busy,
  output logic                passing,
  output logic                vacant,
  output logic                passing_epoch,
  output logic                settling,
  output logic                list_valid,
  output logic [DESC_W-1:0]   list_head,
  output logic [DESC_W-1:0]   list_tail,
  output logic                empty
);

  typedef enum logic [1:0] {
    HEAD_NONE  = 2'd0,
    HEAD_CLOSE = 2'd1,
    HEAD_WAIT  = 2'd2,
    HEAD_READY = 2'd3
  } head_state_t;

  // A release head first sends CLOSE; any other head waits while an acquire
  // is outstanding
  function automatic head_state_t judge(input op_class_t op_class, input logic waits);
    if (op_class == CLASS_RELEASE)
      return HEAD_CLOSE;
    if (waits)
      return HEAD_WAIT;
    return HEAD_READY;
  endfunction

  head_state_t       state;
  head_state_t       state_next;
  logic              woken;
  logic              acquire;
  logic              acquire_next;
  logic              promoting;
  logic              promoting_next;
  logic              list_valid_next;
  logic [DESC_W-1:0] list_head_next;
  logic [DESC_W-1:0] list_tail_next;
  logic              empty_next;

  // A wake in this cycle already ends the acquire
  assign blocked = acquire && !wake;

  // A wake sent before the bank applied this entry's CLOSE carries the old
  // epoch, and a blocked wake only reports the acquire's response while the
  // closed epoch still drains. Both end the acquire but release no head.
  assign woken = wake && !wake_blocked && (cmd_class(head_word) != CLASS_RELEASE || wake_epoch == epoch);

  // ==========================================================================
  // Next state
  // ==========================================================================
  always_comb begin
    state_next = state;
    if (woken && state == HEAD_WAIT)
      state_next = HEAD_READY;
    if (close_sent)
      state_next = HEAD_WAIT;
    if (issue)
      state_next = HEAD_NONE;
    if (create)
      state_next = HEAD_WAIT;
    if (forward_head)
      state_next = judge(forward_class, blocked);
    if (load)
      state_next = judge(cmd_class(load_word), blocked);
  end

  always_comb begin
    acquire_next = acquire;
    if (wake)
      acquire_next = 1'b0;
    if ((issue && cmd_class(head_word) == CLASS_ACQUIRE) || passing_acquire)
      acquire_next = 1'b1;
    if (create)
      acquire_next = create_blocked;
  end

  always_comb begin
    promoting_next = promoting;
    if (issue && list_valid)
      promoting_next = 1'b1;
    if (load)
      promoting_next = 1'b0;
  end

  // Follower list
  always_comb begin
    list_valid_next = list_valid;
    list_head_next  = list_head;
    list_tail_next  = list_tail;
    if (pop && pop_last)
      list_valid_next = 1'b0;
    if (pop && !pop_last)
      list_head_next = pop_next;
    if (forward_append) begin
      list_tail_next = append_slot;
      if (!list_valid_next) begin
        list_head_next  = append_slot;
        list_valid_next = 1'b1;
      end
    end
  end

  assign empty_next = state_next == HEAD_NONE && !list_valid_next && !promoting_next && !forward_hold && !passing_hold;

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= HEAD_NONE;
      acquire    <= 1'b0;
      promoting  <= 1'b0;
      list_valid <= 1'b0;
      empty      <= 1'b1;
      epoch      <= 1'b0;
    end else begin
      state      <= state_next;
      acquire    <= acquire_next;
      promoting  <= promoting_next;
      list_valid <= list_valid_next;
      empty      <= empty_next;
      if (create)
        epoch <= create_epoch;
      else if (close_sent)
        epoch <= !epoch;
    end
  end

  // List pointers and the bank are read only while the entry holds them
  always_ff @(posedge clk) begin
    list_head <= list_head_next;
    list_tail <= list_tail_next;
    if (create)
      bank <= create_bank;
  end

  always_ff @(posedge clk) begin
    if (create || forward_head || load)
      head_word <= load_word;
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  assign candidate    = state == HEAD_READY || state == HEAD_CLOSE;
  assign close_wanted = state == HEAD_CLOSE;
  assign busy         = state != HEAD_NONE || list_valid || promoting;

  // A relaxed write forwarded now issues at once as a one-off operation
  // behind a release head with no followers, in the epoch that the release
  // opens. A relaxed write or an acquire forwarded to an emptied entry does so
  // too, so that it cannot pass an earlier one-off write of its target, which
  // issues from the issue queue. A ready head that is not a release has not
  // issued yet, so a write behind it is held. A follower still on its way to
  // the head is judged once it is there.
  assign vacant        = state == HEAD_NONE && !list_valid && !promoting && !blocked;
  assign passing       = state != HEAD_NONE && !list_valid && !promoting && !blocked &&
                         cmd_class(head_word) == CLASS_RELEASE;
  assign passing_epoch = epoch ^ (state == HEAD_CLOSE);
  assign settling      = promoting && !blocked && (!list_valid || list_head == list_tail);

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(woken && state == HEAD_READY));
      assert (!(issue && state != HEAD_READY));
      assert (!(close_sent && state != HEAD_CLOSE));
      assert (!(create && busy));
      assert (!(forward_head && busy));
      assert (!(load && (!promoting || state != HEAD_NONE)));
      assert (!(pop && !list_valid));
    end
  end

endmodule
