..
   ==========================================================================
   16_release_1.0.rst       Sign-off and release run of release 1.0
   ==========================================================================

==========================================
Run 16: sign-off and release run of 1.0
==========================================

1 Runs
======

Release 1.0 is commit ec2b0dd. It differs from run 15's commit only in the
configuration of the release's fault on equivalence (run 15, section 2).
Two runs were made on it:

* ``make signoff SIGNOFF_THREADS=8`` on a clean clone, with ``build/``
  empty. The flow to GDS took 3 minutes, the own checks and the proof job
  3, and the command 44. The target took 50 minutes and exited with 0.
* ``signoff run signoff/mou.toml --release -j 8`` on the same build, with
  its own output folder, so that the first run's report stays.

The verdict lines of the sign-off run were:

::

    PASS  equiv        6 of 6 items passed, 333 s
    PASS  bench        16 of 16 items passed, 922 s
    PASS  slack        36 of 36 items passed, 1300 s
    PASS  ir           2 of 2 items passed, 2044 s
    PASS  drc          3 of 3 items passed, 2175 s
    PASS  mutants      2 of 2 items passed, 2524 s
    PASS  faults       22 of 22 items passed, 87 s
            note: 1 faults are planted only at a release
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Those of the release run were:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  bench        16 of 16 items passed, 371 s
    PASS  slack        36 of 36 items passed, 1230 s
    PASS  drc          3 of 3 items passed, 2149 s
    PASS  faults       23 of 23 items passed, 870 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mou: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run took 55 minutes. It planted the 23rd fault, a clock gate
held open in the placed netlist, whose proof must fail. It failed, as in
the trial of run 15, only when the checker's budget ran out, not with a
counterexample. The record check found the 16 figures of
``runs/signoff.csv`` within 2% of this run's, and no release bar failed.

Every own check passed in the sign-off run, with the figures of section 2.
The routed layout, the views, the clock reports and the manufacturability
report are equal byte for byte to run 15's, and every figure of the
command equals runs 14 and 15, so ``runs/signoff.csv`` did not change.

2 Figures
=========

The main figures of release 1.0 are given below. Figures on paths or power
that touch the SRAMs rest on their typical-only views and stated power,
and are estimates.

=====================================  ==========================================
Figure                                 Run 16
=====================================  ==========================================
Setup slack, func SS / TT / FF         +75.6 / +261.3 / +357.1 ps
Hold slack, func SS / TT / FF          +30.9 / +20.5 / +9.1 ps
Setup slack, shift SS / TT / FF        +565.0 / +770.5 / +883.2 ps
Clock insertion and skew at SS         338.2 ps, 67.3 ps (SRAM pins counted)
Clock insertion and skew at FF         201.0 ps, 40.7 ps
Worst clock-gating check               setup +141.4 ps at SS, hold +52.7 ps at FF
Synthesized and placed cells           101,465 and 116,605
Cell area, die                         20,792 um2, 68,857 um2
Power at the workload                  123.52 mW, of it 96.96 mW in the macros
Static IR drop                         1.48% (10.3 mV)
Router and DRC violations              0, 0
Manufacturability counts               0 of 319 trunk nets, 0 cells, 0 wires
Coverage                               100% of lines, 99.78% of branches
Mutants                                30 of 30, 19 of 20 in control logic
Workload                               1,000 commands per 1,000 cycles
=====================================  ==========================================

3 What was run and what was not
===============================

Both runs ran every check of the command. The following were run in part:

* The DRC deck ran on 146 of the die's 726 windows, and 84,020 markers in
  13 rules that stock blocks break too were not judged.
* LVS traced the GDS's metal and vias to the cells' pins. The kit has no
  LVS deck, so no device was extracted.
* The ``rtl`` proof rests on 20,000 random cycles for 6 of its 94,695
  compare points.
* Power comes from a zero-delay simulation, so glitch power is left out,
  and the SRAMs' power is as stated.
* The crossings check did not search the shift mode, which only shifts the
  chains.

One control mutant survives, at ``rtl/mou_scoreboard_entry.sv`` line 128,
on a list head that no port can see while the list is empty.
