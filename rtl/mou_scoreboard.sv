// ============================================================================
// mou_scoreboard.sv        Wakeup scoreboard of held heads
// ============================================================================

module mou_scoreboard
  import mou_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [BANKS-1:0]     event_valid,
  input  bank_event_t          event_word [BANKS],
  output logic [BANKS-1:0]     event_taken,

  input  logic [BANKS-1:0]     return_valid,
  input  logic [ENTRY_W-1:0]   return_entry [BANKS],

  output logic                 pool_valid,
  output logic                 pool_spare,
  output logic [ENTRY_W-1:0]   pool_entry,
  input  logic                 pool_take,

  output logic [ENTRIES-1:0]   entry_empty,

  output logic [SLOT_W-1:0]    held_slot,
  input  logic [CMD_W-1:0]     held_word,
  output logic                 held_done_valid,
  output logic [SLOT_W-1:0]    held_done_slot,

  output logic                 direct_valid,
  output logic [SLOT_W-1:0]    direct_slot,
  output logic                 direct_epoch,

  output logic [BANKS-1:0]     update_valid,
  output bank_update_t         update_word,
  input  logic [BANKS-1:0]     update_pop,

  output logic                 wake_valid,
  output logic [CMD_W-1:0]     wake_word,
  output logic                 wake_epoch,
  input  logic                 wake_take,

  input  logic                 desc_alloc_valid,
  input  logic [DESC_W-1:0]    desc_alloc_slot,
  output logic                 desc_alloc_take,
  output logic                 desc_free_valid,
  output logic [DESC_W-1:0]    desc_free_slot,
  output logic                 desc_write_valid,
  output logic [DESC_W-1:0]    desc_write_slot,
  output logic [CMD_W-1:0]     desc_write_word,
  output logic                 desc_read_valid,
  output logic [DESC_W-1:0]    desc_read_slot,
  input  logic                 desc_read_accept,
  input  logic [CMD_W-1:0]     desc_read_word,
  output logic                 link_write_valid,
  output logic [DESC_W-1:0]    link_write_slot,
  output logic [DESC_W-1:0]    link_write_next,
  output logic [DESC_W-1:0]    link_read_slot,
  input  logic [DESC_W-1:0]    link_read_next,

  output logic                 held_pulse,
  output logic [ENTRY_W:0]     entries_used,
  output logic                 idle
);

  localparam int EVENT_BITS   = $bits(bank_event_t);
  localparam int UPDATE_DEPTH = BANK_UPDATES;
  localparam int CREDIT_W     = 3;

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [CMD_W-1:0]   head_word [ENTRIES];
  logic [BANK_W-1:0]  entry_bank [ENTRIES];
  logic [DESC_W-1:0]  list_head [ENTRIES];
  logic [DESC_W-1:0]  list_tail [ENTRIES];
  logic [ENTRIES-1:0] entry_epoch;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] close_wanted;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] passing;
  logic [ENTRIES-1:0] vacant;
  logic [ENTRIES-1:0] passing_epoch;
  logic [ENTRIES-1:0] settling;
  logic [ENTRIES-1:0] list_valid;

  logic [ENTRIES-1:0] forward_hold;
  logic [ENTRIES-1:0] passing_hold;
  logic [ENTRIES-1:0] wake_hit;
  logic [ENTRIES-1:0] wake_hit_epoch;
  logic [ENTRIES-1:0] wake_hit_blocked;
  logic [ENTRIES-1:0] free_hit;
  logic [ENTRIES-1:0] back_hit;
  logic [ENTRIES-1:0] stage_select;
  logic [ENTRIES-1:0] select;
  logic [ENTRIES-1:0] pop_select;
  logic [ENTRIES-1:0] load_select;

  logic               do_create;
  logic               do_head;
  logic               do_oneoff;
  logic               do_append;
  logic               issue_fire;
  logic               close_fire;
  logic               promote_pop;
  logic               pop_last;
  logic [DESC_W-1:0]  pop_next;
  logic               load_valid;
  logic [CMD_W-1:0]   head_load_word;

  logic               stage_valid;
  logic               stage_forward;
  logic [ENTRY_W-1:0] stage_entry;
  logic [SLOT_W-1:0]  stage_slot;
  op_class_t          stage_class;
  logic               stage_epoch;
  logic               stage_blocked;
  logic [BANK_W-1:0]  stage_bank;

  logic [IQ_DEPTH-1:0] oneoff_valid;
  logic [IQ_DEPTH-1:0] oneoff_pick;
  logic [ENTRIES-1:0]  oneoff_pending;
  logic                oneoff_fire;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    mou_scoreboard_entry u_entry (
      .clk            (clk),
      .rst            (rst),
      .create         (do_create && stage_select[e]),
      .create_bank    (stage_bank),
      .create_epoch   (stage_epoch),
      .create_blocked (stage_blocked),
      .forward_hold   (forward_hold[e]),
      .passing_hold   (passing_hold[e]),
      .passing_acquire (do_oneoff && stage_select[e] && stage_class == CLASS_ACQUIRE),
      .forward_head   (do_head && stage_select[e]),
      .forward_class  (stage_class),
      .forward_append (do_append && stage_select[e]),
      .append_slot    (desc_alloc_slot),
      .wake           (wake_hit[e]),
      .wake_epoch     (wake_hit_epoch[e]),
      .wake_blocked   (wake_hit_blocked[e]),
      .issue          (issue_fire && select[e]),
      .close_sent     (close_fire && select[e]),
      .pop            (promote_pop && pop_select[e]),
      .pop_last       (pop_last),
      .pop_next       (pop_next),
      .load           (load_select[e]),
      .load_word      (head_load_word),
      .head_word      (head_word[e]),
      .bank           (entry_bank[e]),
      .epoch          (entry_epoch[e]),
      .candidate      (candidate[e]),
      .close_wanted   (close_wanted[e]),
      .blocked        (blocked[e]),
      .busy           (busy[e]),
      .passing        (passing[e]),
      .vacant         (vacant[e]),
      .passing_epoch  (passing_epoch[e]),
      .settling       (settling[e]),
      .list_valid     (list_valid[e]),
      .list_head      (list_head[e]),
      .list_tail      (list_tail[e]),
      .empty          (entry_empty[e])
    );
  end

  // ==========================================================================
  // Event intake
  // ==========================================================================
  // WAKE and FREE are taken from every bank in every cycle. NEW and FORWARD
  // take turns, one per cycle, into the stage that reads the held word. A
  // WAKE carries the open epoch of the record that sent it.
  logic [BANKS-1:0]      order_request;
  logic [BANKS-1:0]      notice;
  logic [BANKS-1:0]      order_grant;
  logic [BANKS-1:0]      order_last;
  logic                  order_take;
  logic [EVENT_BITS-1:0] order_bits;
  bank_event_t           order_event;
  logic [BANK_W-1:0]     order_bank;
  logic                  stage_stall;
  logic                  stage_done;
  logic                  notice_hold;

  for (genvar b = 0; b < BANKS; b++) begin : g_intake
    assign order_request[b] = event_valid[b] && (event_word[b].kind == EVENT_NEW || event_word[b].kind == EVENT_FORWARD);
    assign notice[b]        = event_valid[b] && !order_request[b];
  end

  mou_scoreboard_pick #(
    .WIDTH (BANKS)
  ) u_order_pick (
    .request (order_request),
    .last    (order_last),
    .grant   (order_grant)
  );

  always_comb begin
    order_bits = '0;
    order_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      order_bits = order_bits | ({EVENT_BITS{order_grant[b]}} & event_word[b]);
      order_bank = order_bank | (order_grant[b] ? BANK_W'(b) : '0);
    end
  end

  // A WAKE may not pass a NEW that waits in the stage for the head-load bus,
  // so notices stay in the bank registers for that cycle.
  assign notice_hold = stage_stall && !stage_forward;
  assign order_event = bank_event_t'(order_bits);
  assign order_take  = |order_request && !stage_stall;
  assign event_taken = (notice_hold ? '0 : notice) | (order_take ? order_grant : '0);

  always_ff @(posedge clk) begin
    if (rst)
      order_last <= {1'b1, {(BANKS-1){1'b0}}};
    else if (order_take)
      order_last <= order_grant;
  end

  // A FORWARD keeps its entry from reading empty from the edge that takes it,
  // and a one-off operation until its update is on the way to the bank, so
  // that the bank frees the entry only with the last of its updates
  for (genvar e = 0; e < ENTRIES; e++) begin : g_hold
    assign forward_hold[e] = (order_take && order_event.kind == EVENT_FORWARD && order_event.entry == ENTRY_W'(e)) ||
                             (stage_stall && stage_select[e]);
    assign passing_hold[e] = (do_oneoff && stage_select[e]) || oneoff_pending[e];
  end

  // ==========================================================================
  // NEW and FORWARD stage
  // ==========================================================================
  logic               stage_busy;
  logic               stage_passing;
  logic               stage_settling;
  logic               stage_passing_epoch;
  logic               stage_list;
  logic               stage_waits;
  logic [DESC_W-1:0]  stage_tail;
  logic [BANK_W-1:0]  stage_entry_bank;
  logic               stage_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid   <= 1'b0;
      stage_forward <= 1'b0;
      stage_entry   <= '0;
      stage_slot    <= '0;
      stage_class   <= CLASS_RELAXED;
      stage_epoch   <= 1'b0;
      stage_blocked <= 1'b0;
      stage_bank    <= '0;
    end else if (order_take) begin
      stage_valid   <= 1'b1;
      stage_forward <= order_event.kind == EVENT_FORWARD;
      stage_entry   <= order_event.entry;
      stage_slot    <= order_event.slot;
      stage_class   <= order_event.op_class;
      stage_epoch   <= order_event.epoch;
      stage_blocked <= order_event.blocked;
      stage_bank    <= order_bank;
    end else if (stage_done) begin
      stage_valid   <= 1'b0;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_stage_select
    assign stage_select[e] = stage_valid && stage_entry == ENTRY_W'(e);
  end

  always_comb begin
    stage_tail        = '0;
    stage_entry_bank  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      stage_tail       = stage_tail | ({DESC_W{stage_select[e]}} & list_tail[e]);
      stage_entry_bank = stage_entry_bank | ({BANK_W{stage_select[e]}} & entry_bank[e]);
    end
  end

  assign stage_busy          = |(stage_select & busy);
  assign stage_passing       = (stage_class == CLASS_RELAXED && |(stage_select & (passing | vacant))) ||
                               (stage_class == CLASS_ACQUIRE && |(stage_select & vacant));
  assign stage_settling      = stage_class == CLASS_RELAXED && |(stage_select & settling);
  assign stage_passing_epoch = |(stage_select & passing_epoch);
  assign stage_list          = |(stage_select & list_valid);
  assign stage_waits         = |(stage_select & blocked);

  // A FORWARD waits for an offered descriptor slot whether or not it needs one.
  // Slots are reserved at acceptance, so the wait ends within two cycles.
  // Heads are loaded over one bus, so a new head also waits for a cycle in
  // which no follower is promoted. A relaxed write waits while the follower
  // ahead of it is promoted, which ends within a few cycles. Nothing here
  // waits for an update credit, because a bank returns credits only while
  // this stage takes its events.
  assign stage_wait  = stage_forward && stage_busy && stage_settling;
  assign stage_stall = stage_valid && ((stage_forward && !desc_alloc_valid) || (load_valid && (!stage_forward || !stage_busy)) || stage_wait);
  assign stage_done  = stage_valid && !stage_stall;

  assign head_load_word = load_valid ? desc_read_word : held_word;

  assign do_create = stage_done && !stage_forward;
  assign do_head   = stage_done && stage_forward && !stage_busy && !stage_passing;
  assign do_oneoff = stage_done && stage_forward && stage_passing;
  assign do_append = stage_done && stage_forward && stage_busy && !stage_passing;

  assign held_slot       = stage_slot;
  // A one-off write stays in its issue-queue slot and issues from there in
  // acceptance order, so it cannot pass an earlier write to its target that
  // the bank let issue at once.
  assign held_done_valid = stage_done && !do_oneoff;
  assign held_done_slot  = stage_slot;
  assign desc_alloc_take = do_append;

  // Follower write and link, registered toward the descriptor store
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write_valid <= 1'b0;
      link_write_valid <= 1'b0;
      desc_write_slot  <= '0;
      link_write_slot  <= '0;
      link_write_next  <= '0;
    end else begin
      desc_write_valid <= do_append;
      link_write_valid <= do_append && stage_list;
      desc_write_slot  <= desc_alloc_slot;
      link_write_slot  <= stage_tail;
      link_write_next  <= desc_alloc_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (do_append)
      desc_write_word <= held_word;
  end

  always_ff @(posedge clk) begin
    if (rst)
      held_pulse <= 1'b0;
    else
      held_pulse <= do_create || do_append || (do_head && (stage_class == CLASS_RELEASE || stage_waits));
  end

  // ==========================================================================
  // Wakes, frees and returned indices
  // ==========================================================================
  logic [BANKS-1:0]   notice_valid;
  logic [BANKS-1:0]   notice_wake;
  logic [BANKS-1:0]   notice_epoch;
  logic [BANKS-1:0]   notice_blocked;
  logic [ENTRY_W-1:0] notice_entry [BANKS];
  logic [BANKS-1:0]   back_valid;
  logic [ENTRY_W-1:0] back_entry [BANKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      notice_valid <= '0;
      back_valid   <= '0;
    end else begin
      notice_valid <= notice_hold ? '0 : notice;
      back_valid   <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      notice_wake[b]  <= event_word[b].kind == EVENT_WAKE;
      notice_epoch[b] <= event_word[b].epoch;
      notice_blocked[b] <= event_word[b].blocked;
      notice_entry[b] <= event_word[b].entry;
      back_entry[b]   <= return_entry[b];
    end
  end

  always_comb begin
    wake_hit       = '0;
    wake_hit_epoch = '0;
    wake_hit_blocked = '0;
    free_hit       = '0;
    back_hit       = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        wake_hit[e]       = wake_hit[e] | (notice_valid[b] && notice_wake[b] && notice_entry[b] == ENTRY_W'(e));
        wake_hit_epoch[e] = wake_hit_epoch[e] | (notice_valid[b] && notice_wake[b] && notice_epoch[b] && notice_entry[b] == ENTRY_W'(e));
        wake_hit_blocked[e] = wake_hit_blocked[e] | (notice_valid[b] && notice_wake[b] && notice_blocked[b] && notice_entry[b] == ENTRY_W'(e));
        free_hit[e] = free_hit[e] | (notice_valid[b] && !notice_wake[b] && notice_entry[b] == ENTRY_W'(e));
        back_hit[e] = back_hit[e] | (back_valid[b] && back_entry[b] == ENTRY_W'(e));
      end
    end
  end

  // ==========================================================================
  // Entry pool
  // ==========================================================================
  logic [ENTRIES-1:0] pool_free_map;
  logic               pool_all_free;

  // Another entry is free besides the one offered
  assign pool_spare = |pool_free_map;

  mou_scoreboard_pool #(
    .ENTRIES (ENTRIES)
  ) u_pool (
    .clk             (clk),
    .rst             (rst),
    .release_entries (free_hit | back_hit),
    .offer_valid     (pool_valid),
    .offer_entry     (pool_entry),
    .offer_take      (pool_take),
    .free_map        (pool_free_map),
    .used            (entries_used),
    .all_free        (pool_all_free)
  );

  // ==========================================================================
  // Issue selection
  // ==========================================================================
  // One ready or closing entry is picked per cycle and registered one-hot,
  // and its head word is read out in the next cycle
  logic               select_valid;
  logic               select_done;
  logic [ENTRIES-1:0] pick_request;
  logic [ENTRIES-1:0] pick;

  assign pick_request = candidate & ~(select_valid ? select : '0);

  mou_scoreboard_pick #(
    .WIDTH (ENTRIES)
  ) u_issue_pick (
    .request (pick_request),
    .last    (select),
    .grant   (pick)
  );

  // select keeps the last pick while no entry is selected, for the rotation
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select       <= {1'b1, {(ENTRIES-1){1'b0}}};
    end else if (!select_valid || select_done) begin
      select_valid <= |pick_request;
      if (|pick_request)
        select <= pick;
    end
  end

  // ==========================================================================
  // Head read-out and update port
  // ==========================================================================
  logic [CMD_W-1:0]    select_word;
  logic [BANK_W-1:0]   select_bank;
  logic [DESC_W-1:0]   select_list_head;
  logic [ENTRY_W-1:0]  select_index;
  logic                select_epoch;
  logic                select_close;
  logic                select_list;
  logic                select_blocked;
  logic                present;
  logic [BANK_W-1:0]   out_bank;
  logic                credit_head;
  logic                close_held;
  logic                head_first;
  logic                oneoff_waited;
  logic [SLOT_W-1:0]   fire_slot;
  logic [ENTRY_W-1:0]  fire_entry;
  logic [BANK_W-1:0]   fire_bank;
  logic [ROW_W-1:0]    fire_row;
  logic                fire_epoch;
  logic                fire_acquire;
  logic                promote_full;
  logic                wake_fire;
  logic                update_fire;
  op_class_t           wake_class;
  update_kind_t        update_kind;
  logic [CREDIT_W-1:0] credit [BANKS];

  always_comb begin
    select_word      = '0;
    select_bank      = '0;
    select_list_head = '0;
    select_index     = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      select_word      = select_word | ({CMD_W{select[e]}} & head_word[e]);
      select_bank      = select_bank | ({BANK_W{select[e]}} & entry_bank[e]);
      select_list_head = select_list_head | ({DESC_W{select[e]}} & list_head[e]);
      select_index     = select_index | (select[e] ? ENTRY_W'(e) : '0);
    end
  end

  assign select_epoch   = |(select & entry_epoch);
  assign select_close   = |(select & close_wanted);
  assign select_list    = |(select & list_valid);

  // An entry that the NEW and FORWARD stage changes in this cycle waits a
  // cycle. A write that issues at once leaves the entry as it is.
  assign select_blocked = |(select & stage_select) && !(stage_forward && stage_passing);
  assign present        = select_valid && !select_blocked;

  assign credit_head = credit[select_bank] != '0;

  // The selected head has the update port first, unless a one-off operation
  // that had a credit lost it in the previous cycle, so that a woken head
  // keeps its bound and neither waits more than a cycle for the other. A
  // release sends no CLOSE while an ACQUIRE of its entry, or a COUNT in the
  // epoch that the CLOSE ends, waits to be sent, since the zero test must
  // see it. Writes that passed the release count in the next epoch and do
  // not delay it.
  assign head_first  = !oneoff_waited;
  assign wake_valid  = credit_head && !promote_full && present && !select_close && head_first;
  assign close_fire  = credit_head && present && select_close && head_first && !close_held;
  assign oneoff_fire = |oneoff_ready && !wake_valid && !close_fire;
  assign out_bank    = oneoff_fire ? fire_bank : select_bank;
  assign wake_fire   = wake_valid && wake_take;
  assign issue_fire  = wake_fire;
  assign update_fire = wake_fire || close_fire || oneoff_fire;
  assign select_done = issue_fire || close_fire;

  assign direct_valid = oneoff_fire;
  assign direct_slot  = fire_slot;
  assign direct_epoch = fire_epoch;

  // The completion of an acquire carries epoch 0
  assign wake_word  = select_word;
  assign wake_class = cmd_class(wake_word);
  assign wake_epoch = wake_class != CLASS_ACQUIRE && select_epoch;

  always_comb begin
    update_kind = UPDATE_COUNT;
    if (close_fire)
      update_kind = UPDATE_CLOSE;
    else if (oneoff_fire)
      update_kind = fire_acquire ? UPDATE_ACQUIRE : UPDATE_COUNT;
    else if (wake_class == CLASS_RELEASE)
      update_kind = UPDATE_RELEASE;
    else if (wake_class == CLASS_ACQUIRE)
      update_kind = UPDATE_ACQUIRE;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++)
        update_valid[b] <= update_fire && out_bank == BANK_W'(b);
    end
  end

  // CLOSE carries the epoch that it opens
  always_ff @(posedge clk) begin
    if (update_fire) begin
      update_word.kind  <= update_kind;
      update_word.row   <= oneoff_fire ? fire_row : target_row(cmd_target(wake_word));
      update_word.entry <= oneoff_fire ? fire_entry : select_index;
      update_word.epoch <= oneoff_fire ? fire_epoch : select_epoch ^ close_fire;
    end
  end

  // Update-queue credits
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    always_ff @(posedge clk) begin
      if (rst)
        credit[b] <= CREDIT_W'(UPDATE_DEPTH);
      else
        credit[b] <= credit[b] + CREDIT_W'(update_pop[b]) - CREDIT_W'(update_fire && out_bank == BANK_W'(b));
    end
  end

  // ==========================================================================
  // One-off operations
  // ==========================================================================
  // Each one-off operation waits for its update in the place of its
  // issue-queue slot, which stays held until the update leaves, so a place is
  // always free. A write behind a release that has yet to send its CLOSE is
  // counted in the epoch that the CLOSE opens, and its COUNT carries that
  // epoch. An acquire sends ACQUIRE and, as its completion does, carries
  // epoch 0.
  logic [ENTRY_W-1:0]  oneoff_entry [IQ_DEPTH];
  logic [BANK_W-1:0]   oneoff_bank [IQ_DEPTH];
  logic [ROW_W-1:0]    oneoff_row [IQ_DEPTH];
  logic [IQ_DEPTH-1:0] oneoff_epoch;
  logic [IQ_DEPTH-1:0] oneoff_acquire;
  logic [IQ_DEPTH-1:0] oneoff_ready;
  logic [IQ_DEPTH-1:0] oneoff_stays;
  logic [IQ_DEPTH-1:0] oneoff_last;
  logic [BANKS-1:0]    credit_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      oneoff_valid <= '0;
    end else begin
      for (int s = 0; s < IQ_DEPTH; s++) begin
        if (do_oneoff && stage_slot == SLOT_W'(s))
          oneoff_valid[s] <= 1'b1;
        else if (oneoff_fire && oneoff_pick[s])
          oneoff_valid[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < IQ_DEPTH; s++) begin
      if (do_oneoff && stage_slot == SLOT_W'(s)) begin
        oneoff_entry[s]   <= stage_entry;
        oneoff_bank[s]    <= stage_entry_bank;
        oneoff_row[s]     <= target_row(cmd_target(held_word));
        oneoff_epoch[s]   <= stage_passing_epoch && stage_class != CLASS_ACQUIRE;
        oneoff_acquire[s] <= stage_class == CLASS_ACQUIRE;
      end
    end
  end

  // Pick among the places whose bank has a credit
  for (genvar b = 0; b < BANKS; b++) begin : g_credit_free
    assign credit_free[b] = credit[b] != '0;
  end

  for (genvar s = 0; s < IQ_DEPTH; s++) begin : g_oneoff_ready
    assign oneoff_ready[s] = oneoff_valid[s] && credit_free[oneoff_bank[s]];
  end

  mou_scoreboard_pick #(
    .WIDTH (IQ_DEPTH)
  ) u_oneoff_pick (
    .request (oneoff_ready),
    .last    (oneoff_last),
    .grant   (oneoff_pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      oneoff_last   <= {1'b1, {(IQ_DEPTH-1){1'b0}}};
      oneoff_waited <= 1'b0;
    end else begin
      if (oneoff_fire)
        oneoff_last <= oneoff_pick;
      oneoff_waited <= |oneoff_ready && !oneoff_fire;
    end
  end

  always_comb begin
    fire_slot  = '0;
    fire_entry = '0;
    fire_bank  = '0;
    fire_row   = '0;
    for (int s = 0; s < IQ_DEPTH; s++) begin
      fire_slot  = fire_slot | (oneoff_pick[s] ? SLOT_W'(s) : '0);
      fire_entry = fire_entry | ({ENTRY_W{oneoff_pick[s]}} & oneoff_entry[s]);
      fire_bank  = fire_bank | ({BANK_W{oneoff_pick[s]}} & oneoff_bank[s]);
      fire_row   = fire_row | ({ROW_W{oneoff_pick[s]}} & oneoff_row[s]);
    end
  end

  assign fire_epoch   = |(oneoff_pick & oneoff_epoch);
  assign fire_acquire = |(oneoff_pick & oneoff_acquire);

  // Entries with a one-off update still to send
  assign oneoff_stays = oneoff_valid & ~(oneoff_fire ? oneoff_pick : '0);

  always_comb begin
    oneoff_pending = '0;
    close_held     = 1'b0;
    for (int s = 0; s < IQ_DEPTH; s++) begin
      for (int e = 0; e < ENTRIES; e++)
        oneoff_pending[e] = oneoff_pending[e] | (oneoff_stays[s] && oneoff_entry[s] == ENTRY_W'(e));
      close_held = close_held | (oneoff_valid[s] && oneoff_entry[s] == select_index &&
                                 (oneoff_acquire[s] || oneoff_epoch[s] == select_epoch));
    end
  end

  // ==========================================================================
  // Promotion of the first follower
  // ==========================================================================
  logic [1:0]         promote_valid;
  logic [ENTRY_W-1:0] promote_entry [2];
  logic [DESC_W-1:0]  promote_slot [2];
  logic               promote_push;
  logic [DESC_W-1:0]  pop_tail;
  logic [ENTRY_W-1:0] load_entry;

  assign promote_push = issue_fire && select_list;
  assign promote_pop  = promote_valid[0] && desc_read_accept;
  assign promote_full = promote_valid[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      promote_valid    <= '0;
      promote_entry[0] <= '0;
      promote_entry[1] <= '0;
      promote_slot[0]  <= '0;
      promote_slot[1]  <= '0;
    end else begin
      if (promote_pop) begin
        promote_valid[0] <= promote_valid[1];
        promote_entry[0] <= promote_entry[1];
        promote_slot[0]  <= promote_slot[1];
        promote_valid[1] <= 1'b0;
      end
      if (promote_push && (promote_pop ? !promote_valid[1] : !promote_valid[0])) begin
        promote_valid[0] <= 1'b1;
        promote_entry[0] <= select_index;
        promote_slot[0]  <= select_list_head;
      end else if (promote_push) begin
        promote_valid[1] <= 1'b1;
        promote_entry[1] <= select_index;
        promote_slot[1]  <= select_list_head;
      end
    end
  end

  assign desc_read_valid = promote_valid[0];
  assign desc_read_slot  = promote_slot[0];
  assign link_read_slot  = promote_slot[0];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_pop_select
    assign pop_select[e]  = promote_valid[0] && promote_entry[0] == ENTRY_W'(e);
    assign load_select[e] = load_valid && load_entry == ENTRY_W'(e);
  end

  always_comb begin
    pop_tail = '0;
    for (int e = 0; e < ENTRIES; e++)
      pop_tail = pop_tail | ({DESC_W{pop_select[e]}} & list_tail[e]);
  end

  // The link written in the previous cycle is not yet in the store
  assign pop_last = promote_slot[0] == pop_tail;
  assign pop_next = (link_write_valid && link_write_slot == promote_slot[0]) ? link_write_next : link_read_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_free_valid <= 1'b0;
      desc_free_slot  <= '0;
      load_valid      <= 1'b0;
      load_entry      <= '0;
    end else begin
      desc_free_valid <= promote_pop;
      desc_free_slot  <= promote_slot[0];
      load_valid      <= promote_pop;
      load_entry      <= promote_entry[0];
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst)
      idle <= 1'b0;
    else
      idle <= pool_all_free && !stage_valid && !(|notice_valid) && !(|back_valid) && !(|oneoff_valid) &&
              !select_valid && !(|promote_valid) && !load_valid && !(|update_valid) &&
              !desc_write_valid && !desc_free_valid;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!event_valid[b] || int'(event_word[b].entry) < ENTRIES);
        assert (!return_valid[b] || int'(return_entry[b]) < ENTRIES);
        assert (credit[b] <= CREDIT_W'(UPDATE_DEPTH));
        assert (!(update_pop[b] && credit[b] == CREDIT_W'(UPDATE_DEPTH)));
      end
      for (int e = 0; e < ENTRIES; e++)
        assert (!(order_take && order_event.entry == ENTRY_W'(e) && pool_free_map[e]));
      assert (!(order_take && pool_valid && pool_entry == order_event.entry));
      assert ((free_hit & busy) == '0);
      assert ((wake_hit & free_hit) == '0);
      assert (!update_fire || credit[out_bank] != '0);
      assert (!(oneoff_fire && (wake_fire || close_fire)));
      assert (!(do_oneoff && oneoff_valid[stage_slot]));
      assert (!pool_take || pool_valid);
      assert (!desc_alloc_take || desc_alloc_valid);
    end
  end

endmodule
