-- ============================================================================
-- mou_pipeline.m           Counter-bank pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and choices
-- ----------------------------------------------------------------------------
const
  TARGETS       : 2;
  TAGS          : 3;
  ENTRIES       : 2;
  QUEUE_RECORDS : 2;
  UPDATE_DEPTH  : 2;
  COMMAND_DEPTH : 1;
  ISSUE_SLOTS   : 2;
  DESC_SLOTS    : 2;

  -- Protocol corrections from the message model
  fix_acquire_wake       : true;
  fix_last_update        : true;
  fix_wake_epoch         : true;
  fix_close_after_oneoff : true;

  -- The queue keeps a record while an operation to its row is in L or D,
  -- because that operation will look for it at X.
  fix_writeback_hold     : true;

type
  target_t  : scalarset(TARGETS);
  tag_t     : scalarset(TAGS);
  entry_t   : scalarset(ENTRIES);
  class_t   : enum { RELAXED, RELEASE, ACQUIRE };
  epoch_t   : 0..1;
  count_t   : 0..TAGS;
  follow_t  : 0..TAGS;
  record_index_t : 0..QUEUE_RECORDS-1;
  record_count_t : 0..QUEUE_RECORDS;
  update_index_t : 0..UPDATE_DEPTH-1;
  update_count_t : 0..UPDATE_DEPTH;
  command_index_t : 0..COMMAND_DEPTH-1;
  command_count_t : 0..COMMAND_DEPTH;
  slot_index_t  : 0..ISSUE_SLOTS-1;
  slot_count_t  : 0..ISSUE_SLOTS;
  pending_index_t : 0..TAGS-1;
  pending_count_t : 0..TAGS;

  -- One-off offered to the update port: a slot, another bank's, or none
  offer_t : 0..ISSUE_SLOTS+1;

  -- Counter record
  record_t : record
    count     : array [epoch_t] of count_t;
    epoch     : epoch_t;
    closing   : boolean;
    acquire   : boolean;
    has_entry : boolean;
    entry     : entry_t;
  end;

  -- Operation tag, table record and ordering ghosts
  tag_state_t : enum { TAG_FREE, TAG_QUEUED, TAG_HELD, TAG_ONEOFF, TAG_ISSUED, TAG_PENDING, TAG_LANE };

  tag_rec_t : record
    state   : tag_state_t;
    target  : target_t;
    class   : class_t;
    epoch   : epoch_t;
    counted : boolean;
    before  : array [tag_t] of boolean;
  end;

  -- Bank input words
  command_t : record
    tag   : tag_t;
    entry : entry_t;
  end;

  update_kind_t : enum { COUNT, CLOSE, RELEASE_UPDATE, ACQUIRE_UPDATE };

  update_t : record
    kind   : update_kind_t;
    entry  : entry_t;
    target : target_t;
    tag    : tag_t;
    epoch  : epoch_t;
  end;

  -- Pipeline stage
  op_kind_t : enum { OP_COMMAND, OP_UPDATE, OP_ACK };

  stage_t : record
    valid   : boolean;
    kind    : op_kind_t;
    target  : target_t;
    command : command_t;
    update  : update_t;
    tag     : tag_t;
    read    : boolean;
    data    : record_t;
  end;

  queue_record_t : record
    target : target_t;
    data   : record_t;
  end;

  last_result_t : record
    valid  : boolean;
    target : target_t;
    data   : record_t;
  end;

  -- Bank to scoreboard
  event_kind_t : enum { NEW, FORWARD, WAKE, FREE };

  event_t : record
    valid    : boolean;
    kind     : event_kind_t;
    entry    : entry_t;
    tag      : tag_t;
    epoch    : epoch_t;
    acquire  : boolean;
    blocked  : boolean;
  end;

  -- Wakeup entry
  entry_status_t : enum { POOL, RESERVED, BOUND };
  head_state_t   : enum { WAITING, READY, CLOSING };

  entry_rec_t : record
    status     : entry_status_t;
    valid      : boolean;
    target     : target_t;
    has_head   : boolean;
    head       : tag_t;
    head_state : head_state_t;
    followers  : array [0..TAGS-1] of tag_t;
    count      : follow_t;
    epoch      : epoch_t;
    acquire    : boolean;
  end;

  -- One-off place of an operation that issues at once
  oneoff_t : record
    pending : boolean;
    entry   : entry_t;
    epoch   : epoch_t;
    behind  : boolean;
  end;

  -- Issue queue slot
  slot_state_t : enum { UNDECIDED, DECIDED_ISSUE, DECIDED_HELD, COPIED, ONEOFF };

  slot_t : record
    tag   : tag_t;
    state : slot_state_t;
  end;

  -- Skid register
  skid_t : record
    valid  : boolean;
    target : target_t;
    class  : class_t;
    tag    : tag_t;
  end;

var
  sram          : array [target_t] of record_t;
  latest        : array [target_t] of record_t;
  queue         : array [record_index_t] of queue_record_t;
  queue_count   : record_count_t;
  last_result   : last_result_t;
  stage_d       : stage_t;
  stage_x       : stage_t;

  commands      : array [command_index_t] of command_t;
  command_count : command_count_t;
  updates       : array [update_index_t] of update_t;
  update_count  : update_count_t;
  crossbar      : stage_t;
  lane          : stage_t;
  pending       : array [pending_index_t] of tag_t;
  pending_count : pending_count_t;
  event_reg     : event_t;

  entries       : array [entry_t] of entry_rec_t;
  oneoffs       : array [tag_t] of oneoff_t;
  oneoff_first  : boolean;
  slots         : array [slot_index_t] of slot_t;
  slot_count    : slot_count_t;
  skid          : skid_t;
  tags          : array [tag_t] of tag_rec_t;

  -- scoreboard flops as seen by X, defined only inside a cycle
  empty_at_start : array [entry_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================
function is_clear(r : record_t) : boolean;
begin
  return !r.acquire & (!r.closing | r.count[1 - r.epoch] = 0);
end;

function is_write(c : class_t) : boolean;
begin
  return c != ACQUIRE;
end;

function oneoff_pending(e : entry_t) : boolean;
begin
  return exists g : tag_t do oneoffs[g].pending & oneoffs[g].entry = e endexists;
end;

-- One-off updates that a CLOSE of the entry must not overtake: an ACQUIRE,
-- or a COUNT in the epoch that the CLOSE ends
function close_waits(e : entry_t) : boolean;
begin
  return exists g : tag_t do
    oneoffs[g].pending & oneoffs[g].entry = e
    & (tags[g].class = ACQUIRE | oneoffs[g].epoch = entries[e].epoch)
  endexists;
end;

function entry_empty(e : entry_t) : boolean;
begin
  return !entries[e].valid | (!entries[e].has_head & entries[e].count = 0 & !oneoff_pending(e));
end;

function descriptors_used() : 0..ENTRIES*TAGS;
var n : 0..ENTRIES*TAGS;
begin
  n := 0;
  for e : entry_t do
    if entries[e].valid then
      n := n + entries[e].count;
    end;
  end;
  return n;
end;

function counted_writes(t : target_t; p : epoch_t) : count_t;
var n : count_t;
begin
  n := 0;
  for g : tag_t do
    if tags[g].state != TAG_FREE then
      if tags[g].target = t & tags[g].counted then
        if tags[g].epoch = p then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

procedure set_slot(g : tag_t; state : slot_state_t);
begin
  for i : slot_index_t do
    if i < slot_count then
      if slots[i].tag = g then
        slots[i].state := state;
      end;
    end;
  end;
end;

procedure pop_slot();
begin
  for i : slot_index_t do
    if i + 1 < slot_count then
      slots[i] := slots[i + 1];
    end;
  end;
  slot_count := slot_count - 1;
  undefine slots[slot_count];
end;

procedure push_pending(g : tag_t);
begin
  pending[pending_count] := g;
  pending_count := pending_count + 1;
  tags[g].state := TAG_PENDING;
end;

-- ============================================================================
-- Ordering checks on the issue link
-- ============================================================================
-- A woken head takes the link ahead of the issue queue, so it may pass a
-- relaxed write that issued at once behind a release head and still waits in
-- its slot
procedure issue(g : tag_t; head : boolean);
var passed : 0..TAGS;
    passed_release : boolean;
begin
  assert tags[g].state = TAG_QUEUED | tags[g].state = TAG_HELD | tags[g].state = TAG_ONEOFF
    "issue of a tag not waiting";
  assert !(tags[g].state = TAG_ONEOFF & oneoffs[g].pending) "one-off issued before its update left";
  passed := 0;
  passed_release := false;

  for o : tag_t do
    if tags[g].before[o] then
      assert tags[o].class != ACQUIRE "issued ahead of an earlier acquire's acknowledgment";
      assert !(tags[g].class = RELEASE & is_write(tags[o].class))
        "release issued before an earlier write was acknowledged";
      if tags[o].state = TAG_QUEUED | tags[o].state = TAG_HELD
         | (tags[o].state = TAG_ONEOFF & !(head & tags[o].class = RELAXED & oneoffs[o].behind)) then
        passed := passed + 1;
        if tags[o].class = RELEASE then
          passed_release := true;
        end;
      end;
    end;
  end;

  assert passed = 0 | (tags[g].class = RELAXED & passed = 1 & passed_release)
    "held operations issued out of arrival order";
  tags[g].state := TAG_ISSUED;
  undefine oneoffs[g];
  oneoffs[g].pending := false;
end;

-- A COUNT may name the epoch that a CLOSE still on its way will open, never
-- one that is closed
procedure count_write(var r : record_t; g : tag_t; p : epoch_t);
begin
  assert tags[g].epoch = p "write counted in another epoch than its table record";
  assert p = r.epoch | !r.closing "write counted in a closed epoch";
  assert r.count[p] < TAGS "count overflow";
  assert !tags[g].counted "write counted twice";
  r.count[p] := r.count[p] + 1;
  tags[g].counted := true;
end;

-- ============================================================================
-- Entry decisions
-- ============================================================================
procedure judge_head(e : entry_t);
begin
  if tags[entries[e].head].class = RELEASE then
    entries[e].head_state := CLOSING;
  elsif entries[e].acquire then
    entries[e].head_state := WAITING;
  else
    entries[e].head_state := READY;
  end;
end;

-- A relaxed write forwarded now issues at once behind a release head with no
-- followers, and a relaxed write or an acquire into an emptied entry
function passing(e : entry_t; c : class_t) : boolean;
begin
  if entries[e].acquire | entries[e].count != 0 then
    return false;
  elsif entries[e].has_head then
    return c = RELAXED & tags[entries[e].head].class = RELEASE;
  else
    return c != RELEASE;
  end;
end;

function stale_wake(e : entry_t; epoch : epoch_t) : boolean;
begin
  if tags[entries[e].head].class != RELEASE then
    return false;
  elsif entries[e].head_state = CLOSING then
    return true;
  else
    return epoch != entries[e].epoch;
  end;
end;

procedure next_head(e : entry_t);
begin
  if entries[e].count = 0 then
    entries[e].has_head := false;
    undefine entries[e].head;
    undefine entries[e].head_state;
  else
    entries[e].head := entries[e].followers[0];
    for i : 0..TAGS-1 do
      if i + 1 < entries[e].count then
        entries[e].followers[i] := entries[e].followers[i + 1];
      end;
    end;
    entries[e].count := entries[e].count - 1;
    undefine entries[e].followers[entries[e].count];
    judge_head(e);
  end;
end;

procedure take_event(ev : event_t);
var e : entry_t;
    g : tag_t;
begin
  e := ev.entry;
  switch ev.kind
  case NEW:
    assert entries[e].status = BOUND & !entries[e].valid "NEW for an entry in use";
    entries[e].valid := true;
    entries[e].has_head := true;
    entries[e].head := ev.tag;
    entries[e].head_state := WAITING;
    entries[e].count := 0;
    entries[e].epoch := ev.epoch;
    entries[e].acquire := ev.acquire;
    set_slot(ev.tag, COPIED);

  case FORWARD:
    g := ev.tag;
    assert entries[e].valid & entries[e].target = tags[g].target "FORWARD to a free or reused entry";
    if passing(e, tags[g].class) then
      -- own one-off place; the slot stays until the update has left
      set_slot(g, ONEOFF);
      tags[g].state := TAG_ONEOFF;
      oneoffs[g].pending := true;
      oneoffs[g].entry := e;
      oneoffs[g].behind := entries[e].has_head;
      if tags[g].class = ACQUIRE then
        entries[e].acquire := true;
        oneoffs[g].epoch := 0;
      elsif entries[e].has_head & entries[e].head_state = CLOSING then
        oneoffs[g].epoch := 1 - entries[e].epoch;
      else
        oneoffs[g].epoch := entries[e].epoch;
      end;
      if is_write(tags[g].class) then
        tags[g].epoch := oneoffs[g].epoch;
      end;
    elsif !entries[e].has_head & entries[e].count = 0 then
      set_slot(g, COPIED);
      entries[e].has_head := true;
      entries[e].head := g;
      judge_head(e);
    else
      set_slot(g, COPIED);
      assert entries[e].count < TAGS "follower list overflow";
      entries[e].followers[entries[e].count] := g;
      entries[e].count := entries[e].count + 1;
    end;

  case WAKE:
    assert entries[e].valid "WAKE to a free entry";
    if !entries[e].has_head then
      -- entry kept by its one-offs after its acquire head issued
      assert entries[e].acquire "WAKE to an entry with no head and no acquire";
      entries[e].acquire := false;
    elsif fix_wake_epoch & stale_wake(e, ev.epoch) then
      entries[e].acquire := false;
    else
      assert entries[e].has_head & entries[e].head_state = WAITING "WAKE with no waiting head";
      entries[e].acquire := false;
      if !ev.blocked then
        entries[e].head_state := READY;
      end;
    end;

  case FREE:
    assert entries[e].valid & entry_empty(e) "FREE of an entry that holds operations";
    undefine entries[e];
    entries[e].status := POOL;
    entries[e].valid := false;
    entries[e].has_head := false;
    entries[e].count := 0;
  end;
end;

-- ============================================================================
-- Counter bank X stage
-- ============================================================================
procedure execute(op : stage_t; var r : record_t; var ev : event_t);
var g : tag_t;
    e : entry_t;
    hold : boolean;
    was_clear : boolean;
    free : boolean;
begin
  was_clear := is_clear(r);

  switch op.kind
  case OP_COMMAND:
    g := op.command.tag;
    e := op.command.entry;
    hold := false;
    if r.has_entry then
      ev.valid := true;
      ev.kind := FORWARD;
      ev.entry := r.entry;
      ev.tag := g;
      tags[g].state := TAG_HELD;
      set_slot(g, DECIDED_HELD);
    elsif r.acquire then
      if tags[g].class = RELEASE then
        r.epoch := 1 - r.epoch;
        r.closing := true;
      end;
      hold := true;
    else
      switch tags[g].class
      case RELAXED:
        tags[g].epoch := r.epoch;
        count_write(r, g, r.epoch);
        set_slot(g, DECIDED_ISSUE);
      case RELEASE:
        r.epoch := 1 - r.epoch;
        if r.count[1 - r.epoch] = 0 then
          tags[g].epoch := r.epoch;
          count_write(r, g, r.epoch);
          set_slot(g, DECIDED_ISSUE);
        else
          r.closing := true;
          hold := true;
        end;
      case ACQUIRE:
        r.acquire := true;
        set_slot(g, DECIDED_ISSUE);
      end;
    end;

    if hold then
      r.has_entry := true;
      r.entry := e;
      entries[e].status := BOUND;
      entries[e].target := op.target;
      ev.valid := true;
      ev.kind := NEW;
      ev.entry := e;
      ev.tag := g;
      ev.epoch := r.epoch;
      ev.acquire := r.acquire;
      tags[g].state := TAG_HELD;
      set_slot(g, DECIDED_HELD);
    else
      entries[e].status := POOL;
      undefine entries[e].target;
    end;

  case OP_UPDATE:
    switch op.update.kind
    case COUNT:
      count_write(r, op.update.tag, op.update.epoch);
    case CLOSE:
      assert !r.closing "CLOSE while the closed epoch still drains";
      r.epoch := 1 - r.epoch;
      r.closing := true;
      if is_clear(r) & r.has_entry then
        ev.valid := true;
        ev.kind := WAKE;
        ev.entry := r.entry;
        ev.epoch := r.epoch;
        ev.blocked := false;
      end;
    case RELEASE_UPDATE:
      assert r.closing "RELEASE without a closed epoch";
      r.closing := false;
      count_write(r, op.update.tag, r.epoch);
    case ACQUIRE_UPDATE:
      assert !r.acquire "ACQUIRE with an acquire outstanding";
      r.acquire := true;
    end;

    if op.update.kind != CLOSE & !was_clear & is_clear(r) & r.has_entry then
      ev.valid := true;
      ev.kind := WAKE;
      ev.entry := r.entry;
      ev.epoch := r.epoch;
      ev.blocked := false;
    end;

    -- freeing rule
    e := op.update.entry;
    free := empty_at_start[e] & !(event_reg.valid & event_reg.entry = e);
    if fix_last_update then
      free := free
        & !(exists i : update_index_t do i < update_count & updates[i].entry = e endexists)
        & !(stage_d.valid & stage_d.kind = OP_UPDATE & stage_d.update.entry = e);
    end;
    if free then
      assert !ev.valid "two events from one operation";
      r.has_entry := false;
      undefine r.entry;
      ev.valid := true;
      ev.kind := FREE;
      ev.entry := e;
    end;

  case OP_ACK:
    g := op.tag;
    assert tags[g].state = TAG_LANE "acknowledgment applied twice";
    if is_write(tags[g].class) then
      assert tags[g].counted "acknowledgment applied before its count";
      assert r.count[tags[g].epoch] > 0 "count underflow";
      r.count[tags[g].epoch] := r.count[tags[g].epoch] - 1;
    else
      assert r.acquire "acquire response with no acquire outstanding";
      r.acquire := false;
    end;

    if !was_clear & is_clear(r) & r.has_entry then
      ev.valid := true;
      ev.kind := WAKE;
      ev.entry := r.entry;
      ev.epoch := r.epoch;
      ev.blocked := false;
    elsif fix_acquire_wake & tags[g].class = ACQUIRE & !is_clear(r) & r.has_entry then
      ev.valid := true;
      ev.kind := WAKE;
      ev.entry := r.entry;
      ev.epoch := r.epoch;
      ev.blocked := true;
    end;

    -- completion event and tag free
    tags[g].state := TAG_FREE;
    undefine tags[g].target;
    undefine tags[g].class;
    undefine tags[g].epoch;
    undefine tags[g].counted;
    for o : tag_t do
      tags[g].before[o] := false;
      tags[o].before[g] := false;
    end;
  end;
end;

-- ============================================================================
-- Upstream
-- ============================================================================
ruleset t : target_t; c : class_t; g : tag_t do
  rule "command offered"
    !skid.valid & tags[g].state = TAG_FREE
  ==>
  begin
    skid.valid := true;
    skid.target := t;
    skid.class := c;
    skid.tag := g;
  end;
end;

ruleset g : tag_t do
  rule "acknowledgment offered"
    tags[g].state = TAG_ISSUED & pending_count < TAGS
  ==>
  begin
    push_pending(g);
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================
-- The rotation offers a one-off of this bank that has a credit, or another
-- bank's, which stands for any number of one-offs ahead of this bank's. With
-- no one-off pending in this bank the other banks' are left out.
function offered(offer : offer_t) : boolean;
var waiting : boolean;
begin
  waiting := exists i : slot_index_t do i < slot_count & slots[i].state = ONEOFF endexists;
  if offer = ISSUE_SLOTS then
    return waiting;
  elsif offer = ISSUE_SLOTS + 1 then
    return !waiting;
  elsif offer < slot_count then
    return slots[offer].state = ONEOFF & update_count < UPDATE_DEPTH;
  else
    return false;
  end;
end;

ruleset port : entry_t; pick : entry_t; offer : offer_t do
  rule "clock"
    offered(offer)
  ==>
  var ev        : event_t;
      new_event : event_t;
      r         : record_t;
      op        : stage_t;
      found     : boolean;
      linked    : boolean;
      sent      : boolean;
      update    : update_t;
      g         : tag_t;
      stall     : boolean;
      read_sram : boolean;
      head_ready   : boolean;
      oneoff_ready : boolean;
      oneoff_wins  : boolean;
      oneoff_tag   : tag_t;
      oneoff_sent  : boolean;
      old_queue : array [record_index_t] of queue_record_t;
      old_queue_count : record_count_t;
  begin
    for e : entry_t do
      empty_at_start[e] := entry_empty(e);
    end;
    undefine new_event;
    new_event.valid := false;
    linked := false;
    sent := false;
    oneoff_sent := false;
    undefine update;

    -- update port: the selected head first, unless a one-off with a credit
    -- lost the port in the previous cycle
    head_ready := entries[port].valid & entries[port].has_head & update_count < UPDATE_DEPTH
                  & (entries[port].head_state = READY
                     | (entries[port].head_state = CLOSING
                        & !(fix_close_after_oneoff & close_waits(port))));
    if offer < ISSUE_SLOTS then
      oneoff_ready := update_count < UPDATE_DEPTH;
    else
      oneoff_ready := offer = ISSUE_SLOTS;
    end;
    oneoff_wins := oneoff_ready & (oneoff_first | !head_ready);
    oneoff_first := oneoff_ready & head_ready & !oneoff_wins;

    if oneoff_wins & offer < ISSUE_SLOTS then
      oneoff_tag := slots[offer].tag;
      g := oneoff_tag;
      assert oneoffs[g].pending "one-off slot with no pending place";
      assert entries[oneoffs[g].entry].valid "one-off of a freed entry";
      if tags[g].class = ACQUIRE then
        update.kind := ACQUIRE_UPDATE;
      else
        update.kind := COUNT;
      end;
      update.tag := g;
      update.entry := oneoffs[g].entry;
      update.target := entries[oneoffs[g].entry].target;
      update.epoch := oneoffs[g].epoch;
      oneoffs[g].pending := false;
      undefine oneoffs[g].entry;
      sent := true;
      oneoff_sent := true;
    elsif head_ready & !oneoff_wins then
      if entries[port].head_state = READY then
        g := entries[port].head;
        issue(g, true);
        tags[g].epoch := entries[port].epoch;
        switch tags[g].class
        case RELAXED:
          update.kind := COUNT;
        case RELEASE:
          update.kind := RELEASE_UPDATE;
        case ACQUIRE:
          update.kind := ACQUIRE_UPDATE;
          entries[port].acquire := true;
        end;
        update.tag := g;
        next_head(port);
        linked := true;
      else
        entries[port].epoch := 1 - entries[port].epoch;
        entries[port].head_state := WAITING;
        update.kind := CLOSE;
      end;
      sent := true;
      update.entry := port;
      update.target := entries[port].target;
      if update.kind = COUNT then
        update.epoch := tags[update.tag].epoch;
      end;
    end;

    -- issue queue
    if slot_count > 0 then
      if slots[0].state = COPIED then
        pop_slot();
      elsif slots[0].state = DECIDED_ISSUE & !linked then
        issue(slots[0].tag, false);
        pop_slot();
      end;
    end;

    -- X stage
    old_queue := queue;
    old_queue_count := queue_count;
    if stage_x.valid then
      found := false;
      if last_result.valid & last_result.target = stage_x.target then
        r := last_result.data;
        found := true;
      else
        for i : record_index_t do
          if i < queue_count then
            if queue[i].target = stage_x.target then
              r := queue[i].data;
              found := true;
            end;
          end;
        end;
      end;
      if !found then
        assert stage_x.read "no record at X after an update-queue hit";
        r := stage_x.data;
      end;
      assert r = latest[stage_x.target] "record used at X is not the latest";

      execute(stage_x, r, new_event);
      latest[stage_x.target] := r;
      last_result.valid := true;
      last_result.target := stage_x.target;
      last_result.data := r;
    else
      last_result.valid := false;
      undefine last_result.target;
      undefine last_result.data;
    end;

    -- event register to the scoreboard
    if event_reg.valid then
      ev := event_reg;
      take_event(ev);
    end;
    event_reg := new_event;

    -- L intake: update, then command, then acknowledgment
    stall := old_queue_count + (stage_x.valid ? 1 : 0) + (stage_d.valid ? 1 : 0) + 1 > QUEUE_RECORDS;

    -- D to X
    stage_x := stage_d;
    undefine stage_d;
    stage_d.valid := false;

    read_sram := false;
    undefine op;
    op.valid := false;
    if !stall then
      if update_count > 0 then
        op.valid := true;
        op.kind := OP_UPDATE;
        op.update := updates[0];
        op.target := updates[0].target;
        for i : update_index_t do
          if i + 1 < update_count then
            updates[i] := updates[i + 1];
          end;
        end;
        update_count := update_count - 1;
        undefine updates[update_count];
      elsif command_count > 0 then
        op.valid := true;
        op.kind := OP_COMMAND;
        op.command := commands[0];
        op.target := tags[commands[0].tag].target;
        for i : command_index_t do
          if i + 1 < command_count then
            commands[i] := commands[i + 1];
          end;
        end;
        command_count := command_count - 1;
        undefine commands[command_count];
      elsif crossbar.valid then
        op := crossbar;
        undefine crossbar;
        crossbar.valid := false;
      end;
    end;

    -- refused acknowledgment goes back to pending
    if crossbar.valid then
      push_pending(crossbar.tag);
      undefine crossbar;
      crossbar.valid := false;
    end;

    if op.valid then
      found := exists i : record_index_t do
                 i < old_queue_count & old_queue[i].target = op.target endexists;
      if !found then
        op.read := true;
        op.data := sram[op.target];
        read_sram := true;
      else
        op.read := false;
      end;
      stage_d := op;
    end;

    -- write-back of the oldest record when L leaves the SRAM free
    if !read_sram & old_queue_count > 0 then
      if !fix_writeback_hold
         | !((stage_d.valid & stage_d.target = old_queue[0].target)
             | (stage_x.valid & stage_x.target = old_queue[0].target)) then
        sram[old_queue[0].target] := old_queue[0].data;
        for i : record_index_t do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      end;
    end;

    -- X result into the update queue
    if last_result.valid then
      found := false;
      for i : record_index_t do
        if i < queue_count then
          if queue[i].target = last_result.target then
            queue[i].data := last_result.data;
            found := true;
          end;
        end;
      end;
      if !found then
        assert queue_count < QUEUE_RECORDS "update queue overflow";
        queue[queue_count].target := last_result.target;
        queue[queue_count].data := last_result.data;
        queue_count := queue_count + 1;
      end;
    end;

    -- scoreboard update into the bank input queue, one-off slot decided
    if sent then
      updates[update_count] := update;
      update_count := update_count + 1;
    end;
    if oneoff_sent then
      set_slot(oneoff_tag, DECIDED_ISSUE);
    end;

    -- acknowledgment lane: pending pick, table read, crossbar
    if lane.valid & !crossbar.valid then
      crossbar := lane;
      undefine lane;
      lane.valid := false;
    end;
    if !lane.valid & pending_count > 0 then
      g := pending[0];
      for i : pending_index_t do
        if i + 1 < pending_count then
          pending[i] := pending[i + 1];
        end;
      end;
      pending_count := pending_count - 1;
      undefine pending[pending_count];
      undefine lane;
      lane.valid := true;
      lane.kind := OP_ACK;
      lane.tag := g;
      lane.target := tags[g].target;
      tags[g].state := TAG_LANE;
    end;

    -- classifier: skid register to the bank
    if skid.valid & tags[skid.tag].state = TAG_FREE & entries[pick].status = POOL
       & command_count < COMMAND_DEPTH & slot_count < ISSUE_SLOTS
       & DESC_SLOTS - descriptors_used() > slot_count then
      g := skid.tag;
      tags[g].state := TAG_QUEUED;
      tags[g].target := skid.target;
      tags[g].class := skid.class;
      tags[g].counted := false;
      for o : tag_t do
        tags[g].before[o] := tags[o].state != TAG_FREE & o != g & tags[o].target = skid.target;
      end;
      entries[pick].status := RESERVED;
      commands[command_count].tag := g;
      commands[command_count].entry := pick;
      command_count := command_count + 1;
      slots[slot_count].tag := g;
      slots[slot_count].state := UNDECIDED;
      slot_count := slot_count + 1;
      undefine skid;
      skid.valid := false;
    end;

    undefine empty_at_start;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================
startstate
begin
  undefine sram;
  for t : target_t do
    sram[t].count[0] := 0;
    sram[t].count[1] := 0;
    sram[t].epoch := 0;
    sram[t].closing := false;
    sram[t].acquire := false;
    sram[t].has_entry := false;
  end;
  latest := sram;

  undefine queue;
  queue_count := 0;
  undefine last_result;
  last_result.valid := false;
  undefine stage_d;
  stage_d.valid := false;
  undefine stage_x;
  stage_x.valid := false;

  undefine commands;
  command_count := 0;
  undefine updates;
  update_count := 0;
  undefine crossbar;
  crossbar.valid := false;
  undefine lane;
  lane.valid := false;
  undefine pending;
  pending_count := 0;
  undefine event_reg;
  event_reg.valid := false;

  undefine entries;
  for e : entry_t do
    entries[e].status := POOL;
    entries[e].valid := false;
    entries[e].has_head := false;
    entries[e].count := 0;
  end;
  undefine oneoffs;
  for g : tag_t do
    oneoffs[g].pending := false;
  end;
  oneoff_first := false;
  undefine slots;
  slot_count := 0;
  undefine skid;
  skid.valid := false;

  undefine empty_at_start;
  undefine tags;
  for g : tag_t do
    tags[g].state := TAG_FREE;
    for o : tag_t do
      tags[g].before[o] := false;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "counts match the writes in flight"
  forall t : target_t do
    forall p : epoch_t do
      latest[t].count[p] = counted_writes(t, p)
    endforall
  endforall;

invariant "one owner for every entry"
  forall e : entry_t do
    forall t : target_t do
      (latest[t].has_entry & latest[t].entry = e)
        -> (entries[e].status = BOUND & entries[e].target = t)
    endforall
  endforall;

liveness "every accepted command completes"
  forall g : tag_t do tags[g].state = TAG_FREE endforall;
