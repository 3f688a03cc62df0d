..
   ==========================================================================
   specification.rst       Memory-ordering unit specification
   ==========================================================================

=========================================
Memory-Ordering Unit: Specification
=========================================

1 Design
========

The memory-ordering unit (MOU) sits between the command processor and the
transmit scheduler of a 400G NIC initiator. It accepts one operation per
cycle, issues relaxed writes at once, holds a release until the relaxed
writes issued before it to the same target have been acknowledged, and
holds every operation behind an acquire to the same target until the
acquire's response returns. It is one flat block, level ``mou``, on ASAP7 at
800 MHz (1.25 ns), with 16 counter-bank SRAMs, 4 table register files and 2
descriptor SRAMs.

The ports, word layouts, registers and the ordering outcomes seen at the
ports are given in *Memory-Ordering Unit: Interface*. This document gives
the design behind them: who owns each piece of state, the messages between
the units, the pipeline, and the sizes, clocks and floorplan.

The main names are listed below.

======================  =================================================
Item                    Name
======================  =================================================
Level and top module    ``mou``
Clocks                  ``clk`` (1.25 ns), ``apb_pclk`` (10 ns)
Resets                  ``rst_n``, ``apb_presetn`` (active low)
Modes                   ``func``, ``shift``
Sizing parameter        ``WAKEUP_ENTRIES`` (48 to 96, default 64)
======================  =================================================

2 Units
=======

The units and their storage are listed below. Instance names are those of
the top module.

==================  =======================  ==========================================================
Instance            Unit                     Storage
==================  =======================  ==========================================================
``u_cls``           classifier, tag          skid register, 1024-bit tag-busy vector, bank credits
                    allocator
``g_bank[0..15]``   counter banks            one ``fakeram7_256x32`` each, input queues, update queue
                                             of 4 records, three-stage pipeline
``u_table``         outstanding-operation    four ``fakeregfile_128x64``
                    table
``g_lane[0..3]``    acknowledgment lanes     awaiting and pending vectors, 256 bits each per lane
``u_xbar``          crossbar                 one acknowledgment register per bank
``u_sb``            wakeup scoreboard        ``WAKEUP_ENTRIES`` entries in flops, free-entry pool
``u_desc``          held-descriptor store    two ``fakeram_256x128``, 512 next pointers, free bitmap
``u_issue``         issue queue and link     16-slot issue queue, two-word output buffer
``u_cpl``           completion queue         16-event queue with reservations, output register
``u_apb``,          APB side and registers   four-phase crossing, configuration and counters
``u_regs``
==================  =======================  ==========================================================

3 Ordering protocol
===================

3.1 State and owners
--------------------

Each target has one counter record in its bank, laid out as follows.

=======  ==========  ==============================================================
Bits     Field       Meaning
=======  ==========  ==============================================================
10:0     count0      writes outstanding in epoch 0
21:11    count1      writes outstanding in epoch 1
22       epoch       open epoch
23       closing     a release has closed epoch ``~epoch`` and waits for it
24       acquire     an acquire to the target is outstanding
31:25    entry       index of the target's wakeup entry, 127 for none
=======  ==========  ==============================================================

The bank of target t is ``t[3:0] ^ t[7:4] ^ t[11:8]`` and its row is
``t[11:4]``. This mapping is one to one. Eleven bits hold a count of 1024,
all tags in one epoch.

Each target's state has exactly one owner at a time. The bank owns the
record. While the record names an entry, that entry owns the head and the
followers, and the bank forwards every new command to it. The entry knows
the open epoch and whether an acquire is outstanding, because while it
exists only its own messages change them.

The target is *clear* when ``acquire`` is 0 and, if ``closing`` is 1, the
count of the closed epoch is 0. A held head always waits for the target to
become clear, and the bank sends the entry a wake event on every change
from not clear to clear.

3.2 Bank decisions
------------------

A command reaches the bank with its class, its issue-queue slot and a
wakeup entry that the classifier reserved for it. With no entry in the
record, the bank decides as follows.

=================  ==========================================  ==============================================
Class              ``acquire`` = 0                             ``acquire`` = 1
=================  ==========================================  ==============================================
relaxed            issue; count it in the open epoch           new entry, head waits
release            flip the epoch; if the closed count is 0,   flip the epoch, set ``closing``; new entry,
                   issue and count it in the new epoch; else   head waits
                   set ``closing``, new entry, head waits
acquire            issue; set ``acquire``                      new entry, head waits
=================  ==========================================  ==============================================

An issue decision writes the slot's decision (issue, epoch) into the issue
queue. A new entry writes the reserved index into the record and sends a
NEW event with the slot, class, open epoch and ``acquire``. Otherwise the
reserved index is returned to the pool in the same cycle. With an entry in
the record the command is forwarded: a FORWARD event names the entry and
the slot, and the reserved index is returned.

The bank applies the updates of section 3.4, and it applies acknowledgments:
a write's acknowledgment decrements the count of its recorded epoch, and an
acquire's clears ``acquire``. Either can make the target clear, and then a
WAKE event goes to the record's entry. An acquire's acknowledgment that
leaves the target not clear, because the closed epoch still drains, sends a
WAKE with ``blocked`` set, so that the entry learns that no acquire is
outstanding. Every WAKE carries the open epoch.

3.3 Entry decisions
-------------------

An entry is created by a NEW event with its head, which waits for a wake.
It takes forwarded commands as followers in a linked list in the descriptor
store, except in one case: a relaxed write forwarded while the head is a
release with ``closing`` set, no followers and no acquire outstanding issues
at once in the new epoch (second row of the interface's table). When a
head issues, the entry sends the bank the update for it, and the first
follower becomes the head. A new head is judged as below.

==============  ==================================  ====================================================
Head            no acquire outstanding              acquire outstanding
==============  ==================================  ====================================================
relaxed         issue, send COUNT                   wait for wake
acquire         issue, send ACQUIRE                 wait for wake
release         send CLOSE, wait for wake           send CLOSE, wait for wake
==============  ==================================  ====================================================

A head that waits and then receives a wake issues as follows: a relaxed
write sends COUNT, an acquire sends ACQUIRE, and a release sends RELEASE.
Every WAKE clears the entry's acquire bit. A WAKE with ``blocked`` set wakes
no head. A release head takes only a WAKE whose epoch is the one that its
own CLOSE opened, because a WAKE sent before the bank applied that CLOSE
belongs to the previous wait. An entry with no head and no follower is
*empty*.

3.4 Updates from an entry
-------------------------

The entry sends one update for every operation that it issues and one for
every release that becomes its head. Updates travel to the bank in order.

==========  ================================================================================
Update      Effect in the bank
==========  ================================================================================
COUNT       increment the count of the open epoch
CLOSE       flip the epoch and set ``closing``; if the target is then clear, send WAKE
RELEASE     clear ``closing`` and increment the count of the open epoch
ACQUIRE     set ``acquire``
==========  ================================================================================

The scoreboard sends at most one update per cycle, over one port. An entry
issues a word only in the cycle in which it sends the word's update, so the
update is in the bank's input queue before the word can even reach the
issue link. A bank takes no acknowledgment while an update waits in its
input queue, so an acknowledgment is never applied before the update that
counted its operation.

3.5 Freeing an entry
--------------------

Every update carries its entry index. When the bank applies an update whose
entry is empty (the scoreboard's ``entry_empty`` vector, one bit per entry,
read by the update's index), the bank holds no undelivered event for that
entry, and no other update of that entry waits at the bank's input, in its
input queue or in stages L and D, the bank writes "none" into the record
and sends a FREE event. An entry that issues two words in quick succession
has two updates on the way, and only the last may free it. From
then on the bank decides the target's commands itself. An entry becomes
empty only by issuing its last head, which always sends an update, so every
empty entry is freed. Forwards reach an entry only from its own bank,
through a single event register, so no forward can be in flight when the
bank frees the entry.

3.6 Choices made in the protocol
--------------------------------

The list below records what the plan left open and how it is settled.

* A release that becomes the head behind an outstanding acquire closes the
  epoch at once, so the acquire's response alone wakes it when the closed
  epoch has already drained, and the 12-cycle bound holds.
* Wakes are edge events. A wake is sent only on a change to clear, or on a
  CLOSE that finds the target clear, so a waiting head receives exactly one.
* Events from a bank leave through one register in order, so a WAKE never
  overtakes the NEW that created its entry.
* The entry for a command is reserved at acceptance, so the bank never
  waits for an index.
* A FORWARD to an entry that is empty but not yet freed becomes its head.
* The second-row exception applies only once the release head has sent its
  CLOSE.
* The update queue never writes back a record whose row is in stage L or D.

The faults behind the rules on WAKE and on freeing, with their
counterexamples, are described in *Memory-Ordering Unit: Model Checking*.

4 Pipelines
===========

4.1 Command path
----------------

A command enters the skid register in the cycle after its transfer. It
leaves when its tag is not busy, the entry pool offers an index, the free
descriptor slots outnumber the issue-queue occupancy, the issue queue has a
free slot and its bank has an input-queue credit. It then claims the tag,
takes the entry index, writes its word into the issue-queue slot, and is
registered toward its bank. A bank takes one operation per cycle into its
pipeline: an update first, then a command, then an acknowledgment.

=======  ======================================================
Stage    Work
=======  ======================================================
L        update-queue lookup; SRAM read when the row misses
D        SRAM data out, registered
X        forward-compare, decrement or increment, zero test,
         decision, events
=======  ======================================================

At X the record is taken from the previous X result if the row matches,
else from the update queue, else from the SRAM data. The result is written
into the update queue, which holds 4 records, one per row. In every cycle
in which L does not read the SRAM, the queue writes one record back, from
the lowest slot whose row is not in L, D or X. A record whose row is in L
or D must stay, because the operation there would then miss it.

L passes an operation to D only while the queued records and the
operations in D and X number 4 or fewer. The test reads registers only,
because it is on the L-stage stall path. Each operation in D or X can still
take a new record at X, so no record is kept for the operation leaving L.
The queue never runs short, because while L stalls the SRAM port is free
and a record is written back unless L, D and X hold all of them, and an
operation that holds a record takes no new one.

4.2 Acknowledgment path
-----------------------

The acknowledgment-to-issue path takes 12 cycles without contention.

=======  ===============================================================
Cycle    Work
=======  ===============================================================
1        acknowledgment register at the south edge
2        acceptance test, awaiting bit cleared, table read issued
3        table record out, bank computed, crossbar request
4        crossbar register at the bank, taken or refused
5        L: update-queue lookup, or SRAM read on a miss
6        D: SRAM data out
7        X: forward-compare, decrement, zero test
8        WAKE in the bank's event register
9        index match, entry decides its head
10       ready entry selected
11       head word into the issue output buffer
12       ``iss_valid``
=======  ===============================================================

An acknowledgment that cannot enter its lane sets its tag's pending bit.
The lane picks a pending tag whenever its cycle-2 stage is free. A read
that meets a table write to the same word in the same cycle is repeated in
the next cycle, because the register file gives no read data for that case.
A lane requests the crossbar only while it holds a completion reservation.
A request that loses the crossbar arbitration, or that its bank does not
take at cycle 4, sets the pending bit again and returns the reservation.
The bank's acceptance at cycle 4 is the commit point: from there the
acknowledgment is applied once and its completion event is produced once.

4.3 Issue path
--------------

The issue queue holds 16 slots in acceptance order. A slot is decided by
its bank: issue, with the epoch, or held. The queue's head slot issues if
decided for issue, and is skipped once the scoreboard has copied a held
slot's word. A woken head takes the output buffer ahead of the queue. The
output buffer holds two words. When a word is transferred on the issue
link, its record (target, epoch, class, issue time) is written into the
table and its tag's awaiting bit is set.

5 Flow control and throughput
=============================

Backpressure enters only at the command link. Entries, descriptor slots,
issue-queue slots and bank input credits are reserved at acceptance, so no
unit downstream of the classifier waits for space that only later commands
could free. Acknowledgments are never refused at the port. Completion
backpressure stops the lanes, whose pending bits hold the work.

With random targets, ``iss_ready`` and ``cpl_ready`` high and tags free, one
command is accepted in every cycle. The testbench's workload prints the
figure ``ops_per_kcycle``. The bound is 1,000.

6 Clocks, resets and crossings
==============================

Every flop is reset synchronously. Each reset input passes a two-flop
synchronizer in its own domain, ``u_rst_sync`` on ``clk`` and
``u_apb_rst_sync`` on ``apb_pclk``. The synchronizers have no reset of their
own, so assertion and release both pass the two stages. The edges are
counted from the first rising edge that samples the input low, or high for
the release, and are listed in the table below. The flops take their reset
values at edge 3, so the unit still takes and drives transfers at edges 1
to 3.

======  ========================================  ========================================
Edge    After the reset input falls               After the reset input rises
======  ========================================  ========================================
1       first stage low, unit in operation        first stage high, unit held in reset
2       second stage low, unit in operation       second stage high, unit held in reset
3       every reset flop takes its reset value    first edge of operation
======  ========================================  ========================================

A reset input must stay low for at least two cycles of its clock, so that
one edge samples it cleanly, and the clock must run while it is low. After
the core reset the banks clear their SRAMs at edges 3 to 258 after the
release, and ``cmd_ready`` is first high at edge 260. The ports around both
resets are given in *Memory-Ordering Unit: Interface*, section 7.

The APB crossing is a four-phase handshake of one request level and one
acknowledge level, each synchronized by two flops, with the address, data
and write bit held stable under the request and the read data and error
held stable under the acknowledge. The core's ready level, low during reset
and the clear, is synchronized into the APB domain. The core reset clears
the request synchronizer and the core's read data and error, and the APB
reset clears the acknowledge and ready synchronizers. A core reset that acts
after the core has served an access, but before the APB side has taken the
result, therefore ends that access with data 0 and possibly no error. After
an APB reset the ready level takes two more edges to cross, so an access in
the first APB cycle after the release ends with an error. The SDC bounds
every crossing with a maximum delay of 1.25 ns and cuts its hold check.

7 Floorplan
===========

The outline is an L. Its bounding rectangle is 1.5 times as wide as it is
high, and its north-east quarter is cut out for the transmit scheduler and
blocked on every layer. The outline is derived by the floorplan script from
the synthesized netlist: the cell area, with every flop counted at the size
of its scan twin, is divided by the utilization of 52% to give the free
area, and the macros, their 2 um halos and the notch are added. For the
netlist of the frozen RTL (section 10) this gives the figures below.

=================================  ==========================
Item                               Value
=================================  ==========================
Cell area with scan flops          21,889 um2
Free area at 52%                   42,097 um2
Die (bounding rectangle)           337.392 x 225.180 um
Bounding rectangle area            75,974 um2
Notch                              167.616 x 111.510 um
Die area of the L                  57,283 um2
Core (bounding rectangle)          335.232 x 223.020 um
=================================  ==========================

The macros stand at the outer edges, upright, with their pins on M4 on
their west or, mirrored, east edge, each facing a channel that leads to its
logic. Eight counter-bank SRAMs stand along the north edge of the NW
quarter and eight along the south edge of the SE quarter, the four table
register files on the south edge between SW and SE beside the
acknowledgment pins, and the two descriptor SRAMs on the west edge of the
SW quarter. The scoreboard, crossbar and issue logic fill the middle
around the inner corner. Pins are placed by the edges that the
*Memory-Ordering Unit: Integration Notes* give.

The power grid has M1 and M2 rails, M5 and M6 straps every 4.32 um, M5
straps over the SRAMs to join their M4 supply pins, one-track M7 straps
every 4.096 um, and 0.8 um M8 and M9 straps every 8.64 um, with the supply
pins on M9. M7 straps can't be wider, because a wider strap needs more
spacing than the room between two reserved tracks, so the M8 and M9 pitch
sets the static drop (run 09: 4.2% at 17.28 um, 1.5% at 8.64 um). The three manufacturability rules are generated from
the kit: clock trunks on M5 and M6, one site of padding on each side of
every flop, clock gate and cell with four or more signal pins, and every
fourth M7 track blocked for signals. The M7 supply straps stand midway
between two reserved tracks, and the power-grid stage stops if any supply
shape reaches a reserved track.

8 Timing
========

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets and 10% on the SRAMs, whose views are typical only. The
port budgets and uncertainties are those of the locked limits, counted from
the mean clock arrival. The critical paths of the design are the X stage
of the counter banks, the table read into the lanes' crossbar request, and
the scoreboard's selection into the issue output buffer. At placement of
run 07 the worst setup slack at SS was +98 ps against a limit of -62 ps
(5% of the period) for the trial netlist.

Hold is repaired after the clock tree with a margin of 14 ps. The
extraction after routing reads hold on the SRAM address pins at FF about
9 ps worse than the router's estimate, so a margin of that size leaves a
few ps in hand, while the 20 ps of run 10 cost 26,021 hold buffers, most of
them on scan paths. The detailed routes in the crowded middle of the block
come out longer than the global-route estimate, so a repair stage after
routing extracts the block, mends slew, load, setup and hold on the
extracted parasitics with 5 ps of hold kept in hand, and routes the changed
nets again. In run 12 it closed five pins over the slew limit (run 11) and
sign-off read +57.6 ps of setup at SS and +7.6 ps of hold at FF.

9 Size and verification
=======================

The cells of each unit at the first synthesis and after the sizing of run
07 are recorded in the run records. ``WAKEUP_ENTRIES`` is 48, the lowest
value that the requirements accept and the nearest to the planned 50,000
cells. The synthesized netlist of the frozen RTL holds 139,368 cells, of
which 30,971 are flops (run 10). Every register bit of the kit costs a
flop, an inverter and a multiplexer, because the flops have only an
inverted output and no enable, which puts the design at 2.8 times the
plan's estimate.

The protocol is model-checked as *Memory-Ordering Unit: Model Checking*
describes. The testbench, its runs and their results are described in
*Memory-Ordering Unit: Verification*.

10 RTL freeze
=============

The RTL is frozen as it stands at commit 950ed08, where it last changed in
675f170. Its first whole sign-off run is recorded as run 10, and the run
that signs off the current flow as run 12. A later change to ``rtl/``
needs a reason from a report, a review or a failing test, and is recorded
in a run record. Coverage is part of CI from this commit on.
