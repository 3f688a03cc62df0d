..
   ==========================================================================
   24_ordering_repair.rst  Ordering repair and SRAM setup margin, both grades
   ==========================================================================

===================================================
Run 24: ordering repair, both grades laid out again
===================================================

1 Runs
======

The RTL, the constraints and the reserved-track count changed, so both
grades were laid out again and signed off. The runs that decided it are
listed below. The machine was new, so every build started from an empty
``build/``.

* Trial layouts of 8043058 to the clock tree at six and four threads, to
  read setup at the SRAM inputs with the corrected uncertainty (section 3).
* Bench runs of each RTL step in the simulator, and the sign-off bench
  (``signoff run signoff/mou.toml --only bench``) of d7a46e9 (section 2).
* ``make model`` with every correction on and each one off (section 2).
* Layouts of both grades with ``make gds`` at eight threads in clones of
  main, pulled forward at each step, then ``make signoff
  SIGNOFF_THREADS=12`` for 800 MHz (ef7ef9f) and ``make GRADE=900 signoff
  SIGNOFF_THREADS=14`` (4168481, section 6). The stages redo themselves when their
  inputs' content changes, so a clone pulled forward builds what a clean
  checkout builds. The 800 MHz sign-off runs of dda82c4 and a5f8c19 were
  stopped once their bench had failed (section 2), and that of 01aaefd ran
  to its end and failed (section 6).

2 Ordering repair
=================

A relaxed write that the interface's ordering table issues at once was held
as a follower whenever its target's entry was not exactly a waiting release
head with the one-off register free. It then waited for the release's whole
epoch and was counted in HELD_COUNT. The four cases of the defect report
were written into the testbench first (the ordering run, 045d453), and on
8043058's RTL they miss 33 times.

==========================================  ================================  ================================
Case                                        8043058                           d7a46e9
==========================================  ================================  ================================
writes at full rate, three targets          third write not issued in 80      second writes 11, 13, 12 cycles;
                                            cycles; HELD_COUNT +4 (3 held)    HELD_COUNT +3
write after a woken release, d = 1 to 3     15, 14, 13 cycles; HELD_COUNT +2  12, 11, 10 cycles; HELD_COUNT +1;
                                                                              release 11 cycles after the ack
two writes after a woken release,           up to 18 cycles; HELD_COUNT +2    8 to 13 cycles; HELD_COUNT +1
d = 0 to 7                                  or +3
write behind a promoted release under       not issued in 80 cycles; release  17 to 21 cycles, before the head's
update-port load, d = 2 to 5                96 to 99 cycles after the head;   acknowledgment; release 35 to 36
                                            HELD_COUNT +27 (26 held)          cycles after the head; +26
==========================================  ================================  ================================

The mend came in three steps, each found by a check:

* 820325b let a relaxed write pass a release head in any state (waiting,
  woken, promoted with its CLOSE still to send), held the write in the
  stage while the one-off register was full or the follower ahead of it
  was being promoted, let a selected head send one update ahead of the
  one-off write so that a woken release keeps the 12-cycle bound, kept the
  entry non-empty until the write's COUNT had left, and made COUNT carry
  its epoch into the bank, because a write behind a release whose CLOSE is
  still on the way can reach the bank first. It also let a write pass a
  relaxed head that had been judged ready on arrival.
* Sign-off's bench failed the banks run on that RTL: a one-off write left
  through the issue queue ahead of an earlier relaxed head of its target,
  which was ready and took the wake path later (target 1637, cycle 7256).
  580fba0 takes no write past a ready head that is not a release, and sends
  a relaxed write into an emptied entry through the one-off register instead
  of making it the head, so that back-to-back writes there leave from their
  queue slots in order.
* Sign-off's bench then failed banks and registers on an acquire forwarded to
  an emptied entry, which became the head and passed such a one-off write
  (target 3811, cycle 4530). d7a46e9 sends that acquire through the one-off
  register too, with ACQUIRE as its update. The sign-off bench passes all
  16 items on it.

The simulator had passed the twelve runs on both faulty steps, with four
seeds each; only the sign-off bench, built with Verilator, showed them.

The message model now checks that no relaxed write that the first or second
row issues is held, without the former condition that the release head has
sent its CLOSE. With that condition put back it fails after 9,756 states.
The corrected models pass (protocol 537,858 states in 15 s, pipeline
1,681,221 in 78 s), and each correction switched off still fails
(*Memory-Ordering Unit: Model Checking*, section 4).

3 Setup uncertainty at the SRAM clock pins
==========================================

The line in ``constraints/mou_flow.sdc`` that gave the 26 SRAM clock pins
18 ps of hold uncertainty replaced the clock's uncertainty at those pins,
so every setup check into the 22 macros ran with none, in layout and in
sign-off alike. The pins now take the clock's 35 ps of setup uncertainty
as well (22c63dd, 8043058), and specification section 8 says that both
values hold in sign-off. In the trial layouts of 8043058 the worst setup
slack into an SRAM at the clock-tree stage, with 35 ps of uncertainty on
the path, was +104.7 ps at 800 MHz (``addr_in[5]`` of bank 4) and
+109.2 ps at 900 MHz (``wd_in[4]`` of bank 2).

4 Reserved-track count
======================

The count of signal wire on reserved M7 tracks judged only vertical M7
segments. It now turns every M7 wire of a signal net, of either direction,
and every via landing on M7 into a rectangle, and counts each one that
reaches into a reserved track's clear band (4a9757d, b5bc3b3). Two new
cases of ``tests/cases/run_cases.sh`` fail it as they should, a horizontal
wire across the track at x = 2.576 um and two via landings whose
enclosures reach into the band, and a third fails on a via that is defined
nowhere. The old count read 0 on both layouts of the cases.

5 Scan inputs and the timing models
===================================

The 900 MHz timing model checks failed twice on port arcs. On the first
layout of the repaired RTL, setup at ``scan_in[1]`` read 7.28 ps below the
block at 80 ps of input slew: repair had driven that pin's long net with a
BUFx6f about 100 um away, so the block's setup at the pin moved with the
slew while the model did not. Each scan input now takes a buffer within
10 um of its pin (dda82c4), and the scan ports then agree to 0.02 ps.

Setup for a rising ``cpl_ready`` then read 6.23 ps, and on the next layout
10.49 ps, below the block at SS, while the falling arc agreed exactly. The
block's worst path runs through the completion unit's free counter across
a full adder's carry-to-sum arc (FAx1 CON to SN), an arc from one output
pin to another, which the model writer reads differently for a rising
input. FAx1 is the kit's only cell with such an arc, so synthesis and the
layout repairs no longer use it (6354e5d, 01aaefd). A trial layout of that
change read ``cpl_ready`` within 0.02 ps and passed every model check, and
its setup slack after the routed repair rose from +31.2 ps to +60.3 ps for
0.6% more cell area.

6 Layout and sign-off
=====================

Two more causes of failure came out of the 800 MHz sign-off of 01aaefd.
The ``clocks`` check read 62.7 ps of clock slew at TT (limit 60) on
``g_bank[2].u_bank.u_queue.records[2][0]``, a register 62 um from its leaf
buffer. At 800 MHz a leaf's sinks now stay within 50 um (ef7ef9f); the
flow's estimate of the worst clock-pin slew at TT fell from 60.6 to
54.8 ps. A span of 50 um at 900 MHz slowed three clock-gate pins from 53.9
to 59.5 ps, so that grade keeps the tree's own clustering. The fault case
``ungated_register_gated`` renamed ``u_regs.cmd_count[0]``, which the
netlist without FAx1 no longer puts behind a gate, so the check it feeds
passed. It now renames ``u_regs.illegal_count[0]`` (6e8b245), and the
check fails on it as it should.

The 900 MHz sign-off of ef7ef9f then failed electrical: the repair after
global routing had taken the buffer off ``iss_ready`` and left an
inverter and an AND gate on the port. Keeping the routed repair off the
port nets (12ade41) did not help, since the buffer was already gone before
it, and was reverted. The port-buffer step now also runs after the repair
at global routing (3657e80), for ports left with a bare load only
(4168481), and buffered ``iss_ready`` again at 900 MHz. At 800 MHz it
buffers nothing, and the final DEF of 4168481 equals that of ef7ef9f byte
for byte, so the 800 MHz sign-off of ef7ef9f stands for 4168481.

The sign-off runs are listed below, against run 23: 800 MHz of ef7ef9f and
900 MHz of 4168481.

==========================================  ============  ============  ============  ============
Figure                                      800 MHz, 23   800 MHz, 24   900 MHz, 23   900 MHz, 24
==========================================  ============  ============  ============  ============
Sign-off verdict                            PASS          PASS          FAIL          PASS
Power at the workload                       82.27 mW      81.48 mW      not measured  91.98 mW
Setup slack at SS                           +87.4 ps      +118.7 ps     +96.7 ps      +70.3 ps
Setup slack at the SRAM inputs at SS        not read      +186.0 ps     not read       +128.5 ps
Hold slack at SS                            +30.9 ps      +28.8 ps      +17.2 ps      +30.3 ps
Hold slack at FF                            +12.8 ps      +12.1 ps      +11.6 ps      +9.3 ps
Clock insertion and skew at SS              275.7, 45.4   282.8, 36.2   271.2, 52.5   300.9, 50.4
Static IR drop                              0.74%         0.74%         not measured  0.82%
Synthesized cells                           99,026        102,075       not recorded  102,798
==========================================  ============  ============  ============  ============

The excerpts of both runs are in ``runs/24_signoff_excerpts.txt``. The 800 MHz final DEF
has the SHA-256 5cb503efef5e642c46c9bd7ebfe4bb485230c1a714990971e1d88c3e0d8d613c,
and the 900 MHz final DEF has the SHA-256 bc868d002b81873c61dae24073d6059e4f0777c3707121fd6420ed1ea14a88bc. The reserved-track count reads 0 of
38,386 M7 shapes at 800 MHz and 0 of 36,492 at 900 MHz. CI (``.ci/run``
with an empty HOME) passed on ef7ef9f in 17 min 46 s, beside the 800 MHz
sign-off.

7 Not run or not checked
========================

* The release runs (``--release``) of both grades.
* ``make rtl-equiv``, whose golden is release 1.3's RTL: the repair changes
  the function on purpose.
* The router leaves 198 spacing violations between port pins on the
  notch's west edge and the notch's wire blockage, which is no metal; the
  DRC deck on the GDS passes.
* A relaxed write behind a ready head that is not a release is still held
  and counted, to keep it behind that head on the link.
* The simulator passed the twelve bench runs on two faulty RTL steps that
  the sign-off bench failed (section 2), so the RTL was judged by the
  sign-off bench before each layout.
