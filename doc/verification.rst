..
   ==========================================================================
   verification.rst        Testbench, checks and runs of the unit
   ==========================================================================

=====================================
Memory-Ordering Unit: Verification
=====================================

1 Testbench
===========

The testbench ``mou_tb`` drives the unit at its ports alone and checks every
transfer against a model of its own, written from *Memory-Ordering Unit:
Interface*. It instantiates ``mou`` with its default parameters, reads
nothing inside it, and runs in Verilator (``--binary --timing``) as well as
in the four-state simulator. Its files are listed below.

==========================  ============================================================
File                        Contents
==========================  ============================================================
``tb/mou_tb_pkg.sv``        sizes, register addresses, operation record, word functions
``tb/mou_model.sv``         checking model, class ``mou_model``
``tb/mou_apb_master.sv``    APB master with a time-out on every access
``tb/mou_tb.sv``            top: clocks, resets, stimulus, the runs
==========================  ============================================================

The core clock takes its period from ``+period_ns``, which sign-off adds to
every run. ``apb_pclk`` has a 10 ns period and starts at 3.3 ns, so that its
edges drift against those of ``clk``. A run is chosen with ``+test=NAME``
and seeded with ``+seed=N``. ``+trace`` prints every transfer.

At each rising edge of ``clk`` the testbench samples all ports, hands the
sample to the model, and then drives the inputs for the next cycle.
Commands come from a queue filled by the directed cases or from a
generator, which draws targets either uniformly or from a small set.
Acknowledgments come from a plan indexed by cycle and lane, filled when an
operation issues (after a fixed or random delay, or withheld for a case to
release). ``iss_ready`` and ``cpl_ready`` are high or random at a set
percentage. A generated command takes a tag that has been free for at least
16 cycles, unless it is meant to wait on a tag in flight.

A watchdog ends a run that has not finished after 120 us of simulated time
with BENCH FAIL, and every wait for an event has its own time-out, whose
message names the operation. The first failed check ends the run. The model
is handed no sample before the power-on reset has acted, five cycles after
the start, because a gate-level simulation may drive any output until then.

2 Checking model
================

The model keeps one record for each accepted command, from acceptance to
issue, acknowledgment and completion. For each target it keeps the open
epoch and the commands not yet completed, in arrival order, and for each
tag its live commands. The epoch of a write is the parity of the releases
to its target accepted since the core reset, including the write itself if
it is a release.

The unit's processing cycle is not visible at the ports. The model learns
it from the latency field of the completion event, and a rule that needs an
acknowledgment processed before an issue is checked in two steps: the
acknowledgment must have arrived before the issue, and its processing
cycle, once delivered, must lie before the issue.

The checks below are made continuously in every run.

==========================  ======================================================================
Check                       Rule
==========================  ======================================================================
issued word                 equals a command accepted with a legal class and not yet issued
release                     issues after the acknowledgments of all earlier writes to its target
                            have been processed
after an acquire            an operation issues after the earlier acquire to its target has been
                            processed
passing                     an operation passes an earlier one to its target only where section 4
                            of the interface allows it: a relaxed write past a closing release
                            that is the head, or a woken operation past a relaxed write that had
                            issued at once behind a closing release
tag reuse                   a command on a tag in flight issues after the old operation's
                            acknowledgment has been processed
acknowledgment              taken only on lane ``tag[1:0]``, outside the reset and the clear, for
                            an issued operation with no acknowledgment taken; every other one
                            adds to the expected ACK_DROP, except during the core reset
completion                  one for each taken acknowledgment, with its tag, class, target and
                            epoch, and the reserved bits 0
latency                     issue cycle plus latency lies between the acknowledgment's arrival
                            and the delivery, modulo 2^17
link stability              while valid is high and ready low, valid stays high and the data
                            holds, on the issue and completion links
unknown values              ``cmd_ready``, ``iss_valid``, ``cpl_valid`` and ``apb_pready`` are
                            known once reset has acted
core reset                  ``cmd_ready``, ``iss_valid`` and ``cpl_valid`` low in the reset;
                            ``cmd_ready`` low in the clear and high 256 to 264 cycles after
                            ``rst_n`` is released
STOP                        ``cmd_ready`` low and no command taken while CTRL.STOP is set
end of run                  all operations drain; STATUS reads 3; CMD_COUNT, ISS_COUNT,
                            CPL_COUNT, ACK_DROP and ILLEGAL equal the model; OCCUPANCY reads 0;
                            TAG_WAIT reads 0 if no command met a tag in flight
==========================  ======================================================================

3 Runs
======

Sign-off runs the testbench once for each entry below, with
``+period_ns=1.25`` added, or ``+period_ns=1.111`` for the 900 MHz grade.
Cycle counts are those of the runs on the RTL.
The full run is the longest.

==============================  ============  ==========================================================================
Plusargs                        Cycles        Contents
==============================  ============  ==========================================================================
``+test=workload +seed=1``      9,970         ``iss_ready`` and ``cpl_ready`` high, uniform targets, 14 relaxed writes
                                              to one release and one acquire, each acknowledged on its lane 64 cycles
                                              after issue, ``cmd_valid`` high from the end of the clear. Prints
                                              ``FIGURE ops_per_kcycle`` over 8,000 cycles after a warm-up of 1,000,
                                              and fails below 1000, the rate that section 5.1 of the interface
                                              gives for these conditions. Checks HELD_COUNT against the operations
                                              that waited over 40 cycles
``+test=random +seed=N``        8,870 to      seeds 1 and 2; three to eight targets, one more in the bank of the
                                9,430         first; 45% relaxed, 25% release, 25% acquire and 5% illegal; random
                                              ``cmd_valid``, ``iss_ready`` and ``cpl_ready`` in phases;
                                              acknowledgments 1 to 200 cycles after issue, 5% of them twice; 3% of
                                              cycles with an acknowledgment of an idle tag or on a wrong lane; 2% of
                                              commands on a tag in flight; STOP set and cleared, and counters read
                                              under traffic
``+test=burst +seed=N``         8,300         seeds 1 and 2; 32 targets of one counter bank; acknowledgments held
                                              until 48 are outstanding and then sent four a cycle, one a lane, while
                                              commands to the same bank go on; tags take the lanes in turn; ten
                                              phases of 500 cycles with ``cpl_ready`` from 15% to 90%, each ending
                                              with every held acknowledgment sent within 5 cycles, with commands
                                              stopped in every other one; at least 100 cycles with four
                                              acknowledgments
``+test=full``                  12,460        held releases fill every wakeup entry (the number is read from PARAM)
                                              and one more closes the link until an entry is freed; 32 held heads
                                              with followers fill the 512 descriptor slots and close the link;
                                              OCCUPANCY and HELD_COUNT checked at each step; then the two entry
                                              sweeps (table below)
``+test=ordering``              16,055        directed cases of section 4 of the interface, with the 12-cycle wake
                                              bound in the cases below that give it, then the passing-write cases
                                              (tables below)
``+test=errors``                3,570         the four kinds of dropped acknowledgment, a command on a tag in flight,
                                              the illegal class, and tags 0 and 4 of one table word (table below)
``+test=resets``                7,300         core reset in mid-traffic and mid-access, APB reset in mid-access and
                                              mid-traffic, short core reset, core reset with row 0 of every bank in
                                              use (table below)
``+test=latency``               6,770         completion latency under long ``cpl_ready`` stalls, and QUIESCENT with a
                                              tag in flight, a completion undelivered and a release held
``+test=registers``             7,340         ID, PARAM, CTRL, read-only and unlisted addresses, STOP, OCCUPANCY and
                                              HELD_COUNT with one head and two followers, counters after a short mix
``+test=banks +seed=1``         11,690        row 0 of every bank after power-on, then the update-queue fill of
                                              every bank (tables below); then each of the 16 counter banks in turn
                                              for 300 cycles, on four targets of the bank whose rows differ in two
                                              bits drawn at random (t and t with row bit k inverted and bit k mod 4
                                              inverted with it); 70% relaxed, 15% release, 15% acquire;
                                              acknowledgments 1 to 8 cycles after issue for 150 cycles, then held
                                              until 12 are outstanding and sent four a cycle
==============================  ============  ==========================================================================

The directed cases of ``ordering`` are listed below. Those named after a
counterexample come from *Memory-Ordering Unit: Model Checking*, on target 5
with tags 1 to 4.

=============================================  ================================================================
Case                                           Expected
=============================================  ================================================================
release with nothing outstanding               issues at once, and a later write with it
release wake                                   a held release issues at most 12 cycles after the acknowledgment
                                               of its last write, and a second release 12 cycles after the
                                               first one's
acquire then release                           the release stays held and issues at most 12 cycles after the
                                               acquire's response
write, acquire and release, both orders        the release issues at most 12 cycles after the later of the
                                               response and the write's acknowledgment, sent two cycles apart
write passes a release                         a relaxed write behind a closing release issues at once; a
                                               release and a write behind it wait, and issue in order
acquire passes writes                          an acquire issues with a write outstanding; a later release
                                               waits for that write
follower order                                 nine followers of every class issue in arrival order
epochs out of order                            writes of both epochs acknowledged new one first
release behind a draining release              the second release accepted from 6 cycles before to 6 after the
                                               acknowledgment that drains the first, and issued only after the
                                               first one's acknowledgment
write behind a queued acquire                  the acquire accepted from 6 cycles before to 6 after the drain,
                                               and the write behind it issued only after its response
relaxed write after returned acquire           counterexample: the write issues before the first write's
                                               acknowledgment, in epoch 1
release woken beside a passing write           counterexample, swept 0 to 16 cycles; then one write held
                                               behind an acquire on every wakeup entry
release and write woken by one response        counterexample, the last release swept 0 to 16 cycles after the
                                               response
release under update-port contention           counterexample, with 17 responses four a cycle
release after two close relaxed writes         counterexample, gaps 0 to 3 cycles; no acknowledgment dropped
=============================================  ================================================================

The passing-write cases follow. In each, a relaxed write that the first or
second row of the interface's table issues must reach ``iss_valid`` within
13 cycles of its transfer (10 with nothing else in flight, and up to three
for the operation just ahead of it at its counter bank or an event of
another bank in the scoreboard's stage), and HELD_COUNT, read with the block
settled, must grow by exactly the operations held. Misses are counted, and
the run fails at its end.

=============================================  ================================================================
Case                                           Expected
=============================================  ================================================================
writes at full rate                            write, release and write to targets 2709, 474 and 774, one
                                               command a cycle, nothing acknowledged: each second write issues,
                                               and HELD_COUNT grows by 3
write after a woken release                    a write 1 to 3 cycles after the acknowledgment that wakes a held
                                               release issues, and the release keeps the 12-cycle bound
two writes after a woken release               two writes back to back, 0 to 12 cycles after that
                                               acknowledgment, both issue, and HELD_COUNT grows by 1
write behind a promoted release                a write 0 to 16 cycles after the acknowledgment that lets the head
                                               ahead of a promoted release issue; where it is transferred after
                                               that head's issue it issues, in the epoch that the promoted
                                               release opens, before that release
write behind a promoted release under          as above, with releases on 24 other targets woken just after the
update-port load                               head, so that the promoted release's CLOSE waits for the update
                                               port; the write, 2 to 5 cycles after the head's issue, issues
                                               before the head is acknowledged
writes past held releases at one a cycle       a release held behind a write on each of targets 3200 to 3231,
                                               two in every counter bank, then 320 writes one a cycle, the i-th
                                               to target 3200 + (i mod 32): all are taken on 320 consecutive
                                               edges, each issues, no release issues before its own write is
                                               acknowledged, and HELD_COUNT grows by the 32 releases alone
writes past held releases beside woken         releases held on 4011 (bank 14) and 3334 (bank 11), and five
writes                                         writes held behind an acquire on each of 406, 558 and 575
                                               (bank 14); the acquires' responses at edges A, A + 2 and A + 4,
                                               and from A + 2 48 writes alternating between 4011 and 3334: all
                                               are taken by A + 133 and each issues within 49 cycles, the 15
                                               held writes issue after their responses, the releases keep the
                                               12-cycle bound, HELD_COUNT grows by the 17 held operations, and
                                               the unit drains and reads quiescent
=============================================  ================================================================

The last case can't run at one command a cycle. Every write to 4011 costs
counter bank 14 two operations (its command and the COUNT of its issue),
so those writes alone keep the bank busy in every cycle, and the bank also
takes the 15 woken COUNTs and the three responses. The stream is given
twice the bank's 66 operations, and each write the 13-cycle bound plus two
cycles for each of the 18 other operations of the bank. These two limits
are a judgement from that count, not a derived bound. On b6cbffb the
stream takes 80 edges and the slowest write issues 35 cycles after its
transfer.

On the RTL of 8043058, before the ordering repair, the passing-write cases
up to the promoted release under update-port load miss 33 times, in every
case but the one without load on the update port, which the write meets
only after the release has sent its CLOSE. On the RTL of ff64253 the two
stream cases miss: the 320 writes take 621 cycles and the slowest issues
43 cycles after its transfer, and in the last case 17 of the 48 writes
are taken, the last at A + 18, and the unit never drains.

Three cases hold a woken head to the 12-cycle bound where section 4 of the
interface does not give it, so they check the timing of this design rather
than the interface. In "write, acquire and release" the second
acknowledgment arrives two cycles after the first, and in "write after a
woken release" and "write behind a promoted release" a command to the same
target can arrive within the 12 cycles.

The cases of ``errors`` are listed below. ACK_DROP is read after each.

=============================================  ================================================================
Case                                           Expected
=============================================  ================================================================
idle tag                                       dropped and counted
wrong lanes, then a second one after the       two wrong lanes dropped, the right one taken, the late one
completion                                     dropped
second acknowledgment in the next cycle        the first taken, the second and one on a wrong lane in the
                                               same cycle dropped
acknowledgment of a held release               dropped; the release still issues after its write
command on a tag in flight                     ``cmd_ready`` low from the next cycle for 40 cycles, the command
                                               behind not taken, TAG_WAIT within 4 of the cycles from
                                               acceptance to the old operation's processing
illegal class                                  counted in ILLEGAL, not issued, tag not claimed
tags 0 and 4                                   one acknowledged 0 to 12 cycles after the other is accepted,
                                               and -2 to 2 cycles from the other's issue transfer, held by
                                               ``iss_ready``; both ways round
=============================================  ================================================================

The entry sweeps of ``full`` are listed below. Their targets are placed
three to a row, each of the three in its own bank. One wakeup entry is kept
free throughout, because a command leaves the skid register only while an
entry is free.

=============================================  ================================================================
Sweep                                          Expected
=============================================  ================================================================
one-off write on every entry: all entries but  each write issues within 40 cycles of its acceptance; the
one hold a release behind an outstanding       release then issues at most 12 cycles after its write's
write; in turn a relaxed write is sent past    acknowledgment. A new release takes the freed entry at each step,
each release, and the release's write is       so that 48 steps reach every entry
acknowledged alone
wakes and followers: 16 rounds in which all    the releases stay held until their writes are acknowledged, four
entries but one hold a release, with the       a cycle; everything then drains in order and OCCUPANCY reads 0.
k-th target in bank k plus the round number;   Entries are taken lowest first, so each entry is woken from most
in the first four rounds, none to three        banks over the rounds, mostly in epoch 1. The followers give lists
followers (acquire, relaxed write, release)    of one and of several, and an acquire that becomes a head
=============================================  ================================================================

Targets 0 to 15 hold row 0 of banks 0 to 15, the first row that the
counter clear writes. The row 0 check of ``banks`` and ``resets`` is listed
below, with ``iss_ready`` and ``cpl_ready`` high.

=============================================  ================================================================
Step                                           Expected
=============================================  ================================================================
a release, then a relaxed write, then an       each issues within 40 cycles of its acceptance, in the epoch
acquire on each target                         that a reset record gives (release and write 1)
a second release on each target                held; still held 40 cycles after the first release and the write
                                               are acknowledged
the acquire's response                         the second release issues at most 12 cycles after it, in epoch 0
=============================================  ================================================================

The update queue of a counter bank holds four records and writes one back
in every cycle in which stage L does not read the SRAM (section 4.1 of
*Memory-Ordering Unit: Specification*). Commands to more rows than the
queue holds, sent back to back to one bank, each miss the queue, so L reads
in every cycle in which it moves and the queue fills. The fill of ``banks`` takes each bank in turn,
with eight targets in distinct random rows of the bank, ``iss_ready`` and
``cpl_ready`` high, one command a cycle, and acknowledgments sent four a
cycle, one a lane, only at the steps below. The counters are checked
against the model after the last bank.

=============================================  ================================================================
Step                                           Expected
=============================================  ================================================================
a relaxed write, a release and a second        each first write issues within 40 cycles of its acceptance;
relaxed write on each target, in three         every release is still held 12 cycles after the last command
batches of eight                               is accepted
the first writes acknowledged                  the releases issue, and so do the second writes, which may pass
                                               their releases
an acquire, a relaxed write and a release on   the acquires issue within 40 cycles of their acceptance; the
each target, in three batches                  writes and releases are held
the releases and second writes acknowledged    the writes and releases are still held 12 cycles later
the acquires' responses                        the writes issue; the releases are still held 12 cycles later
the writes acknowledged                        the releases issue, and everything drains
=============================================  ================================================================

The cases of ``resets`` are listed below.

=============================================  ================================================================
Case                                           Expected
=============================================  ================================================================
core reset of 80 cycles in mid-traffic, as     the read ends with ``apb_pslverr`` and 0; 20 acknowledgments in
a read starts                                  the reset are not counted and 30 in the clear are; a read in the
                                               first APB cycle after the reset ends with an error; the command
                                               offered through the reset is taken in the first cycle after the
                                               clear; all counters equal the model
core reset as a write of STOP starts           the write ends with an error and is not replayed: CTRL reads 0
short core reset of 4 cycles as a read starts  the read ends with an error and does not hang
APB reset of 3 cycles in mid-access and        the access is abandoned; ``apb_pready`` stays low; an access in
mid-traffic                                    the first APB cycle after the reset ends with an error, and one
                                               a cycle later completes normally
core reset with a command and an               the commands taken at edges 1 to 3 and the acknowledgments there
acknowledgment at each of edges 1 to 3,        are lost; the links are quiet from edge 4 and ``cmd_ready`` rises
behind a stream of writes                      by edge 260 after the release; all counters equal the model
core reset falling at each step of a read's    a read whose ``apb_pready`` rises before edge 3 completes as in
round trip                                     operation; a later one returns 0
core reset falling at each step of a write of  a write that completes before edge 3 has no error; STOP reads 0
STOP                                           after the reset
APB reset under a write of STOP, its access    the write takes effect only with its access phase at edge 2; the
phase at edge 2 or at edge 3, with a command   command and the acknowledgment pass untouched; the first access
and an acknowledgment at edges 1 to 3          after the reset ends with an error
APB reset with STOP set                        STOP stays set
core reset with a write and an acquire         every target then behaves as after the clear: the row 0 check
outstanding and a release held on each of      passes
targets 0 to 15
=============================================  ================================================================

4 Readings of the interface
===========================

Some checks rest on a reading of the interface where it leaves a choice.
They are listed below.

* The epoch of every target is 0 after the counter clear.
* An acknowledgment is taken only after the operation's transfer on the
  issue link. The testbench never acknowledges an operation between its
  acceptance and its issue, except while it is held.
* The processing cycle that the latency field gives is the cycle in which
  the bank takes the acknowledgment, so an operation that waits for it must
  issue after it. The delivery order of completions is free.
* HELD_COUNT counts each held command once, as head or follower.
* PARAM gives the number of wakeup entries, which must lie between 48 and
  96, and 512 descriptor slots.
* When no wakeup entry or descriptor slot is free, the link may close
  before the next command or with it in the skid register. Both are
  accepted, and nothing more may be taken.
* A head and two followers use two or three descriptor slots. With all 512
  slots in use OCCUPANCY must read 512.
* An address that is not listed includes the unaligned ones (0x001,
  0x006), which must end with ``apb_pslverr``.
* The core reset takes effect within five cycles of its assertion, and the
  clear, with the synchronizer, lets ``cmd_ready`` rise 256 to 264 cycles
  after the release.

5 Results
=========

The results of the runs on the committed RTL (48 wakeup entries) are
listed below. Processor times are those of Verilator, with the model built
at ``-O1`` as sign-off builds it, one run at a time. The twelve runs take
7.5 s together. An earlier version of the checking model also held
completions to the order of their processing cycles. The interface leaves
that order free, because the sixteen banks hand their events to the
completion queue one at a time, so that check was taken out. The burst run
first stopped on a bank assertion, which came from a fault in the bank's
search of its update queue, since corrected.

==============================  ======  ========  ==============================================================
Run                             Result  Time (s)  Note
==============================  ======  ========  ==============================================================
``test=workload,seed=1``        pass    0.85      ``ops_per_kcycle`` 1000
``test=random,seed=1``          pass    0.50
``test=random,seed=2``          pass    0.55
``test=burst,seed=1``           pass    0.68
``test=burst,seed=2``           pass    0.61
``test=full``                   pass    0.91      48 wakeup entries read from PARAM
``test=ordering``               pass    0.75      12-cycle wake bound held
``test=errors``                 pass    0.22
``test=resets``                 pass    0.44
``test=latency``                pass    0.42
``test=registers``              pass    0.49
``test=banks,seed=1``           pass    0.53      update queue full in all 16 banks
==============================  ======  ========  ==============================================================

All twelve runs also pass with every variable and memory started at all
ones and at random values (Verilator's ``+verilator+rand+reset+1`` and
``+2``, two seeds each), with the RTL's assertions off
(``+verilator+noassert``). The assertions are skipped only while the
synchronized reset is high, and that flop itself starts at a random value,
so an assertion of the update queue (``mou_bank_queue.sv:133``) can fire
in the first cycle, before the reset has reached it. Before the model
waited for the power-on reset, such starts could also fail a run in its
second cycle, on an issued or completed word left over from the random
state. Sign-off's gate-level runs from random starts and all ones carry no
RTL assertions and pass (section 5.2).

The run ``+test=wrap``, which runs past the wrap of the 17-bit latency
field, passes too, and takes about 8 s, so it stays out of the sign-off
list.

5.1 Mutants
-----------

The runs were repeated on the mutated netlist of the sign-off mutant check,
with each mutant that the earlier runs had let through switched on. The
mutants caught now are listed below. The file lines are those of the RTL
before the ordering repair of run 24, and sign-off draws its mutants anew
from each netlist.

==================================================  ============  ============================================================
Mutant                                              Run           First failure
==================================================  ============  ============================================================
``mou_issue.sv:164``, ``count > 1`` stuck at 0      workload      ``ops_per_kcycle`` 997, below one command a cycle
``mou_bank.sv:85``, clear of bank 4 starts at       resets        release on target 4 not issued in 200 cycles after the
row 1                                                             core reset (banks also fails with all-ones or random starts)
``mou_scoreboard.sv:416``, ``oneoff_valid``         full          one-off sweep, release after a passing write not issued
inverted in the one-off mask                                      in 200 cycles
``mou_scoreboard.sv:369``, free decode stuck at 1   full          follower sweep not drained in 6000 cycles
``mou_scoreboard.sv:367``, WAKE epoch decode stuck  full          follower sweep not drained, a release held (both mutants)
at 0
``mou_scoreboard_entry.sv:77``, entry 46            full          one-off sweep, write past a held release not issued in
``acquire`` stuck at 1 in ``blocked``                             200 cycles
``mou_bank_queue.sv:49``, bit 2 of the slot 3 row    banks         queue fill of bank 14, release on target 1663 issued
inverted in the lookup of bank 14                                 before its write's acknowledgment (cycle 4654)
``mou_bank_queue.sv:119``, slot 3 write enable       banks         queue fill of bank 0, release on target 3144 issued
inverted in bank 0                                                before its write's acknowledgment (cycle 765)
==================================================  ============  ============================================================

With the queue fill in ``banks``, the sign-off mutant check caught 30 of 30
mutants and 19 of 20 control mutants.

5.2 Gate level and own simulations
----------------------------------

Sign-off's gate-level check ran every run of the testbench on the
synthesized and the routed netlist, from three random starts and from all
ones, and all 24 items passed (runs 10 and 12). The block's own
simulations, which sign-off does not make, are listed below, with their
results in runs 10 and 12.
Each is seen to fail on a bad input kept in ``tests/cases/``
(``make check-cases-sim``).

=========================  ==========================================  ================================================
Simulation                 What is checked                             Result
=========================  ==========================================  ================================================
reset, RTL                 power-on, core reset alone and APB reset    pass, ``cmd_ready`` rises 260 cycles after the
(``make reset-sim``)       alone in the four-state simulator, with     core reset
                           no control output unknown at the end of
                           each reset and for 656 cycles after it
reset, synthesized         the same on the synthesized netlist with    pass
netlist                    the kit's cell models
scan flush                 a 0011 pattern and a walking one through    pass, 4,417 stages in chains 0 to 5, 4,415 in
(``make scan-flush``)      all eight chains of the routed netlist,     chain 6 and 55 in chain 7, every chain inverting
                           with ``scan_en`` high
=========================  ==========================================  ================================================

The flush finds a lost, added or cut stage, but not two stages that trade
places inside one chain. Both simulations run without cell delays.

6 Not covered
=============

The latency field across its wrap takes 131,072 cycles, so ``+test=wrap``
is kept out of the sign-off list and run by hand. It passes on the RTL in
8.0 s. Verilator has two states, so the check for unknown outputs bites
only in the four-state simulator. Scan and the absence of a combinational
path from input to output are left to their own checks.

The update queue of a counter bank holds its fourth record only while L
reads the SRAM in most cycles, which the queue fill of ``banks`` brings
about in every bank. A probe bound into each bank's queue, in a copy of the
testbench kept out of the repository, counted the writes of slot 3 and the
cycles with four records held on ``+test=banks +seed=1``, as listed below.
Before the fill was added, the same run wrote slot 3 in no bank. Over the
twelve runs the probe counted 511 writes of slot 3 (108 in ``banks``, 208
in ``burst`` seed 1, 181 in seed 2, 13 in ``workload`` and 1 in
``resets``).

========================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Bank                      0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
========================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Writes of slot 3          6    7    9    5    7    8    8    6    7    6    6    5    7    6    7    8
Cycles with four records  12   11   11   11   11   11   12   11   11   11   12   12   11   12   14   11
========================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The rule that holds a release head's CLOSE while an ACQUIRE of its entry,
or a COUNT in the epoch that the CLOSE ends, waits in a one-off place has
no bench case. Its counterexample (*Memory-Ordering Unit: Model Checking*,
section 5.5) needs the place to lose the update port to other banks' places
until the release behind a woken one has become the head, and no case was
written to bring that about from the ports.

The mutant that sets the list head of entry 31 on its last pop
(``mou_scoreboard_entry.sv:128``) remains. The head is not read while the
list is empty and is loaded again by the next append, so no test at the
ports is expected to see it.

7 Revision B
============

Revision B (section 13 of *Memory-Ordering Unit: Specification*) was
verified in release 1.3 on a patched copy of the sources, as described in
this section. From release 1.4 the patches are applied to ``rtl/``,
``tb/`` and ``model/`` themselves, the testbench runs ``clear`` in place of
``resets``, and the commands below stand at release 1.3's commit
(6c848c1), which ``make release-1.3`` rebuilds. ``make REV=b sources`` copies
``rtl/``, ``tb/``, ``model/`` and ``sim/`` into ``build/mou_rev_b/src/``
(``build/mou_900_rev_b/src/`` with ``GRADE=900``), applies the patches in
``eco/rev_b/`` to it, and writes its design description there with
``eco/rev_b_design.py``. The release files are not changed.

7.1 Testbench and model
-----------------------

The testbench patch sets ``ID_VALUE`` to 0x4D4F5502 and adds ``ACK_EDGE``
(258), the first edge after the core reset's release at which an
acknowledgment is taken or counted. The checking model is given that edge
at every release, and drops an acknowledgment without counting it from the
reset up to that edge. Before, it counted those that arrived during the
counter clear. The body of ``resets`` becomes a task that the new run
``clear`` also calls, and the 30 acknowledgments that it sends in the clear
of its first core reset are now expected uncounted. The reference model
gains ``core_reset`` and ``clear_done``, between which an acknowledgment is
dropped and not counted, and three test cases of that rule.

The run ``clear`` first does everything that ``resets`` does and then the
cases below, written from sections 5.3, 6 and 7 of the interface. Edges are
counted from the release of the reset, and every ACK_DROP value is exact
and is also checked against the model's count.

=============================================  ================================================================
Case                                           Expected
=============================================  ================================================================
core reset of 40 cycles in mid-traffic, with   the read ends with ``apb_pslverr`` and 0; the eight
12 relaxed writes issued before it and         acknowledgments at edges 3 and 257 are not counted and the four
acknowledged four a cycle, lanes 0 to 3, at    at edge 258 are; the first reads after the clear give ACK_DROP 4
edges 3, 257 and 258; ID read in the first     and ID 0x4D4F5502
APB cycle after the release
after that clear, in traffic: an idle tag, a   the first acknowledgment on the right lane is taken; the other
wrong lane, and a second acknowledgment after  three are counted, so ACK_DROP reads 7
completion
APB reset of 3 cycles alone, four times, in    with the setup phase at edge 3 the read ends with
traffic: a read of ID and one of ACK_DROP,     ``apb_pslverr`` and 0; at edge 4 ID reads 0x4D4F5502 and
each with its setup phase at edge 3 and at     ACK_DROP 7
edge 4 after the release
core reset of 6 cycles at rest, with idle      the read ends with ``apb_pslverr`` and 0; ACK_DROP reads 4 after
tags four a cycle at edges 3, 257 and 258;     the clear and at the end of the run
ACK_DROP read in the first APB cycle after
the release
=============================================  ================================================================

7.2 Runs
--------

The revision's design description keeps the twelve runs of section 3 with
``+test=clear`` in place of ``+test=resets``, which it contains, so every
check of the release list is still made. The script stops with an error if
``+test=resets`` is not in the list exactly once. Sign-off runs the list
from ``signoff/mou_rev_b.toml`` and ``signoff/mou_900_rev_b.toml``, and
``make ci-rev-b`` runs the model's tests on the copy and then the design and
bench checks of the grade's list.

``make REV=b check-rev-b-test`` runs ``clear`` in the simulator twice, with
the patched testbench on the release 1.2 RTL, where it must end in BENCH
FAIL, and on the patched RTL, where it must end in BENCH PASS. Both logs are
kept in ``build/mou_rev_b/sim/``. On the release RTL the run stops in the
``resets`` part, at the check after the first core reset, whose 30 planned
acknowledgments in the clear (cycles 1220 to 1365, release at cycle 1200)
are all counted. The last lines of the log with ``+trace`` are:

.. code-block:: text

   trace 1365 ack lane 2 tag 833
   trace 1460 accept 9640d5
   BENCH FAIL at 2138.300 ns: cycle 1711: after a core reset in mid-traffic, ACK_DROP: register 01c reads 0000001e, expected 00000000

A longer excerpt is kept in ``runs/rev_b_bench_release_rtl.txt``. In a copy
of the testbench kept out of the repository, with the ``resets`` part left
out, the first new case fails on the release RTL with ACK_DROP 0x1C after
the clear (expected 4), and on a copy of the patched RTL whose drop pulse
waits one cycle longer for ``init_done`` it reads 0 (expected 4).

7.3 Results
-----------

The edge of section 5.3 of the interface was confirmed with a separate
bench, also kept out of the repository, that sends idle tags on all four
lanes at one edge after the release of a core reset and reads ACK_DROP
after the clear. The counts at the edges tried are listed below.

==========================  ===========  ==========
Edge                        Release 1.2  Revision B
==========================  ===========  ==========
1 and 2                     0            0
3 to 5, and 255 to 257      4            0
258 to 260                  4            4
==========================  ===========  ==========

The results of the checks are listed below. Simulation times are sign-off's
totals for the twelve runs in Verilator, against its limit of 40 s.

==============================================  ======  ==============================================================
Check                                           Result  Note
==============================================  ======  ==============================================================
``make REV=b check-rev-b-test``                 pass    FAIL on the release RTL, PASS on the patched RTL, 3 s
``make ci-rev-b``                               pass    25 model tests; design and bench as below
sign-off design and bench, ``mou_rev_b``        pass    6.4 s for the twelve runs, ``clear`` 19,183 cycles in 0.73 s
sign-off design and bench, ``mou_900_rev_b``    pass    7.5 s for the twelve runs
sign-off design and bench, ``mou``              pass    6.6 s, ``resets`` 16,471 cycles; release 1.2 unchanged
==============================================  ======  ==============================================================

Coverage, mutants and the gate-level runs have not been made on the
revision, and neither has its synthesis.
