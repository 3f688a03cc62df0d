// ============================================================================
// mou_bank.sv              Counter bank: records, pipeline and decisions
// ============================================================================

module mou_bank
  import mou_pkg::*;
#(
  parameter int BANK    = 0,
  parameter int ENTRIES = 64
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [TIME_W-1:0]    now,
  output logic                 init_done,

  input  logic                 cmd_valid,
  input  bank_cmd_t            cmd,
  output logic                 cmd_pop,

  input  logic                 ack_valid,
  input  ack_info_t            ack,
  output logic                 ack_taken,

  input  logic                 update_valid,
  input  bank_update_t         update,
  output logic                 update_pop,

  input  logic [ENTRIES-1:0]   entry_empty,

  output logic                 decision_valid,
  output slot_decision_t       decision,

  output logic                 event_valid,
  output bank_event_t          event_word,
  input  logic                 event_taken,

  output logic                 return_valid,
  output logic [ENTRY_W-1:0]   return_entry,

  output logic                 cpl_valid,
  output cpl_info_t            cpl,
  input  logic                 cpl_taken,

  output logic                 idle
);

  localparam int SLOTS         = BANK_RECORDS;
  localparam int COMMAND_DEPTH = BANK_COMMANDS;
  localparam int UPDATE_DEPTH  = BANK_UPDATES;
  localparam int ENTRY_INDEX_W = $clog2(ENTRIES);
  localparam int SLOT_COUNT_W  = $clog2(SLOTS + 1);

  localparam counter_rec_t RESET_RECORD = '{entry: ENTRY_NONE, default: '0};

  typedef enum logic [1:0] {
    OP_COMMAND = 2'd0,
    OP_UPDATE  = 2'd1,
    OP_ACK     = 2'd2
  } op_kind_t;

  typedef struct packed {
    update_kind_t       kind;
    logic [ROW_W-1:0]   row;
    logic [ENTRY_W-1:0] entry;
    logic               epoch;
  } queued_update_t;

  // One operation in the pipeline. The entry field serves commands and
  // updates, the class field commands and acknowledgments.
  typedef struct packed {
    op_kind_t           kind;
    logic [ROW_W-1:0]   row;
    op_class_t          op_class;
    logic [ENTRY_W-1:0] entry;
    logic [SLOT_W-1:0]  slot;
    update_kind_t       update;
    logic               epoch;
  } bank_op_t;

  // ==========================================================================
  // Counter clear
  // ==========================================================================
  logic [ROW_W-1:0] clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_row <= clear_row + 1'b1;
      init_done <= (clear_row == '1);
    end
  end

  // ==========================================================================
  // Input queues
  // ==========================================================================
  logic           command_queued;
  bank_cmd_t      command_head;
  logic           update_queued;
  queued_update_t update_in;
  queued_update_t update_head;
  logic [UPDATE_DEPTH-1:0] update_held;
  queued_update_t          update_held_data [UPDATE_DEPTH];

  mou_bank_fifo #(
    .WIDTH ($bits(bank_cmd_t)),
    .DEPTH (COMMAND_DEPTH)
  ) u_command_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (cmd_valid),
    .push_data (cmd),
    .pop       (cmd_pop),
    .queued    (command_queued),
    .head_data (command_head),
    .held      (),
    .held_data ()
  );

  assign update_in.kind  = update.kind;
  assign update_in.row   = update.row;
  assign update_in.entry = update.entry;
  assign update_in.epoch = update.epoch;

  mou_bank_fifo #(
    .WIDTH ($bits(queued_update_t)),
    .DEPTH (UPDATE_DEPTH)
  ) u_update_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (update_valid),
    .push_data (update_in),
    .pop       (update_pop),
    .queued    (update_queued),
    .head_data (update_head),
    .held      (update_held),
    .held_data (update_held_data)
  );

  // ==========================================================================
  // Pipeline control
  // ==========================================================================
  logic             l_valid;
  bank_op_t         l_op;
  logic             d_valid;
  bank_op_t         d_op;
  logic [SLOTS-1:0] d_match;
  logic             x_valid;
  bank_op_t         x_op;
  logic [SLOTS-1:0] x_match;

  logic                    l_open;
  logic                    l_move;
  logic                    l_read;
  logic                    l_near;
  logic [SLOTS-1:0]        l_match;
  logic                    d_open;
  logic                    d_move;
  logic                    x_open;
  logic                    x_done;
  logic [SLOTS-1:0]        x_slot;
  logic [SLOT_COUNT_W-1:0] queue_count;
  logic                    queue_room;

  // Every X operation needs the event register empty at the start of the
  // cycle, so the stall never depends on the result of X.
  assign x_done = x_valid && !event_valid;
  assign x_open = !x_valid || x_done;
  assign d_move = d_valid && x_open;
  assign d_open = !d_valid || d_move;

  // L may enter D while the queued records and the operations in D and X
  // fill the queue, with no record kept for the operation itself. A stalled
  // L leaves the SRAM port to the queue, which then writes back a record
  // unless L, D and X hold them all, and an operation holding a record takes
  // no new one, so X never allocates into a full queue. The sum reaches
  // SLOTS + 1, which must fit in SLOT_COUNT_W bits.
  assign queue_room = (queue_count + SLOT_COUNT_W'(d_valid) + SLOT_COUNT_W'(x_valid)) <= SLOT_COUNT_W'(SLOTS);
  assign l_move     = l_valid && d_open && queue_room;
  assign l_open     = !l_valid || l_move;

  // ==========================================================================
  // Selection into L
  // ==========================================================================
  // Queued updates go first, then queued commands, then the acknowledgment.
  // An update or command arriving in this cycle yields to a waiting
  // acknowledgment and is queued, so ack_taken depends on registers only.
  logic     ack_ready;
  logic     select_update;
  logic     select_command;
  logic     select_ack;
  bank_op_t next_op;

  assign ack_ready      = ack_valid && !cpl_valid;
  assign select_update  = update_queued || (!command_queued && !ack_ready && update_valid);
  assign select_command = !update_queued && (command_queued || (!ack_ready && !update_valid && cmd_valid));
  assign select_ack     = !update_queued && !command_queued && ack_ready;

  assign update_pop = l_open && select_update;
  assign cmd_pop    = l_open && select_command;
  assign ack_taken  = l_open && select_ack;

  always_comb begin
    if (select_update) begin
      next_op.kind = OP_UPDATE;
      next_op.row  = update_head.row;
    end else if (select_command) begin
      next_op.kind = OP_COMMAND;
      next_op.row  = command_head.row;
    end else begin
      next_op.kind = OP_ACK;
      next_op.row  = target_row(ack.target);
    end
    next_op.op_class = select_command ? command_head.op_class : ack.op_class;
    next_op.entry    = select_update ? update_head.entry : command_head.entry;
    next_op.slot     = command_head.slot;
    next_op.update   = update_head.kind;
    next_op.epoch    = select_update ? update_head.epoch : ack.epoch;
  end

  // ==========================================================================
  // L: update-queue lookup, SRAM read on a miss
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      l_valid <= 1'b0;
    end else if (l_open) begin
      l_valid <= select_update || select_command || select_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (l_open) begin
      l_op <= next_op;
    end
  end

  // A row still in D or X will be in the update queue before this
  // operation reaches X, so it needs no read.
  assign l_near = (d_valid && d_op.row == l_op.row) || (x_valid && x_op.row == l_op.row);
  assign l_read = l_move && !(|l_match) && !l_near;

  // ==========================================================================
  // SRAM port: counter clear, read, or write-back
  // ==========================================================================
  logic               sram_enable;
  logic               sram_write;
  logic [ROW_W-1:0]   sram_addr;
  counter_rec_t       sram_wdata;
  logic [31:0]        sram_rdata;
  logic               drain_enable;
  logic               drain_valid;
  logic [ROW_W-1:0]   drain_row;
  counter_rec_t       drain_rec;

  assign drain_enable = init_done && !l_read;

  always_comb begin
    sram_enable = 1'b0;
    sram_write  = 1'b0;
    sram_addr   = l_op.row;
    sram_wdata  = drain_rec;
    if (!init_done) begin
      sram_enable = 1'b1;
      sram_write  = 1'b1;
      sram_addr   = clear_row;
      sram_wdata  = RESET_RECORD;
    end else if (l_read) begin
      sram_enable = 1'b1;
    end else if (drain_valid) begin
      sram_enable = 1'b1;
      sram_write  = 1'b1;
      sram_addr   = drain_row;
    end
  end

  mou_sram_256x32 u_ram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // ==========================================================================
  // D: SRAM data registered
  // ==========================================================================
  logic         read_issued;
  counter_rec_t d_data;
  counter_rec_t x_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= l_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      d_data <= sram_rdata;
    end
  end

  // A slot written by X in the cycle that an operation moves on is not in
  // its lookup yet, so the write slot is added when the rows match.
  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else if (l_move) begin
      d_valid <= 1'b1;
    end else if (d_move) begin
      d_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (l_move) begin
      d_op    <= l_op;
      d_match <= l_match | ((x_done && x_op.row == l_op.row) ? x_slot : '0);
    end
  end

  // X keeps its own copy of the SRAM data, because the next read lands in
  // D while X may still be stalled.
  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
    end else if (d_move) begin
      x_valid <= 1'b1;
    end else if (x_done) begin
      x_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (d_move) begin
      x_op    <= d_op;
      x_match <= d_match | ((x_done && x_op.row == d_op.row) ? x_slot : '0);
      x_data  <= read_issued ? counter_rec_t'(sram_rdata) : d_data;
    end
  end

  // ==========================================================================
  // Update queue
  // ==========================================================================
  logic [SLOTS-1:0] pinned;
  logic [SLOTS-1:0] free_slot;
  counter_rec_t     queue_rec;
  counter_rec_t     result;
  logic             queue_empty;
  logic             has_slot;

  // Slots that an operation in the pipeline will read stay in the queue.
  assign pinned = (l_valid ? l_match : '0) | (d_valid ? d_match : '0) | (x_valid ? x_match : '0);

  assign has_slot = |x_match;
  assign x_slot   = has_slot ? x_match : free_slot;

  mou_bank_queue #(
    .SLOTS (SLOTS)
  ) u_queue (
    .clk          (clk),
    .rst          (rst),
    .lookup_row   (l_op.row),
    .lookup_hit   (l_match),
    .read_slot    (x_match),
    .read_rec     (queue_rec),
    .free_slot    (free_slot),
    .write_valid  (x_done),
    .write_slot   (x_slot),
    .write_row    (x_op.row),
    .write_rec    (result),
    .pinned       (pinned),
    .drain_enable (drain_enable),
    .drain_valid  (drain_valid),
    .drain_row    (drain_row),
    .drain_rec    (drain_rec),
    .count        (queue_count),
    .empty        (queue_empty)
  );

  // ==========================================================================
  // X: forward-compare, increment or decrement, zero test, decision
  // ==========================================================================
  counter_rec_t       record;
  logic               is_command;
  logic               is_update;
  logic               is_ack;
  logic               is_close;
  logic               entry_none;
  logic [COUNT_W-1:0] open_count;
  logic [COUNT_W-1:0] closed_count;
  logic               command_issue;
  logic               command_new;
  logic               flip;
  logic               next_epoch;
  logic               increment;
  logic               count_epoch;
  logic               decrement;
  logic               clear_before;
  logic [COUNT_W-1:0] later_count;
  logic               later_decrement;
  logic               later_zero;
  logic               clear_after;
  logic               wake;
  logic               acquire_answered;
  logic               later_update;
  logic               free;
  logic               has_event;
  bank_event_t        next_event;

  assign record = has_slot ? queue_rec : x_data;

  assign is_command = (x_op.kind == OP_COMMAND);
  assign is_update  = (x_op.kind == OP_UPDATE);
  assign is_ack     = (x_op.kind == OP_ACK);
  assign is_close   = is_update && (x_op.update == UPDATE_CLOSE);

  assign entry_none   = (record.entry == ENTRY_NONE);
  assign open_count   = record.epoch ? record.count1 : record.count0;
  assign closed_count = record.epoch ? record.count0 : record.count1;

  // commands
  assign command_issue = entry_none && !record.acquire &&
                         (x_op.op_class != CLASS_RELEASE || open_count == '0);
  assign command_new   = entry_none && !command_issue;

  // counts
  assign flip       = (is_command && entry_none && x_op.op_class == CLASS_RELEASE) || is_close;
  assign next_epoch = record.epoch ^ flip;
  assign increment  = (is_command && command_issue && x_op.op_class != CLASS_ACQUIRE) ||
                      (is_update && (x_op.update == UPDATE_COUNT || x_op.update == UPDATE_RELEASE));
  assign decrement  = is_ack && (x_op.op_class != CLASS_ACQUIRE);

  // A COUNT counts in the epoch that it carries. That is the open one, or the
  // next one for a write that passed a release whose CLOSE is still on the way.
  assign count_epoch = (is_update && x_op.update == UPDATE_COUNT) ? x_op.epoch : next_epoch;

  always_comb begin
    result       = record;
    result.epoch = next_epoch;

    if (increment && !count_epoch) begin
      result.count0 = record.count0 + 1'b1;
    end
    if (increment && count_epoch) begin
      result.count1 = record.count1 + 1'b1;
    end
    if (decrement && !x_op.epoch) begin
      result.count0 = record.count0 - 1'b1;
    end
    if (decrement && x_op.epoch) begin
      result.count1 = record.count1 - 1'b1;
    end

    if (is_command && command_issue && x_op.op_class == CLASS_ACQUIRE) begin
      result.acquire = 1'b1;
    end
    if (is_update && x_op.update == UPDATE_ACQUIRE) begin
      result.acquire = 1'b1;
    end
    if (is_ack && x_op.op_class == CLASS_ACQUIRE) begin
      result.acquire = 1'b0;
    end

    if (is_command && command_new && x_op.op_class == CLASS_RELEASE) begin
      result.closing = 1'b1;
    end
    if (is_close) begin
      result.closing = 1'b1;
    end
    if (is_update && x_op.update == UPDATE_RELEASE) begin
      result.closing = 1'b0;
    end

    if (is_command && command_new) begin
      result.entry = x_op.entry;
    end
    if (free) begin
      result.entry = ENTRY_NONE;
    end
  end

  // Zero test of the closed count after the operation, taken from the
  // count before it so that it runs beside the adders, not after them.
  assign clear_before    = !record.acquire && (!record.closing || closed_count == '0);
  assign later_count     = next_epoch ? record.count0 : record.count1;
  assign later_decrement = decrement && (x_op.epoch != next_epoch);
  assign later_zero      = later_decrement ? (later_count == COUNT_W'(1)) : (later_count == '0);
  assign clear_after     = !result.acquire && (!result.closing || later_zero);

  // The vector is padded to a power of two, so that no index reads past it
  logic [(2**ENTRY_INDEX_W)-1:0] empty_padded;

  assign empty_padded = {{((2**ENTRY_INDEX_W)-ENTRIES){1'b0}}, entry_empty};

  // An entry that issued two words in quick succession has two updates on
  // the way, and only the last of them may free it.
  always_comb begin
    later_update = update_valid && (update.entry == x_op.entry);
    for (int slot = 0; slot < UPDATE_DEPTH; slot++) begin
      if (update_held[slot] && update_held_data[slot].entry == x_op.entry) begin
        later_update = 1'b1;
      end
    end
    if (l_valid && l_op.kind == OP_UPDATE && l_op.entry == x_op.entry) begin
      later_update = 1'b1;
    end
    if (d_valid && d_op.kind == OP_UPDATE && d_op.entry == x_op.entry) begin
      later_update = 1'b1;
    end
  end

  // events
  assign acquire_answered = is_ack && (x_op.op_class == CLASS_ACQUIRE) && !entry_none && !clear_after;
  assign wake      = !entry_none && clear_after && (!clear_before || is_close);
  assign free      = is_update && empty_padded[x_op.entry[ENTRY_INDEX_W-1:0]] && !later_update;
  assign has_event = is_command ? !command_issue : (free || wake || acquire_answered);

  always_comb begin
    if (is_command) begin
      next_event.kind = entry_none ? EVENT_NEW : EVENT_FORWARD;
    end else begin
      next_event.kind = free ? EVENT_FREE : EVENT_WAKE;
    end
    next_event.entry    = (is_command && entry_none) ? x_op.entry : record.entry;
    next_event.slot     = x_op.slot;
    next_event.op_class = x_op.op_class;
    next_event.epoch    = next_epoch;
    next_event.blocked  = is_command ? record.acquire : acquire_answered;
  end

  // ==========================================================================
  // Decision, return and event registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
      return_valid   <= 1'b0;
    end else begin
      decision_valid <= x_done && is_command;
      return_valid   <= x_done && is_command && !command_new;
    end
  end

  always_ff @(posedge clk) begin
    decision.slot  <= x_op.slot;
    decision.issue <= command_issue;
    decision.epoch <= next_epoch;
    return_entry   <= x_op.entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else if (x_done && has_event) begin
      event_valid <= 1'b1;
    end else if (event_taken) begin
      event_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (x_done && has_event) begin
      event_word <= next_event;
    end
  end

  // ==========================================================================
  // Completion register
  // ==========================================================================
  // The acknowledgment is committed when it enters L, so its completion
  // leaves at once, stamped with its latency. An acquire carries epoch 0 in
  // its completion.
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
    end else if (ack_taken) begin
      cpl_valid <= 1'b1;
    end else if (cpl_taken) begin
      cpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_taken) begin
      cpl.tag      <= ack.tag;
      cpl.op_class <= ack.op_class;
      cpl.target   <= ack.target;
      cpl.epoch    <= ack.epoch && (ack.op_class != CLASS_ACQUIRE);
      cpl.latency  <= now - ack.issued;
    end
  end

  assign idle = !command_queued && !update_queued && !l_valid && !d_valid && !x_valid &&
                queue_empty && !event_valid && !cpl_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst && x_done) begin
      assert (!(decrement && !x_op.epoch && record.count0 == '0));
      assert (!(decrement && x_op.epoch && record.count1 == '0));
      assert (result.count0 <= COUNT_W'(TAGS));
      assert (result.count1 <= COUNT_W'(TAGS));
      assert (!(is_close && record.closing));
      assert (!(is_update && record.entry != x_op.entry));
      assert (!(result.entry == ENTRY_NONE && result.closing));
      assert (!(free && wake));
      assert (!(increment && count_epoch != next_epoch && record.closing));
      assert (!(free && acquire_answered));
      assert (has_slot || free_slot != '0);
    end
    if (!rst && x_valid) begin
      assert ((x_match & (x_match - 1'b1)) == '0);
    end
    if (!rst && event_valid && event_word.kind == EVENT_FORWARD) begin
      assert (event_word.entry != ENTRY_NONE);
    end
    if (!rst && ack_valid) begin
      assert (target_bank(ack.target) == BANK_W'(BANK));
    end
    if (!rst && cmd_valid) begin
      assert (cmd.op_class != CLASS_ILLEGAL);
    end
  end

endmodule
