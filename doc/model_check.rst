..
   ==========================================================================
   model_check.rst         Model checks of the ordering protocol
   ==========================================================================

=========================================
Memory-Ordering Unit: Model Checking
=========================================

1 Design
========

The ordering protocol between the counter banks and the wakeup scoreboard
of *Memory-Ordering Unit: Specification* (sections 3 and 4) is checked with
two Murphi models. The message model (``formal/mou_protocol.m``) holds the
messages NEW, FORWARD, WAKE and FREE, the updates COUNT, CLOSE, RELEASE and
ACQUIRE, and the entry free exchange, on in-order channels with any delay.
The pipeline model (``formal/mou_pipeline.m``) runs one counter bank cycle
by cycle with its input queues, L, D and X stages, update queue, event
register, scoreboard entries, one-off places, update port, issue queue and
credits. In both, every operation that issues at once from the scoreboard
takes a one-off place of its own, by the rules of section 6. Both are run
with Rumur by ``make model``, which is included from ``formal/model.mk`` and
stays out of CI. The verifier is built for four threads, and each run is
limited to five minutes. ``make model-install`` installs the ``rumur``
package.

Section 5 describes five faults of the protocol, each with the
counterexample that the models give and its correction. All five are
part of the specification. Each correction is a constant in the models
(``fix_acquire_wake``, ``fix_last_update``, ``fix_wake_epoch``,
``fix_writeback_hold``, ``fix_close_after_oneoff``), and all five are on by
default, so ``make model`` passes on the corrected protocol. A
counterexample is replayed by switching its correction off, for example
``make model MODEL_OFF=fix_close_after_oneoff``.

2 Message model
===============

2.1 Contents
------------

The model holds the upstream source, the classifier's entry reservation, one
counter bank with a record per target, the scoreboard entries with their
one-off places, and the acknowledgment lanes. Commands of the three legal
classes are accepted for any target with a free tag and a free entry in the
pool. The bank takes an update before a command, and takes a command or an
acknowledgment only while no update waits. It decides by the table of
section 3.2 of the specification, forwards to the record's entry, applies
updates and acknowledgments, sends WAKE on every change to clear and on a
CLOSE that finds the target clear, and frees an entry by the rule of section
3.5. An entry takes NEW, FORWARD, WAKE and FREE in order, judges its heads
by the table of section 3.3, and sends one update per step over the single
port.

A relaxed write or an acquire that section 3.3 lets issue at once takes a
one-off place of its own, and the entry goes on with its next event. The
place holds the entry and the epoch and sends COUNT, or ACQUIRE, over the
port. Heads and places take the port in any order, except that a release
head sends no CLOSE while an ACQUIRE of its entry, or a COUNT in the epoch
that the CLOSE ends, waits in a place. An operation
decided for issue, by the bank or by a place whose update has left, issues
behind the operations to its target that were decided before it, which
stands for the issue queue. A head issues when it sends its update, ahead
of that queue. Acknowledgments are taken for any issued operation in any
order. The cycle timing of the issue queue and link is left to the pipeline
model.

Every message that reaches a state that does not expect it stops the run.
These are NEW for an entry in use, FORWARD to a free or reused entry, WAKE
to a free entry, to a head that is not waiting or to an entry with neither
a head nor an acquire, FREE of an entry that holds operations, CLOSE while
the closed epoch still drains, RELEASE without a closed epoch, ACQUIRE with
an acquire outstanding, an acquire response with no acquire outstanding,
and a one-off update for an entry that has been freed.

2.2 Properties
--------------

The properties are listed below. The order checks use, for each tag, the
set of operations to the same target that were accepted before it and are
still in flight.

=====================  ======================================================================
Property               Check
=====================  ======================================================================
release order          a release issues only when no earlier write to its target is in flight
acquire order          no operation issues while an earlier acquire to its target is in flight
arrival order          held operations and operations decided for issue reach the link in
                       arrival order. A relaxed write may pass only one waiting release, and
                       a woken head may pass relaxed writes that issued at once behind a
                       release head.
first and second row   a relaxed write that the interface's first or second row issues is held
                       neither as head nor as follower
ownership              a record names an entry only while that entry is bound to its target;
                       a valid entry is named by its record or has its FREE in flight
closing                ``closing`` is set only while the record names an entry
counts                 each count equals the writes counted in its epoch and not yet
                       acknowledged; no underflow, no overflow, no write counted twice,
                       and the epoch counted equals the epoch in the write's table record
acknowledgments        each is applied once, after the update that counted its operation
deadlock               liveness: from every state a state with no tag in flight is reachable
=====================  ======================================================================

2.3 Size
--------

The model has two targets in one bank, two epochs, four tags and two
wakeup entries, with channels of four messages. The bank stops taking work
while its event channel could overflow, which stands for the scoreboard
being late. Two targets are the fewest at which an entry is freed by one
target and reserved by the other, and four tags carry the longest
counterexample (write, acquire, release, write).

2.4 What is left out
--------------------

Several banks are left out, because a target belongs to one bank and banks
share nothing but the update port, the one-off rotation and the entry pool,
whose order the model leaves free. For the same reason the port's priority
rule of section 6 is left to the pipeline model. The lanes' drop rules
are left out, because a dropped acknowledgment changes no state of the
protocol. Resets, the 11-bit count limit and completion backpressure are
left out. The reference model of section 8 and the testbench cover them.

3 Pipeline model
================

3.1 Contents
------------

The model advances one clock cycle per step. Upstream may offer a command
into the skid register and may acknowledge any issued tag between cycles.
In every cycle the following happens, on the values at the start of the
cycle:

* The update port goes to the selected head or to the one-off that the
  rotation offers, by the priority rule of section 6. A credit is room in
  the bank's input queue. Any entry may be selected, and one with nothing
  to send stands for a head of another bank. While a one-off of this bank
  is pending, the rotation may offer another bank's one-off instead, so a
  one-off can wait any number of cycles. A release head does not ask for
  the port to send its CLOSE while an ACQUIRE of its entry, or a COUNT in
  the epoch that the CLOSE ends, waits in a place. A head issues with its update,
  and its word takes the link ahead of the issue queue.
* The issue queue issues its head slot if decided for issue, and drops it
  once the scoreboard has copied a held word. A one-off's slot holds the
  queue until it is decided for issue, at the end of the cycle in which its
  update leaves.
* X takes the record from the previous X result if the row matches, else
  from the update queue, else from the SRAM data, decides, and writes the
  result into the update queue. It reads ``entry_empty`` from the
  scoreboard's state at the start of the cycle.
* The event register is delivered to the scoreboard and reloaded from X. A
  FORWARD that issues at once takes a one-off place, so the scoreboard
  takes an event in every cycle.
* L takes an update, else a command, else the acknowledgment in the
  crossbar register, unless it stalls. L stalls when the queued records,
  the operations in D and X and the new one exceed the update queue. An
  acknowledgment that is not taken is put back among the pending tags.
* The oldest queued record is written back to the SRAM in every cycle in
  which L does not read it.
* The lane moves its tag to the crossbar register and picks the next
  pending tag.
* The skid register leaves when its tag is free, the pool offers an entry,
  free descriptor slots outnumber the issue-queue occupancy, and the issue
  queue and the bank's command input have room.

3.2 Properties
--------------

The model carries every property of section 2.2 except the check of the
first and second row, which needs the ghost of the message model. It also
checks that the record used at X equals the latest record of its row, that
the update queue never overflows, that a one-off issues only after its
update has left, that an acknowledgment refused by the bank is retried and
applied exactly once, and that from every state all tags can complete while
entries, descriptor slots and issue-queue slots are nearly all in use.

3.3 Size and what is left out
-----------------------------

The sizes are compared with the design in the table below.

=======================  ============  ======
Item                     Model         Design
=======================  ============  ======
targets (rows)           2             4096
tags                     3             1024
wakeup entries           2             64
update-queue records     2             4
update input queue       2             8
command input queue      1             credit
issue-queue slots        2             16
one-off places           2             16
descriptor slots         2             512
acknowledgment lanes     1             4
=======================  ============  ======

The acknowledgment path is cut to two cycles from the pending bit to the
crossbar register, which is shorter than the design's and so harder on the
update-before-acknowledgment rule. The table read and its repeat on a
write conflict, the crossbar arbitration between lanes, the completion-queue
reservation, the two-word output buffer and ``iss_ready`` are left out, and
the link and completion output never stall. With four tags the model had
explored 17.6 million states, with more to go, when it was stopped at five
minutes, so it is run with three. Four tags are covered by the message
model.

The model has one bank, and its event register is delivered to the
scoreboard in every cycle, so X never waits for it. Waits that cross banks
are therefore left out. An example is a scoreboard stage that waits for a
one-off whose bank has no credit, while that bank's X waits for the stage
to take its event. The rules of section 6 give the stage no wait on a
one-off, so no such cycle is expected. A model that could show one needs a
second bank with its own event register and credits, and at least five
operations in flight in the first bank (a held release and the write that
it waits for, a one-off, a forwarded command in the event register and the
updates that use up the credits), where this model runs with three tags.

The model keeps the stricter room rule of L, which also counts the operation
leaving L and writes back the oldest record. The design lets L pass when the
queue and D and X fill the four records exactly, and writes back the lowest
record whose row is not in L, D or X (specification, section 4.1). That rule
counts on a write-back in every stalled cycle and needs four records, so at
two records it would overflow. With the design's rule and four records the
model had explored 23.1 million states, with more to go, when it was stopped
at five minutes. The design's rule is therefore covered by the testbench, in
which the fourth record is written in the burst, workload and reset runs.

4 Results
=========

The runs below were made with ``make model`` on the models of this
revision of the document, with the verifier on four threads. The first two
rows are the corrected protocol. The others switch off the named correction
and stop at the first error.

===========  ==========================  =========  ========  ===================================================
Model        Corrections off             States     Time (s)  Result
===========  ==========================  =========  ========  ===================================================
protocol     none                        1,700,619  75        pass, liveness proved
pipeline     none                        2,141,737  138       pass, liveness proved
protocol     ``fix_acquire_wake``        13,594     0         relaxed write held where the ordering table issues it
protocol     ``fix_last_update``         38,905     1         invariant "closing only with an entry"
protocol     ``fix_wake_epoch``          221,964    2         WAKE with no waiting head
protocol     ``fix_close_after_oneoff``  214,420    2         write counted in a closed epoch
pipeline     ``fix_last_update``         66,254     1         FREE of an entry that holds operations
pipeline     ``fix_wake_epoch``          295,103    3         WAKE with no waiting head
pipeline     ``fix_close_after_oneoff``  230,111    3         write counted in a closed epoch
pipeline     ``fix_writeback_hold``      102        0         record used at X is not the latest
===========  ==========================  =========  ========  ===================================================

The pipeline model passes with ``fix_acquire_wake`` off (2,146,729 states,
140 s), because it has no check of the first and second row. A copy of the
message model in which a release head's CLOSE waits only for the COUNTs of
the closing epoch, and not for an ACQUIRE, stops after 313,898 states on
"issued ahead of an earlier acquire's acknowledgment", the ACQUIRE form of
section 5.5.

The verifier runs on several threads, so the first error found can differ
between runs of the same model. With ``fix_last_update`` off, other runs of
the pipeline model stopped on "issued ahead of an earlier acquire's
acknowledgment".

Three more copies were run on the models of 62fefd5, whose release head
waited for every one-off of its entry before its CLOSE, and were not run
again on the present ones. A message model in which a relaxed write passes
only a waiting release head, one that has sent its CLOSE, stopped after
43,389 states on "relaxed write held where the ordering table issues it".
To check that the pipeline model can see the lane rules, a bank that took
an acknowledgment ahead of a waiting update stopped on "acknowledgment
applied before its count" (146,708 states), and a lane that dropped a
refused acknowledgment stopped on a deadlock (64,413 states).

5 Faults found
==============

5.1 Stale acquire in the entry
------------------------------

An entry learns that the acquire has returned only from a WAKE. When the
acquire's response clears ``acquire`` while the closed epoch still holds a
write, the target stays not clear, no WAKE is sent, and the entry keeps its
acquire bit. A relaxed write forwarded then is held as a follower, although
the interface's second row issues it at once. The statement of section 3.1
that only the entry's own messages change what it knows does not hold for
``acquire``.

Counterexample on one target: relaxed write (tag 1) issues in epoch 0.
Acquire (tag 2) issues. Release (tag 3) is held and closes epoch 0. Tag 2 is
acknowledged. Relaxed write (tag 4) is held until tag 1 is acknowledged,
where the interface issues it at once in epoch 1.

Correction: when an acknowledgment clears ``acquire``, the record names
an entry and the target stays not clear, the bank sends WAKE with
``blocked`` set. The entry clears its acquire bit and its head keeps
waiting.

5.2 Entry freed with an update still in the bank
------------------------------------------------

The freeing rule of section 3.5 tests ``entry_empty`` and the event
register, but not the bank's own input queue and pipeline. An entry that
issues two words in quick succession (its release head and a relaxed write,
or a second-row write and then its release) has two updates on the way.
When the first is applied the entry is already empty, so it is freed. The
second update is then applied with no entry in the record. If the FREE has
been delivered by then, the second update frees the entry again and the pool
holds it twice. A command that reaches X between the two updates is decided
by the bank without the second count, and a COUNT applied after a release
flipped the epoch is counted in the wrong epoch.

Counterexample on one target (pipeline model): relaxed write (tag 1)
issues. Release (tag 2) is held. Relaxed write (tag 3) issues at once in
epoch 1 and sends COUNT. Tag 1 is acknowledged and the release issues two
cycles after tag 3, sending RELEASE. The COUNT is applied after the release
issued, finds the entry empty and frees it. The RELEASE is applied after
the FREE was delivered and frees it a second time. The message model gives
the same result with an acquire (tag 1), a release held behind it (tag 2)
and a relaxed follower (tag 3), woken together by the acknowledgment of
tag 1.

Correction: the bank frees the entry only if, in addition, no other
update with the same entry index waits in its input queue or is in L or D.
Then the entry's last update frees it, and no update reaches the bank after
the free.

5.3 Early WAKE taken as the release head's
------------------------------------------

A release that becomes the head sends CLOSE and waits for a WAKE. A WAKE
sent before the bank applied that CLOSE, for an earlier change to clear, is
taken as the head's own, and the release issues before the writes of the
epoch it closes are acknowledged. The statement of section 3.6 that a
waiting head receives exactly one wake does not hold, because the head can
start waiting after the WAKE has left the bank. This needs the CLOSE to lose
the update port for about ten cycles, which other entries' updates can
cause.

Counterexample on one target: relaxed write (tag 1) issues. Acquire (tag 2)
issues. Acquire (tag 3) is held and release (tag 4) follows it. Tag 2 is
acknowledged, tag 3 issues and the release becomes the head. Tag 3 is
acknowledged, which sends a WAKE, before the release's CLOSE is applied.
The release takes that WAKE and issues while tag 1 is still unacknowledged.
If the WAKE arrives before the CLOSE has even been sent, the entry meets a
WAKE with no waiting head.

Correction: every WAKE carries the record's open epoch (the ``epoch``
field of the event word). A release head takes a WAKE as its own only if it
carries the epoch that the release's CLOSE opened. Any other WAKE only
clears the entry's acquire bit, and the CLOSE brings the head its own WAKE.

5.4 Record lost between write-back and X
----------------------------------------

Section 4.1 says that the update queue writes records back whenever L does
not read the SRAM. If a record leaves the queue when it is written back, an
operation to the same row that read the SRAM before the write-back, or hit
in the queue at L, finds no current record at X. The previous X result does
not cover it when a bubble separates the two operations.

Counterexample: relaxed write (tag 1) and relaxed write (tag 2) to one
target, with one idle cycle between them at the bank. The first write's
record is written back in the stall cycle, and the second write is counted
on the SRAM data read before it, so the count of epoch 0 is one instead of
two.

Correction: the update queue does not write back a record whose row
matches the operation in L or in D. Two row comparators on the oldest
record are enough.

5.5 CLOSE ahead of a pending one-off
------------------------------------

A one-off place can wait for the update port while other places, of its
own bank or of others, take it in rotation. A release that becomes the head
of the same entry meanwhile asks for the port to send its CLOSE. If the
CLOSE reaches the bank first, it closes the epoch in which the pending
COUNT is to be counted, and the release can be woken and issue before that
write. Likewise, an acquire that issues at once into an emptied entry and
whose ACQUIRE arrives after a later release's CLOSE lets that release be
woken before the acquire's acknowledgment.

Counterexample on one target: relaxed write (tag 1) issues in epoch 0.
Release (tag 2) is held and opens epoch 1. Tag 1 is acknowledged and the
release is woken. Relaxed write (tag 3) passes it and takes a one-off place
in epoch 1, and release (tag 4) is held as a follower of tag 2. Tag 2
issues, tag 4 becomes the head, and its CLOSE leaves ahead of the COUNT of
tag 3. The bank closes epoch 1 and then counts tag 3 in it. The pipeline
model gives the same sequence, with other banks' one-offs holding the
rotation for three cycles before the CLOSE and the COUNT meet at the port,
where the head goes first.

Correction: a release head sends no CLOSE while an ACQUIRE of its entry, or
a COUNT in the epoch that the CLOSE ends, waits in a place. Those updates
then reach the bank ahead of the CLOSE. They were all taken before the
release became the head, so the wait is bounded. A write that passes the
release itself counts in the next epoch, may reach the bank on either side
of the CLOSE, and does not delay it.

6 Decisions
===========

The specification leaves the points below open. The models settle them as
follows, and the RTL is expected to follow.

* A FORWARD that reaches an entry with no head and no follower, before its
  FREE, makes the command the head, judged by the table of section 3.3,
  unless it is a relaxed write or an acquire with no acquire outstanding,
  which issues at once.
* Every operation that issues at once takes a one-off place of its own.
  There is one place per issue-queue slot, and the operation keeps its
  slot until its update has left, so a place is always free and the
  scoreboard never waits for one. Any number of one-offs of one entry or of
  several can be pending.
* A place records the entry, the target and the epoch. A relaxed write
  behind a release head takes the epoch that the release opens, which is
  the entry's epoch flipped while the release has yet to send its CLOSE. A
  write into an emptied entry takes the open epoch, and an acquire takes
  epoch 0 and sends ACQUIRE. The operation issues from its issue-queue
  slot, in acceptance order, once its update has left.
* Pending one-offs whose bank has a credit are picked for the update port
  in rotation. The selected head has the port first, except in the cycle
  after a one-off with a credit lost it, when the one-off goes first. A
  woken head therefore waits at most one cycle for a one-off.
* A release head sends no CLOSE while an ACQUIRE of its entry, or a COUNT
  in the epoch that the CLOSE ends, is pending (section 5.5). The entry stays non-empty while one is, so the bank frees
  it only with the last of its updates.
* Every WAKE clears the entry's acquire bit, because a clear target has no
  acquire outstanding. A WAKE can reach an entry with no head, when an
  acquire head issued past a pending one-off of its entry and was
  acknowledged before the entry was freed. It then only clears the acquire
  bit.
* A COUNT is counted in the epoch that it carries, so a relaxed write that
  passes a release whose CLOSE has not yet been applied is counted in the
  epoch that the CLOSE opens.
* Updates are applied strictly before commands, and a bank takes no
  acknowledgment while an update or a command waits.
* The head for the update port is selected among the entries in no fixed
  order, and may belong to another bank.
* Pending acknowledgments are picked in the order in which they became
  pending.
* The update queue writes back its oldest record first. The design writes
  back its lowest free-to-leave record instead, which the model's size
  can't tell apart.
* An acknowledgment's tag is freed when the acknowledgment leaves X.

7 Testbench cases
=================

Each counterexample of sections 5.1 to 5.4 becomes one testbench case,
listed below. All operations go to one target (5), and tag n is
acknowledged on lane n mod 4.
A sweep is a loop of runs over the stated range of delays.

===================================  ===================================================  ==========================================
Case                                 Commands and acknowledgments                         Expected
===================================  ===================================================  ==========================================
relaxed write after returned         relaxed 1; acquire 2; release 3; ack 2; when its     tag 4 issues before ack 1 is sent, and its
acquire                              completion is seen, relaxed 4; then ack 1, 3, 4      completion has epoch 1; tag 3 issues
                                                                                          after ack 1
release woken beside a passing       relaxed 1; release 2; relaxed 3; ack 1, swept from   tag 3 issues at once in epoch 1; tag 2
write                                0 to 16 cycles after the command of tag 3; then      issues after ack 1; OCCUPANCY entries
                                     ack 2, 3; then hold one operation behind an          return to 0, and every held operation of
                                     acquire on each of ``WAKEUP_ENTRIES`` targets and    the last step issues after its acquire's
                                     acknowledge them all                                 acknowledgment
release and write woken by one       acquire 1; release 2; relaxed 3; ack 1; then ack 2,  tags 2 and 3 issue after ack 1;
acquire response                     3; then release 4 swept from 0 to 16 cycles after    tag 4 issues only after acks 2 and 3;
                                     ack 1; ack 4                                         OCCUPANCY entries return to 0
release behind a held acquire under  relaxed 1; acquire 2; acquire 3; release 4; on 16    tag 4 issues only after ack 1
update-port contention               other targets, acquire and relaxed each; ack 2 and
                                     the 16 acquires in the same cycles; ack 3 as soon
                                     as it issues; ack 1 last
release after two close relaxed      relaxed 1, relaxed 2, gap between their commands     tag 3 stays held after ack 1 and issues
writes                               swept from 0 to 3 idle cycles; release 3; ack 1;     after ack 2; ACK_DROP stays 0
                                     ack 2; ack 3
===================================  ===================================================  ==========================================

The cases "release behind a draining release" and "write behind a queued
acquire" of the design review also stand, and both models pass them. The
counterexample of section 5.5 needs other banks' one-offs to hold the
rotation until the CLOSE is ready, and it has no testbench case.

8 Reference model
=================

``model/mou_model.py`` models the unit at transaction level from
*Memory-Ordering Unit: Interface* alone. Commands are taken in order with
``accept(word)``, which returns false while the word's tag is in flight.
``issue_candidates()`` lists the tags allowed on the issue link, and
``issue(tag)`` raises ``OrderingError`` for any other tag. ``ack(lane,
tag)`` returns the completion, or drops and counts the acknowledgment.
The counters CMD_COUNT, ISS_COUNT, CPL_COUNT, ACK_DROP, HELD_COUNT and
ILLEGAL are kept in ``counters``. Cycle timing, TAG_WAIT, OCCUPANCY and the
completion latency are left to the testbench.

``model/test_mou_model.py`` holds 22 directed cases, which run in under a
second with ``pytest``: every cell of the ordering table, the release that
closes at once behind an acquire, arrival order of held operations, the
four drop rules, the illegal class, a busy tag and the completion fields.
One case issues a held release early and expects ``OrderingError``. To
check that the cases can fail, they were run once on a copy of the model in
which a release never waits, and 8 of the 22 failed.
