-- ============================================================================
-- mou_protocol.m           Bank and scoreboard ordering messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and protocol choices
-- ----------------------------------------------------------------------------
const
  TARGETS      : 2;
  TAGS         : 4;
  ENTRIES      : 2;
  QUEUE_DEPTH  : 4;

  -- A cleared acquire that leaves the target not clear is told to the entry
  -- with a blocked WAKE, so that a later relaxed write can pass its release.
  fix_acquire_wake       : true;

  -- An entry is freed only by the last of its updates that the bank holds,
  -- because a later update applied after the free counts in the wrong epoch.
  fix_last_update        : true;

  -- A WAKE carries the record's epoch. One sent before the bank applied the
  -- release head's CLOSE only clears the acquire, since the CLOSE brings its own.
  fix_wake_epoch         : true;

  -- A release head sends no CLOSE while an ACQUIRE of its entry, or a COUNT
  -- in the epoch that the CLOSE ends, waits in a one-off place, because one
  -- behind the CLOSE lands in a closed epoch or after the release was woken.
  fix_close_after_oneoff : true;

type
  target_t  : scalarset(TARGETS);
  tag_t     : scalarset(TAGS);
  entry_t   : scalarset(ENTRIES);
  class_t   : enum { RELAXED, RELEASE, ACQUIRE };
  epoch_t   : 0..1;
  count_t   : 0..TAGS;
  depth_t   : 0..QUEUE_DEPTH;
  slot_t    : 0..QUEUE_DEPTH-1;
  follow_t  : 0..TAGS;

  -- Counter record in the bank
  record_t : record
    count     : array [epoch_t] of count_t;
    epoch     : epoch_t;
    closing   : boolean;
    acquire   : boolean;
    has_entry : boolean;
    entry     : entry_t;
  end;

  -- Operation tag, table record and ordering ghosts
  tag_state_t : enum { TAG_FREE, TAG_QUEUED, TAG_HELD, TAG_ONEOFF, TAG_DECIDED, TAG_ISSUED, TAG_ACKED };

  tag_rec_t : record
    state   : tag_state_t;
    target  : target_t;
    class   : class_t;
    epoch   : epoch_t;
    counted : boolean;
    before  : array [tag_t] of boolean;
  end;

  -- Classifier to bank
  command_t : record
    tag   : tag_t;
    entry : entry_t;
  end;

  -- Bank to scoreboard
  event_kind_t : enum { NEW, FORWARD, WAKE, FREE };

  event_t : record
    kind     : event_kind_t;
    entry    : entry_t;
    tag      : tag_t;
    epoch    : epoch_t;
    acquire  : boolean;
    blocked  : boolean;
    passes   : boolean;
  end;

  -- Scoreboard to bank
  update_kind_t : enum { COUNT, CLOSE, RELEASE_UPDATE, ACQUIRE_UPDATE };

  update_t : record
    kind   : update_kind_t;
    entry  : entry_t;
    target : target_t;
    tag    : tag_t;
    epoch  : epoch_t;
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

  -- One-off place, and the issue-queue slot of an operation decided for issue
  oneoff_t : record
    entry   : entry_t;
    epoch   : epoch_t;
    behind  : boolean;
  end;

var
  bank       : array [target_t] of record_t;
  tags       : array [tag_t] of tag_rec_t;
  entries    : array [entry_t] of entry_rec_t;
  oneoffs    : array [tag_t] of oneoff_t;

  commands   : array [slot_t] of command_t;
  command_count : depth_t;
  events     : array [slot_t] of event_t;
  event_count : depth_t;
  updates    : array [slot_t] of update_t;
  update_count : depth_t;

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

-- First or second row of the ordering table for a relaxed write g, judged
-- on the operations accepted before it
function passes(g : tag_t) : boolean;
var waiting : 0..TAGS;
    release : boolean;
begin
  if tags[g].class != RELAXED then
    return false;
  end;
  waiting := 0;
  release := false;
  for o : tag_t do
    if tags[g].before[o] then
      if tags[o].class = ACQUIRE then
        return false;
      end;
      if tags[o].state = TAG_QUEUED | tags[o].state = TAG_HELD then
        waiting := waiting + 1;
        release := tags[o].class = RELEASE;
      end;
    end;
  end;
  return waiting = 0 | (waiting = 1 & release);
end;

function oneoff_pending(e : entry_t) : boolean;
begin
  return exists g : tag_t do tags[g].state = TAG_ONEOFF & oneoffs[g].entry = e endexists;
end;

function in_slot(g : tag_t) : boolean;
begin
  return tags[g].state = TAG_ONEOFF | tags[g].state = TAG_DECIDED;
end;

-- One-off updates that a CLOSE of the entry must not overtake: an ACQUIRE,
-- or a COUNT in the epoch that the CLOSE ends
function close_waits(e : entry_t) : boolean;
begin
  return exists g : tag_t do
    tags[g].state = TAG_ONEOFF & oneoffs[g].entry = e
    & (tags[g].class = ACQUIRE | oneoffs[g].epoch = entries[e].epoch)
  endexists;
end;

function entry_empty(e : entry_t) : boolean;
begin
  return !entries[e].valid | (!entries[e].has_head & entries[e].count = 0 & !oneoff_pending(e));
end;

function event_waiting(e : entry_t) : boolean;
begin
  return exists i : slot_t do i < event_count & events[i].entry = e endexists;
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

-- Event queue
procedure push_event(ev : event_t);
begin
  assert event_count < QUEUE_DEPTH "event queue overflow";
  events[event_count] := ev;
  event_count := event_count + 1;
end;

procedure send_event(kind : event_kind_t; e : entry_t; epoch : epoch_t; blocked : boolean);
var ev : event_t;
begin
  undefine ev;
  ev.kind := kind;
  ev.entry := e;
  ev.blocked := blocked;
  if kind = WAKE then
    ev.epoch := epoch;
  end;
  push_event(ev);
end;

procedure pop_event();
begin
  for i : slot_t do
    if i + 1 < event_count then
      events[i] := events[i + 1];
    end;
  end;
  event_count := event_count - 1;
  undefine events[event_count];
end;

-- Update queue
procedure push_update(kind : update_kind_t; e : entry_t; g : tag_t; epoch : epoch_t);
var u : update_t;
begin
  assert update_count < QUEUE_DEPTH "update queue overflow";
  undefine u;
  u.kind := kind;
  u.entry := e;
  u.target := entries[e].target;
  u.epoch := epoch;
  if kind != CLOSE then
    u.tag := g;
  end;
  updates[update_count] := u;
  update_count := update_count + 1;
end;

procedure pop_update();
begin
  for i : slot_t do
    if i + 1 < update_count then
      updates[i] := updates[i + 1];
    end;
  end;
  update_count := update_count - 1;
  undefine updates[update_count];
end;

-- ============================================================================
-- Ordering checks at issue
-- ============================================================================
-- A woken head takes the link ahead of the issue queue, so it may pass a
-- relaxed write that issued at once behind a release head and still waits in
-- its slot
procedure issue(g : tag_t; epoch : epoch_t; head : boolean);
var passed : 0..TAGS;
    passed_release : boolean;
begin
  assert tags[g].state = TAG_QUEUED | tags[g].state = TAG_HELD | tags[g].state = TAG_DECIDED
    "issue of a tag not waiting";
  passed := 0;
  passed_release := false;

  for o : tag_t do
    if tags[g].before[o] then
      assert tags[o].class != ACQUIRE "issued ahead of an earlier acquire's acknowledgment";
      assert !(tags[g].class = RELEASE & is_write(tags[o].class))
        "release issued before an earlier write was acknowledged";
      if tags[o].state = TAG_QUEUED | tags[o].state = TAG_HELD
         | (in_slot(o) & !(head & tags[o].class = RELAXED & oneoffs[o].behind)) then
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
  if is_write(tags[g].class) then
    tags[g].epoch := epoch;
  end;
  undefine oneoffs[g];
end;

-- A bank decision issues at once unless an earlier slot of the target has
-- still to issue
procedure decide(g : tag_t; epoch : epoch_t);
begin
  if exists o : tag_t do tags[g].before[o] & in_slot(o) endexists then
    tags[g].state := TAG_DECIDED;
    if is_write(tags[g].class) then
      tags[g].epoch := epoch;
    end;
    oneoffs[g].epoch := epoch;
    oneoffs[g].behind := false;
  else
    issue(g, epoch, false);
  end;
end;

-- Count a write in the record. A COUNT may name the epoch that a CLOSE still
-- on its way will open, never one that is closed.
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
var c : class_t;
begin
  c := tags[entries[e].head].class;
  if c = RELEASE then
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

-- A release head waits for the WAKE of the epoch that its CLOSE opens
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

-- ============================================================================
-- Commands from upstream
-- ============================================================================
ruleset t : target_t; c : class_t; g : tag_t; e : entry_t do
  rule "accept command"
    tags[g].state = TAG_FREE & entries[e].status = POOL & command_count < QUEUE_DEPTH
  ==>
  begin
    tags[g].state := TAG_QUEUED;
    tags[g].target := t;
    tags[g].class := c;
    tags[g].counted := false;
    for o : tag_t do
      tags[g].before[o] := tags[o].state != TAG_FREE & o != g & tags[o].target = t;
    end;

    entries[e].status := RESERVED;
    commands[command_count].tag := g;
    commands[command_count].entry := e;
    command_count := command_count + 1;
  end;
end;

-- ============================================================================
-- Counter bank
-- ============================================================================
rule "bank takes command"
  command_count > 0 & update_count = 0 & event_count < QUEUE_DEPTH
==>
var g : tag_t;
    e : entry_t;
    t : target_t;
    r : record_t;
    hold : boolean;
    ev : event_t;
begin
  g := commands[0].tag;
  e := commands[0].entry;
  for i : slot_t do
    if i + 1 < command_count then
      commands[i] := commands[i + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];

  t := tags[g].target;
  r := bank[t];
  hold := false;

  if r.has_entry then
    -- forward to the entry that owns the target
    undefine ev;
    ev.kind := FORWARD;
    ev.entry := r.entry;
    ev.tag := g;
    ev.passes := passes(g);
    push_event(ev);
    tags[g].state := TAG_HELD;
  elsif r.acquire then
    if tags[g].class = RELEASE then
      r.epoch := 1 - r.epoch;
      r.closing := true;
    end;
    hold := true;
  else
    switch tags[g].class
    case RELAXED:
      decide(g, r.epoch);
      count_write(r, g, r.epoch);
    case RELEASE:
      r.epoch := 1 - r.epoch;
      if r.count[1 - r.epoch] = 0 then
        decide(g, r.epoch);
        count_write(r, g, r.epoch);
      else
        r.closing := true;
        hold := true;
      end;
    case ACQUIRE:
      decide(g, r.epoch);
      r.acquire := true;
    end;
  end;

  if hold then
    r.has_entry := true;
    r.entry := e;
    entries[e].status := BOUND;
    entries[e].target := t;
    undefine ev;
    ev.kind := NEW;
    ev.entry := e;
    ev.tag := g;
    ev.epoch := r.epoch;
    ev.acquire := r.acquire;
    push_event(ev);
    tags[g].state := TAG_HELD;
  else
    entries[e].status := POOL;
    undefine entries[e].target;
  end;

  bank[t] := r;
end;

rule "bank takes update"
  update_count > 0 & event_count + 2 <= QUEUE_DEPTH
==>
var u : update_t;
    r : record_t;
    was_clear : boolean;
    free : boolean;
begin
  u := updates[0];
  pop_update();
  r := bank[u.target];
  was_clear := is_clear(r);

  switch u.kind
  case COUNT:
    count_write(r, u.tag, u.epoch);
  case CLOSE:
    assert !r.closing "CLOSE while the closed epoch still drains";
    r.epoch := 1 - r.epoch;
    r.closing := true;
    if is_clear(r) & r.has_entry then
      send_event(WAKE, r.entry, r.epoch, false);
    end;
  case RELEASE_UPDATE:
    assert r.closing "RELEASE without a closed epoch";
    r.closing := false;
    count_write(r, u.tag, r.epoch);
  case ACQUIRE_UPDATE:
    assert !r.acquire "ACQUIRE with an acquire outstanding";
    r.acquire := true;
  end;

  if u.kind != CLOSE & !was_clear & is_clear(r) & r.has_entry then
    send_event(WAKE, r.entry, r.epoch, false);
  end;

  -- freeing rule
  free := entry_empty(u.entry) & !event_waiting(u.entry);
  if fix_last_update then
    free := free & !(exists i : slot_t do i < update_count & updates[i].entry = u.entry endexists);
    assert !free | (r.has_entry & r.entry = u.entry) "free of an entry that the record does not name";
  end;
  if free then
    r.has_entry := false;
    undefine r.entry;
    send_event(FREE, u.entry, r.epoch, false);
  end;

  bank[u.target] := r;
end;

ruleset g : tag_t do
  rule "bank takes acknowledgment"
    tags[g].state = TAG_ACKED & update_count = 0 & event_count < QUEUE_DEPTH
  ==>
  var t : target_t;
      r : record_t;
      was_clear : boolean;
  begin
    t := tags[g].target;
    r := bank[t];
    was_clear := is_clear(r);

    if is_write(tags[g].class) then
      assert tags[g].counted "acknowledgment applied before its count";
      assert r.count[tags[g].epoch] > 0 "count underflow";
      r.count[tags[g].epoch] := r.count[tags[g].epoch] - 1;
    else
      assert r.acquire "acquire response with no acquire outstanding";
      r.acquire := false;
    end;

    if !was_clear & is_clear(r) & r.has_entry then
      send_event(WAKE, r.entry, r.epoch, false);
    elsif fix_acquire_wake & tags[g].class = ACQUIRE & !is_clear(r) & r.has_entry then
      send_event(WAKE, r.entry, r.epoch, true);
    end;

    -- completion frees the tag
    tags[g].state := TAG_FREE;
    undefine tags[g].target;
    undefine tags[g].class;
    undefine tags[g].epoch;
    undefine tags[g].counted;
    for o : tag_t do
      tags[g].before[o] := false;
      tags[o].before[g] := false;
    end;

    bank[t] := r;
  end;
end;

-- ============================================================================
-- Acknowledgment lanes
-- ============================================================================
ruleset g : tag_t do
  rule "acknowledgment taken"
    tags[g].state = TAG_ISSUED
  ==>
  begin
    tags[g].state := TAG_ACKED;
  end;
end;

-- ============================================================================
-- Wakeup scoreboard
-- ============================================================================
rule "scoreboard takes event"
  event_count > 0 & update_count < QUEUE_DEPTH
==>
var ev : event_t;
    e : entry_t;
    g : tag_t;
begin
  ev := events[0];
  pop_event();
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

  case FORWARD:
    g := ev.tag;
    assert entries[e].valid & entries[e].target = tags[g].target "FORWARD to a free or reused entry";
    if passing(e, tags[g].class) then
      -- first or second row: own one-off place, behind a release in the
      -- epoch that it opens
      tags[g].state := TAG_ONEOFF;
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
    elsif !entries[e].has_head then
      assert !ev.passes "relaxed write held where the ordering table issues it";
      entries[e].has_head := true;
      entries[e].head := g;
      judge_head(e);
    else
      assert !ev.passes "relaxed write held where the ordering table issues it";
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

-- Heads and one-offs share the update port in any order
ruleset e : entry_t do
  rule "entry issues head"
    entries[e].valid & entries[e].has_head & entries[e].head_state = READY
    & update_count < QUEUE_DEPTH
  ==>
  var g : tag_t;
  begin
    g := entries[e].head;
    issue(g, entries[e].epoch, true);
    switch tags[g].class
    case RELAXED:
      push_update(COUNT, e, g, entries[e].epoch);
    case RELEASE:
      push_update(RELEASE_UPDATE, e, g, entries[e].epoch);
    case ACQUIRE:
      push_update(ACQUIRE_UPDATE, e, g, entries[e].epoch);
      entries[e].acquire := true;
    end;
    next_head(e);
  end;

  rule "entry closes epoch"
    entries[e].valid & entries[e].has_head & entries[e].head_state = CLOSING
    & update_count < QUEUE_DEPTH & !(fix_close_after_oneoff & close_waits(e))
  ==>
  begin
    entries[e].epoch := 1 - entries[e].epoch;
    push_update(CLOSE, e, entries[e].head, entries[e].epoch);
    entries[e].head_state := WAITING;
  end;
end;

-- ============================================================================
-- One-off places
-- ============================================================================
ruleset g : tag_t do
  rule "one-off sends update"
    tags[g].state = TAG_ONEOFF & update_count < QUEUE_DEPTH
  ==>
  begin
    assert entries[oneoffs[g].entry].valid "one-off of a freed entry";
    if tags[g].class = ACQUIRE then
      push_update(ACQUIRE_UPDATE, oneoffs[g].entry, g, oneoffs[g].epoch);
    else
      push_update(COUNT, oneoffs[g].entry, g, oneoffs[g].epoch);
    end;
    tags[g].state := TAG_DECIDED;
    undefine oneoffs[g].entry;
  end;

  -- issue queue order among the operations that issue from their slots
  rule "slot issues"
    tags[g].state = TAG_DECIDED
    & !(exists o : tag_t do tags[g].before[o] & in_slot(o) endexists)
  ==>
  begin
    issue(g, oneoffs[g].epoch, false);
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================
startstate
begin
  undefine bank;
  for t : target_t do
    bank[t].count[0] := 0;
    bank[t].count[1] := 0;
    bank[t].epoch := 0;
    bank[t].closing := false;
    bank[t].acquire := false;
    bank[t].has_entry := false;
  end;

  undefine tags;
  for g : tag_t do
    tags[g].state := TAG_FREE;
    for o : tag_t do
      tags[g].before[o] := false;
    end;
  end;

  undefine entries;
  for e : entry_t do
    entries[e].status := POOL;
    entries[e].valid := false;
    entries[e].has_head := false;
    entries[e].count := 0;
  end;

  undefine oneoffs;

  undefine commands;
  command_count := 0;
  undefine events;
  event_count := 0;
  undefine updates;
  update_count := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "one owner for every entry"
  forall e : entry_t do
    forall t : target_t do
      (bank[t].has_entry & bank[t].entry = e)
        -> (entries[e].status = BOUND & entries[e].target = t)
    endforall
  endforall;

invariant "valid entry is named by its record or being freed"
  forall e : entry_t do
    entries[e].valid
      -> ((bank[entries[e].target].has_entry & bank[entries[e].target].entry = e)
          | exists i : slot_t do i < event_count & events[i].kind = FREE & events[i].entry = e endexists)
  endforall;

invariant "closing only with an entry"
  forall t : target_t do
    bank[t].closing -> bank[t].has_entry
  endforall;

invariant "counts match the writes in flight"
  forall t : target_t do
    forall p : epoch_t do
      bank[t].count[p] = counted_writes(t, p)
    endforall
  endforall;

liveness "every accepted command completes"
  forall g : tag_t do tags[g].state = TAG_FREE endforall;
