..
   ==========================================================================
   25_oneoff_places.rst    One-off places, both grades laid out again
   ==========================================================================

==================================================
Run 25: one-off places, both grades laid out again
==================================================

1 Runs
======

The scoreboard's one-off path changed in the RTL, so both grades were laid
out again and signed off. The runs that decided it are listed below.

* The ordering run of the bench in the simulator on ff64253 and b6cbffb,
  and sign-off's bench (``signoff run signoff/mou.toml --only bench``) on
  b6cbffb and bf896a6 (section 2).
* ``make model`` with every correction on and each one off (section 3).
* Layouts of both grades with ``make gds`` at eight threads in clones of
  main (b6cbffb), and ``signoff run --only slack,electrical`` on the
  800 MHz one. The later commits change no input of the layout, so the
  content-stamped stages of the clones, pulled forward, built nothing more.
* ``make signoff`` at 800 MHz, stopped once the fault case
  ``ungated_register_gated`` was seen to be stale (section 4), its own
  checks having passed, then ``signoff run signoff/mou.toml -j 12
  --record`` and ``make power-classes`` at 3e30dec. ``make GRADE=900
  signoff SIGNOFF_THREADS=12`` at 795ccc6.
* CI (``.ci/run`` with an empty HOME) on 714dc5c, which failed on the
  stale fault case, and on 795ccc6.

2 One-off places
================

The ordering repair of run 24 sent every forwarded operation that issues
at once (a relaxed write past a release head, a write or an acquire into an
emptied entry) through one one-off register, which sends its COUNT or
ACQUIRE over the update port once its bank has an update credit. The NEW
and FORWARD stage waited while that register was full. That broke two
rules of the interface (sections 4 and 5.1).

* The unit could stop for good. With the stage holding a passing write of
  bank 11, the register holding one of bank 14, and bank 14's update queue
  filled by the COUNTs of woken writes, the register waited for a credit of
  bank 14. Bank 14 returns credits only as its pipeline moves, its X stage
  waited for its event register, and that register held a FORWARD that the
  stalled stage never took.
* Writes passing held releases crossed the link at one every two cycles,
  because the stage waited for the register even in the cycle in which it
  emptied.

Each one-off operation now waits in a place of its own, one for each of
the 16 issue-queue slots, since the operation keeps its slot until its
update leaves (b6cbffb). The stage never waits for a place, and places
whose bank has a credit take the update port in rotation, behind the
selected head unless a place with a credit lost the port in the previous
cycle. With several one-offs of one entry in flight, a release head sends
no CLOSE while an ACQUIRE of its entry, or a COUNT in the epoch that the
CLOSE ends, is still in a place, so that the CLOSE's zero test counts it.
Those were all taken before the release became the head. A write that
passes the release counts in the next epoch and does not hold its CLOSE.
Specification sections 3.3 and 3.4 carry the rules.

The two cases of the defect report were added to the ordering run first
(bf896a6), written from the interface. On ff64253 both miss, and on
b6cbffb both pass.

=============================================  ================================  ================================
Case                                           ff64253                           b6cbffb
=============================================  ================================  ================================
320 writes past 32 held releases, one a cycle  taken in 621 cycles, slowest      taken in 320 cycles, slowest
                                               issued 43 cycles after transfer   issued 10 cycles after transfer
48 writes past the releases of 4011 and 3334   17 taken, the last at A + 18;     48 taken by A + 81, slowest
beside 15 woken writes of bank 14              4 and 5 of the 15 woken writes    issued 35 cycles after transfer;
                                               issue; the unit never drains      woken writes by A + 122; releases
                                                                                 11 cycles after their writes'
                                                                                 acknowledgments
=============================================  ================================  ================================

The second case can't run at one command a cycle, because every write to
4011 costs bank 14 two operations, its command and its COUNT. Its limits
(all 48 taken by A + 133, each issued within 49 cycles) are a judgement
from the bank's 66 operations, not a derived bound (*Memory-Ordering Unit:
Verification*, section 3).

3 Models
========

The message and pipeline models now give every one-off operation a place
of its own, with the CLOSE rule above as a fifth correction
(``fix_close_after_oneoff``). With every correction on both pass
(protocol 1,700,619 states in 75 s, pipeline 2,141,737 in 138 s, four
threads). With ``fix_close_after_oneoff`` off both stop on "write counted
in a closed epoch" (214,420 and 230,111 states): a write passing a woken
release takes a place in epoch 1, the release issues, a release behind it
becomes the head, and its CLOSE reaches the bank before the COUNT. A first
form of the rule held the CLOSE for every one-off of its entry (62fefd5),
so a stream of writes passing a promoted release could hold its CLOSE, and
every other head, as long as the stream lasted. The RTL and the models
took the narrower rule before any layout. The pipeline model has one bank
and an event register that is delivered in every cycle, so the hang of
section 2 is outside it. With four tags it ran past five minutes, so no
model shows the hang (*Memory-Ordering Unit: Model Checking*, section 3.3).

4 Layout and sign-off
=====================

The 16 places add 22 bits each (valid, entry, bank, row, epoch and class)
to the scoreboard, with their pick and the per-entry hold decode.
Synthesis gave 103,867 cells at 800 MHz (102,075 in run 24). The worst
setup path at 800 MHz runs from bank 15's completion register into the
completion unit, and at 900 MHz from the scoreboard's WAKE notice register
into the issue unit's output buffer. The 800 MHz sign-off read +87.3 ps of
setup at SS, against +118.7 ps in run 24, and the worst setup into an SRAM
at SS, with 35 ps of uncertainty, was +186.7 ps (``addr_in[1]`` of
bank 6).

The first 800 MHz sign-off was stopped when CI failed on the fault case
``ungated_register_gated``: the new netlist no longer puts
``u_regs.illegal_count`` behind a clock gate, so the case, which renamed
bit 0 of that counter onto the ungated list, passed the check it feeds.
Which status counters synthesis gates changes from one netlist to the
next, so the case now renames bit 0 of all seven (3e30dec), and the check
fails on it in both grades' netlists. The own checks of that run had all
passed, and the layout did not change, so sign-off was run once more
with ``--record`` and the power split by class was made after it.

The sign-off runs are listed below, against run 24: 800 MHz of 3e30dec and
900 MHz of 795ccc6. Both layouts were built from b6cbffb, and no later
commit changes an input of the layout.

==========================================  ============  ============  ============  ============
Figure                                      800 MHz, 24   800 MHz, 25   900 MHz, 24   900 MHz, 25
==========================================  ============  ============  ============  ============
Sign-off verdict                            PASS          PASS          PASS          PASS
Power at the workload                       81.48 mW      82.19 mW      91.98 mW      92.08 mW
Setup slack at SS                           +118.7 ps     +87.3 ps      +70.3 ps      +68.1 ps
Setup slack at the SRAM inputs at SS        +186.0 ps     +186.7 ps     +128.5 ps     +121.3 ps
Hold slack at SS                            +28.8 ps      +13.1 ps      +30.3 ps      +33.8 ps
Hold slack at FF                            +12.1 ps      +10.1 ps      +9.3 ps       +9.4 ps
Clock insertion and skew at SS              282.8, 36.2   309.6, 47.6   300.9, 50.4   289.9, 54.2
Static IR drop                              0.74%         0.74%         0.82%         0.82%
Synthesized cells                           102,075       103,867       102,798       106,014
Reserved M7 shapes, counted                 0 of 38,386   0 of 34,357   0 of 36,492   0 of 42,750
==========================================  ============  ============  ============  ============

The excerpts of both runs are in ``runs/25_signoff_excerpts.txt``. The
800 MHz final DEF has the SHA-256
a99bbbf833f551d9ead7545014979a55a2d0a186a162d66bec3874fe22ac2322, and the
900 MHz final DEF has the SHA-256 85ab37d7afbe1bbf21dca99e9364c996af74732235a1698b1875c55f2601dc52. The reserved-track count
reads 0 of 34,357 M7 shapes at 800 MHz and 0 of 42,750 at 900 MHz. CI
(``.ci/run`` with an empty HOME) failed on 714dc5c on that fault case and
passed on 795ccc6 in 14 min 45 s (bench 526 s, mutants 883 s), beside the
800 MHz sign-off.

5 Not run or not checked
========================

* The release runs (``--release``) of both grades.
* ``make rtl-equiv``, whose golden is release 1.3's RTL: the repair changes
  the function on purpose, so it applies at 8043058.
* No model shows the hang of section 2, and the CLOSE rule of section 2
  has no bench case. Its counterexample needs a place to lose the update
  port to other banks' places until a later release has become the head.
* The limits of the stream beside woken writes (section 2) are a
  judgement, not a derived bound.
* The router leaves 198 spacing violations between port pins on the notch's
  west edge and the notch's wire blockage, which is no metal; the DRC deck
  on the GDS passes.
* A relaxed write behind a ready head that is not a release is still held
  and counted, to keep it behind that head on the link.
* One control mutant survives, on a list head that no port can see while
  the list is empty (``mou_scoreboard_entry.sv:133``).
