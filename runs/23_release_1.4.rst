..
   ==========================================================================
   23_release_1.4.rst      Gated SRAM clocks and port hold, both grades
   ==========================================================================

===========================================
Run 23: release 1.4, gated SRAM clocks
===========================================

1 Runs
======

Release 1.4 (*Memory-Ordering Unit: Specification*, section 14) carries
revision B in its RTL, puts every SRAM clock behind a gate of its own
wrapper and times port hold in the flow as sign-off does. The runs that
decided it are listed below.

* ``make release-1.3`` and ``make release-1.3 GRADE=900`` (the target of
  1a3f671), in ``build/release_1.3/`` and ``build/release_1.3_900/``:
  release 1.3's commit (6c848c1) rebuilt its release 1.2 base, extracted
  sign-off's parasitics of it and built revision B. The base DEFs equal
  runs 21 and 22 byte for byte, and the spares that revision B took equal
  run 22's in both grades. The revision B DEFs were hashed here for the
  first time (section 2).
* In the 800 MHz release folder, ``make views``, ``make REV=b synth
  own-checks ci-equiv`` and then ``signoff run signoff/mou_rev_b.toml
  --release -j 8``: ``SIGNOFF PASS`` (section 2).
* Trial layouts of the gated SRAM clocks in the main checkout at four
  threads, judged by the clock check and by ``signoff run --only power``
  (sections 3 and 4).
* In a clean clone of 4ab8773, with ``build/`` empty, ``make signoff
  SIGNOFF_THREADS=10``: ``SIGNOFF PASS`` at 800 MHz (section 6). It took
  85 min, the first 20 of them beside the 900 MHz grade's flow.
* In a second clean clone of 4ab8773, ``make GRADE=900 signoff
  SIGNOFF_THREADS=8``, beside CI for its first 30 min: one electrical
  item failed (section 6). The same clone pulled to 16941f8 ran ``make
  GRADE=900 signoff SIGNOFF_THREADS=10`` again. That run was stopped after
  its first seven checks had passed, so that CI could check the landing
  alone on the machine.

2 Release 1.3: rebuild and the 800 MHz release run
==================================================

The final DEFs of release 1.3 as rebuilt are listed below. ``make
release-1.3`` holds them and fails where a rebuilt DEF differs.

=========  ==================  ================================================================
Grade      Layout              SHA-256 of the final DEF
=========  ==================  ================================================================
800 MHz    release 1.2 base    6800603285fb8886d418318515833bd407caab50f6f256dcead8651ba8312176
800 MHz    revision B          24d47cdcd93ceae506ecf3f0373455f81a12c7e93f5968df456fe1cd58aef5cd
900 MHz    release 1.2 base    9a85f8e18a2836efe5cbdd6e2fa0000e1861a2a1d68a94d21dcdc5bd4218e51f
900 MHz    revision B          5de23b1287190ba26923339fcf4874cfd5d63d1d3cda1da9274a4f38d656c513
=========  ==================  ================================================================

The 800 MHz revision B release run was made in the release folder, which
lies outside the project's checkout, so sign-off found no lock to compare
(``lock`` not applicable). At release 1.3 the lock held the testbench and
limits that its commit holds (run 22: lock 3 of 3). The run took 103 min.
For its first 80 min the trial layouts and power run of sections 3 and 4
and two short analyses shared the machine at four threads or fewer, and
no other sign-off run overlapped it. Its verdict lines were:

::

    PASS  frozen       16 of 16 items passed, 1209 s
    PASS  slack        36 of 36 items passed, 3273 s
    PASS  drc          3 of 3 items passed, 4856 s
    PASS  faults       27 of 27 items passed, 1048 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mou_rev_b: 30 passed; not applicable: lock, antenna, rebuilt, levels

The ``mou_1.3`` and ``mou_1.3_900`` netlist views hold the seven tie cells
that revision B left open in each grade (``cells_removed`` 7), each as an
instance with no connection, so a chip-level LVS finds them in both the
GDS and the netlist. The integration notes (section 15) list them.

3 Gated SRAM clocks
===================

The first trial layout gated each SRAM clock with the synthesized
``ICGx2_ASAP7_75t_L``, set beside its pin. The clock check failed on skew:

::

    clk       SRAM pins       26     265.4     301.0     338.6      37.5  g_bank[4].u_bank.u_ram.u_macro/clk
    clk       all          31137     197.7     231.0     338.6     107.6  g_bank[4].u_bank.u_ram.u_macro/clk
    FAIL  clk skew 107.6 ps is over 80 ps

The gate drove the pin's 25 fF with 199 ps of slew at SS and took 75 ps,
with 24 ps more in the wire. The flow now sizes each SRAM gate to
``ICGx8DC_ASAP7_75t_SL`` (``SRAM_CLOCK_GATE``, cf38d2c), and the SRAM pins
arrive within the flops' spread. The clock check of the signed-off
800 MHz layout, one corner per session on the views' parasitics, is
below, in ps.

======  ===========  =====  =========  =========  =========  =====
Corner  Sinks        Count  Early min  Late min   Late max   Skew
======  ===========  =====  =========  =========  =========  =====
SS      free flops   6800   211.2      241.2      268.2      27.0
SS      gated flops  24311  197.0      230.4      275.7      45.4
SS      SRAM pins    26     216.7      250.0      268.8      18.8
SS      all          31137  197.0      230.4      275.7      45.4
TT      all          31137  151.5      176.7      212.5      35.8
FF      all          31137  127.2      148.0      182.6      34.6
======  ===========  =====  =========  =========  =========  =====

Release 1.3 read 282.3 ps of insertion and 59.1 ps of skew at SS. The
worst setup at a clock gate's enable is +138.9 ps at SS, and the worst
hold at an SRAM input +15.4 ps at FF.

4 Power by class
================

``make power-classes`` splits sign-off's power at the workload by class.
The classes of release 1.3 (800 MHz revision B, release run of section 2)
and of release 1.4 (800 MHz sign-off of section 6) are listed below in
mW. All figures rest on the SRAM views and their stated power, and are
estimates.

====================  ===========  ===========  =======
Class                 Release 1.3  Release 1.4  Change
====================  ===========  ===========  =======
Macro clock pins      55.95        13.55        -42.40
Stated macro power    38.00        38.00        0
Flops                 10.40        10.39        -0.01
Clock tree            8.23         8.82         +0.59
Combinational logic   6.21         6.38         +0.17
Macro leakage         2.84         2.84         0
Clock gates           1.81         1.83         +0.02
Cell leakage          0.24         0.28         +0.04
Other macro pins      0.17         0.17         0
Total                 123.85       82.27        -41.58
====================  ===========  ===========  =======

Each macro clock pin was clocked on every edge in release 1.3, 2.15 mW a
pin. With the gates, the counter banks are clocked in 24% to 27% of the
cycles at the workload, the table's read clocks in 33% to 35% and its
write clocks in 22% to 23%, and the descriptor SRAMs in none, since the
workload holds no follower. The clock tree gained 0.59 mW for the 22 SRAM
leaf buffers and the larger gates.

The next classes were left alone. The flops (10.39 mW) are 78.5% behind
clock gates already, and the rest are mostly the per-tag awaiting and
pending bits of the lanes and the crossbar's registers, groups of one bit
with an enable of their own, where a gate costs more than the enable
multiplexer that it replaces (specification, section 6). The clock tree
(8.82 mW) is SLVT because its insertion needs it (specification, section
12.2), and cell leakage is only 0.28 mW at TT, so a change of threshold
voltage saves almost nothing. With 82.27 mW against the goal of 99.0 mW,
no further class was worth the timing it would cost.

5 Hold on port-captured registers
=================================

On the release 1.3 bases, the flow's timer read hold on port-captured
registers above sign-off on the same parasitics. A session of the flow's
timer and one of OpenROAD, each with one corner and sign-off's SPEF, split
the gap. The whole of it is the launch time of the ports, the early clock
arrival at the register that ``at_mean_arrival`` picks as the reference.
Sign-off picks it per corner on extracted wires, while the flow picked one
register for both corners when the constraints were read, before any
wires. The figures are in ps.

=====  ======  ========  ====================  ======================  =====================
Grade  Corner  Sign-off  OpenROAD, one corner  Flow timer, one corner  Flow timer, SS and FF
=====  ======  ========  ====================  ======================  =====================
900    SS      +3.28     +9.53                 +9.61                   +16.88
900    FF      +4.34                                                   +14.34
800    FF      +3.83                           +7.97                   +7.93
800    SS      +25.07                                                  +26.52
=====  ======  ========  ====================  ======================  =====================

At 900 MHz at SS the 13.6 ps splits into 7.3 ps for one reference serving
both corners, 5.1 ps for the reference picked before the wires and 1.2 ps
for the two timers' ranking of registers within a fraction of a
picosecond of the mean. Clock reconvergence is 0 in both timers on these
paths, and derates and parasitics account for less than 0.2 ps. The model
of 758b19e, ``flow/port_hold_reference.tcl``, adds each
corner's earliest register within 1 ps of its mean as a further hold
reference, in the tree stage and the routed repair. On the release 1.3
bases it read +1.22 and +2.74 ps at 900 MHz (SS, FF) and +19.85 and
+2.61 ps at 800 MHz, at or below sign-off at every corner.

On release 1.4 the flow's timer on the routed repair's own extraction, in
one session with SS and FF, reads against sign-off as below, in ps, on
the layouts of 4ab8773 (the 800 MHz one is that of 16941f8 too).

=====  ======  =========================  ==========================  ============================
Grade  Corner  Sign-off                   Flow timer with the model   Flow timer without the model
=====  ======  =========================  ==========================  ============================
800    SS      +30.9, ``cmd_data[5]``     +27.9, the same path        +32.1, a lane register
800    FF      +12.8, ``u_desc``          +12.5, ``u_desc``           +12.5
900    SS      +17.2                      +13.7, ``u_cls.skid_word``  +13.7
900    FF      +11.6                      +8.1, ``u_cls.skid_word``   +8.1
=====  ======  =========================  ==========================  ============================

With ports timed from every corner's reference, the routed repair put one
hold buffer on a path from ``cmd_data`` into ``cmd_ready`` in the first
clean build, and the own check failed (``hold20505``). The routed repair
now keeps those nets out of hold repair too, as the tree and routing
stages do (7b6901f), and the check passes.

6 Sign-off
==========

The 800 MHz block of 4ab8773 gave ``SIGNOFF PASS`` in a clean clone,
with 29 checks passed, 26 of 26 faults caught and the four goals met
(workload rate, die area, power at most 99.0 mW, hold at least 5 ps). Its
verdict lines are kept in ``runs/23_signoff_excerpts.txt``, and its final
DEF has the SHA-256 c3ff6af16d5e0989... . The first 900 MHz sign-off of
4ab8773 failed one item:

::

    FAIL  electrical   12 of 13 items passed, 3682 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: cmd_data[0], cmd_data[1]
    PASS  slack        36 of 36 items passed, 3690 s

Setup repair in the placement stage had rebuffered the two port nets and
left one load of each on the port itself. Its timing read +96.7 ps of
setup at SS and +17.2 and +11.6 ps of hold at SS and FF. The run was
stopped after slack, since the item could not pass. 16941f8 buffers such
a port again after setup repair in the placement and tree stages, and
leaves the scan ports, which the functional mode holds, alone. On the
800 MHz layouts of 4ab8773 it finds no such port at either stage, so the
800 MHz layout is unchanged by it (the 800 MHz clone pulled to 16941f8 rebuilt the layout with ``make gds`` to a final DEF equal byte for byte to 4ab8773's).

In the 900 MHz clone pulled to 16941f8 the flow buffered ``cmd_data[0]``,
``cmd_data[1]`` and ``cmd_data[19]`` again after placement and
``cmd_data[19]`` after the tree stage, and every own check passed but the
timing-model check. The models of that layout read setup at
``scan_in[2]`` up to 7.35 ps below the block at 80 ps of input slew, in
the functional mode at every corner, against the check's 6 ps. That
capture lies behind a chain of hold buffers, which the port hold
references lengthened, and the item stands in ``signoff/pending``. The
grade's second sign-off passed lock, size, design, structure, placement,
equivalence and crossings, and was then stopped, so it was not finished.

The figures of both grades against release 1.3 are listed below.

==========================================  ============  ============  ============  ============
Figure                                      800 MHz, 1.3  800 MHz, 1.4  900 MHz, 1.3  900 MHz, 1.4
==========================================  ============  ============  ============  ============
Sign-off verdict                            PASS          PASS          PASS          not signed off
Power at the workload, estimate (mW)        123.85        82.27         139.82        not measured
Setup slack at SS (ps)                      +76.4         +87.4         +96.6         +96.7
Hold slack at SS and FF (ps)                +22.1, +3.8   +30.9, +12.8  +2.2, +5.1    +17.2, +11.6
Clock insertion and skew at SS (ps)         282.3, 59.1   275.7, 45.4   294.5, 55.1   271.2, 52.5
Static IR drop, estimate                    1.48%         0.74%         1.67%         not measured
Cell area (um2)                             20,866.8      20,818.5      21,178.4      not measured
SLVT share of the routed netlist            1.6%          4.4%          5.5%          7.5%
Manufacturability counts                    0, 0, 0       0, 0, 0       0, 0, 0       0, 0, 0
==========================================  ============  ============  ============  ============

The 900 MHz timing of release 1.4 is that of 4ab8773's run, and its clock,
SLVT and manufacturability figures those of 16941f8's own checks.

7 Not run or not checked
========================

* The release runs of release 1.4 (``--release`` on ``signoff/mou.toml``
  and ``signoff/mou_900.toml``) were not made, for lack of time after the
  900 MHz grade's first sign-off failed.
* The 800 MHz revision B release run shared the machine with layout trials
  and short analyses for most of its 103 min (section 2).
* The flow's timer was compared with sign-off's on the release 1.3 bases
  at the corners of section 5's first table only, and on release 1.4 at SS
  and FF.
* Power, IR drop and the timing at the SRAMs rest on the SRAM views and
  their stated power and are estimates. The release 1.3 figure of the
  900 MHz grade's macro clock pins is computed from 26 free pins, not
  split from a report.
* The proof of ``make rtl-equiv`` fixes the SRAM models' unknown values
  alike in both designs, so it does not cover their handling.
* The DRC deck ran on 146 of 726 windows, LVS traced metal and vias only,
  and the netlist simulations ran with zero gate delay, as in earlier runs.
* Design review cases RB-6 (no bench case, the testbench is locked) and
  RB-7 (no test patterns) stay open, and CR-17 has no assertion of its own.
* The flops and the clock tree were not changed for power (section 4).
