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
two Murphi models before its RTL is written. The message model
(``formal/mou_protocol.m``) holds the messages NEW, FORWARD, WAKE and FREE,
the updates COUNT, CLOSE, RELEASE and ACQUIRE, and the entry free exchange,
on in-order channels with any delay. The pipeline model
(``formal/mou_pipeline.m``) runs one counter bank cycle by cycle with its
input queues, L, D and X stages, update queue, event register, scoreboard
entries, update port, issue queue and credits. Both are run with Rumur by
``make model``, which is included from ``formal/model.mk`` and stays out of
CI. Each run is limited to five minutes. ``make model-install`` installs
the ``rumur`` package.

The models found four faults in the protocol as written. Each is described
in section 5 with its counterexample and a proposed correction. The
specification is left unchanged until the corrections are accepted. Each
correction is a constant in the models (``fix_acquire_wake``,
``fix_last_update``, ``fix_wake_epoch``, ``fix_writeback_hold``), and all
four are on by default, so ``make model`` passes on the corrected protocol.
A counterexample is replayed by switching its correction off, for example
``make model MODEL_OFF=fix_last_update``.

2 Message model
===============

2.1 Contents
------------

The model holds the upstream source, the classifier's entry reservation,
one counter bank with a record per target, the scoreboard entries and the
acknowledgment lanes. Commands of the three legal classes are accepted for
any target with a free tag and a free entry in the pool. The bank takes an
update before a command, and takes a command or an acknowledgment only while
no update waits. It decides by the table of section 3.2 of the
specification, forwards to the record's entry, applies updates and
acknowledgments, sends WAKE on every change to clear and on a CLOSE that
finds the target clear, and frees an entry by the rule of section 3.5. An
entry takes NEW, FORWARD, WAKE and FREE in order, judges its heads by the
table of section 3.3, and sends one update per step over the single port.
A relaxed write or an acquire that section 3.3 lets issue at once waits in
the entry's one-off place, and a further such write waits for that place to empty. Only
a head that was there when the write was taken may send one update ahead of
it. Acknowledgments are taken for any
issued operation in any order. An operation issues at the decision that
releases it, so the issue queue and link are left to the pipeline model.

Every message that reaches a state that does not expect it stops the run.
These are NEW for an entry in use, FORWARD to a free or reused entry, WAKE
to a free entry or to a head that is not waiting, FREE of an entry that
holds operations, CLOSE while the closed epoch still drains, RELEASE without
a closed epoch, ACQUIRE with an acquire outstanding, and an acquire response
with no acquire outstanding.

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
arrival order          held operations issue in arrival order; a relaxed write may pass only
                       one waiting release and nothing else
first and second row   a relaxed write that the interface's first or second row issues is not
                       held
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
share nothing but the update port and the entry pool. The lanes' drop rules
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

* The update port is given to one entry, or to none, which stands for an
  entry of another bank winning the port. That entry issues its one-off
  write, else its head, or sends its CLOSE. A word from the scoreboard takes the
  link ahead of the issue queue.
* The issue queue issues its head slot if decided for issue, and drops it
  once the scoreboard has copied its word.
* X takes the record from the previous X result if the row matches, else
  from the update queue, else from the SRAM data, decides, and writes the
  result into the update queue. It reads ``entry_empty`` from the
  scoreboard's state at the start of the cycle.
* The event register is delivered to the scoreboard and reloaded from X.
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
first and second row, which needs the ghost of the message model. It also checks that the
record used at X equals the latest record of its row, that the update queue
never overflows, that an acknowledgment refused by the bank is retried and
applied exactly once, and that from every state all tags can complete
while entries, descriptor slots and issue-queue slots are nearly all in
use.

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
descriptor slots         2             512
acknowledgment lanes     1             4
=======================  ============  ======

The acknowledgment path is cut to two cycles from the pending bit to the
crossbar register, which is shorter than the design's and so harder on the
update-before-acknowledgment rule. The table read and its repeat on a
write conflict, the crossbar arbitration between lanes, the completion-queue
reservation, the two-word output buffer and ``iss_ready`` are left out, and
the link and completion output never stall. With four tags the model ran
past five minutes, so it is run with three. Four tags are covered by the
message model.

The model keeps the stricter room rule of L, which also counts the
operation leaving L and writes back the oldest record. The design lets L
pass when the queue and D and X fill the four records exactly, and writes
back the lowest record whose row is not in L, D or X (specification,
section 4.1). That rule counts on a write-back in every stalled cycle and
needs four records, so at two records it would overflow. With the design's
rule the model took 537 s and 9,748,614 states, past the five-minute limit.
The design's rule is therefore covered by the testbench, in which the
fourth record is written in the burst, workload and reset runs.

4 Results
=========

The runs below were made with ``make model`` on the 15-thread build
machine. The first two rows are the corrected protocol. The others are the
protocol as written, with the named correction off, and stop at the first
error.

===========  ======================  =========  ========  ==================================================
Model        Corrections off         States     Time (s)  Result
===========  ======================  =========  ========  ==================================================
protocol     none                    537,858    15        pass, liveness proved
pipeline     none                    1,681,221  78        pass, liveness proved
protocol     ``fix_acquire_wake``    22,531     0         relaxed write held where the ordering table issues it
protocol     ``fix_last_update``     50,388     0         FREE of an entry that holds operations
protocol     ``fix_wake_epoch``      84,819     1         WAKE with no waiting head
pipeline     ``fix_last_update``     209,741    1         FREE of an entry that holds operations
pipeline     ``fix_wake_epoch``      466,727    1         WAKE with no waiting head
pipeline     ``fix_writeback_hold``  102        0         record used at X is not the latest
===========  ======================  =========  ========  ==================================================

The pipeline model passes with ``fix_acquire_wake`` off, because it has no
check of the first and second row. A copy of the message model in which a
relaxed write passes only a waiting release head, one that has sent its
CLOSE, stops after 9,756 states on "relaxed write held where
the ordering table issues it".

The verifier runs on several threads, so the first error found can differ
between runs of the same model. With ``fix_last_update`` off the runs also
stop on a FREE of an entry that is already in the pool. To check that the
pipeline model can see the lane rules, two variants were run once. A bank
that took an acknowledgment while an update waited stopped on
"acknowledgment applied before its count" (85,656 states), and a lane that
dropped a refused acknowledgment stopped on a deadlock (9,136 states).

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

Proposed fix: when an acknowledgment clears ``acquire``, the record names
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

Proposed fix: the bank frees the entry only if, in addition, no other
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

Proposed fix: every WAKE carries the record's open epoch (the ``epoch``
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

Proposed fix: the update queue does not write back a record whose row
matches the operation in L or in D. Two row comparators on the oldest
record are enough.

6 Decisions
===========

The specification leaves the points below open. The models settle them as
follows, and the RTL is expected to follow.

* A FORWARD that reaches an entry with no head and no follower, before its
  FREE, makes the command the head, judged by the table of section 3.3,
  unless it is a relaxed write or an acquire with no acquire outstanding,
  which takes the one-off place.
* Every WAKE clears the entry's acquire bit, because a clear target has no
  acquire outstanding.
* A COUNT is counted in the epoch that it carries, so a relaxed write that
  passes a release whose CLOSE has not yet been applied is counted in the
  epoch that the CLOSE opens.
* Updates are applied strictly before commands, and a bank takes no
  acknowledgment while an update or a command waits.
* The update port is arbitrated among entries in no fixed order, and may go
  to another bank.
* Pending acknowledgments are picked in the order in which they became
  pending.
* The update queue writes back its oldest record first. The design writes
  back its lowest free-to-leave record instead, which the model's size
  can't tell apart.
* An acknowledgment's tag is freed when the acknowledgment leaves X.

7 Testbench cases
=================

Each counterexample becomes one testbench case, listed below. All
operations go to one target (5), and tag n is acknowledged on lane n mod 4.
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
acquire" of the design review also stand, and both models pass them.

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
