..
   ==========================================================================
   19_release_1.1.rst       Sign-off of both grades and release run
   ==========================================================================

============================================
Run 19: release 1.1, both grades signed off
============================================

1 Runs
======

Release 1.1 is commit cc91ef0. Three runs were made in one clean clone of
it, with ``build/`` empty at the start, one after the other at 8 threads:

* ``make signoff GRADE=900 SIGNOFF_THREADS=8``: the grade's flow to GDS
  (4 minutes), its own checks and proof job, then ``signoff run
  signoff/mou_900.toml --record``. The target took 55 minutes and exited
  with 0.
* ``signoff run signoff/mou_900.toml --release -j 8`` on that build, with an
  output folder of its own. It took 54 minutes and exited with 0.
* ``make signoff SIGNOFF_THREADS=8`` for the 800 MHz block, in the same
  clone after the two runs above. The target took 44 minutes and exited
  with 0.

The verdict lines of the grade's sign-off run were:

::

    PASS  equiv        6 of 6 items passed, 238 s
    PASS  bench        16 of 16 items passed, 342 s
    PASS  gatesim      24 of 24 items passed, 1394 s
    PASS  slack        36 of 36 items passed, 1691 s
    PASS  ir           2 of 2 items passed, 2008 s
    PASS  drc          3 of 3 items passed, 2318 s
    PASS  mutants      2 of 2 items passed, 2677 s
    PASS  faults       22 of 22 items passed, 82 s
            note: 1 faults are planted only at a release
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mou_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Those of the grade's release run were:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  slack        36 of 36 items passed, 1260 s
    PASS  drc          3 of 3 items passed, 2012 s
    PASS  faults       23 of 23 items passed, 872 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mou_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run planted the 23rd fault, a clock gate held open in the
grade's placed netlist, whose proof must fail. It failed, as at release
1.0, when the checker's budget ran out, not with a counterexample. The
record check found the 16 figures that the first run wrote within 2%, and
no release bar failed.

Those of the 800 MHz block's sign-off run were:

::

    PASS  equiv        6 of 6 items passed, 205 s
    PASS  bench        16 of 16 items passed, 254 s
    PASS  slack        36 of 36 items passed, 1135 s
    PASS  gatesim      24 of 24 items passed, 1272 s
    PASS  ir           2 of 2 items passed, 1881 s
    PASS  drc          3 of 3 items passed, 1891 s
    PASS  mutants      2 of 2 items passed, 2229 s
    PASS  faults       22 of 22 items passed, 82 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check of both grades passed: the manufacturability counts
(0, 0, 0), the floorplan and scan targets, the routed scan check, the
four-state reset simulations, the scan flush of all eight chains, the
views, the timing-model check at every mode and corner, and the clock
arrival reports at SS, TT and FF. The grade's routed layout equals run 18's
byte for byte.

2 The two grades
================

The main figures of the two grades are given below. Figures on paths or
power that touch the SRAMs rest on their typical-only views and stated
power, and are estimates.

================================  =======================  ========================
Figure                            800 MHz                  900 MHz
================================  =======================  ========================
Period                            1.25 ns                  1.111 ns
Setup slack, func SS / TT / FF    +75.6 / +261.3 /         +38.7 / +203.6 /
                                  +357.1 ps                +292.7 ps
Hold slack, func SS / TT / FF     +30.9 / +20.5 / +9.1 ps  +31.0 / +20.6 / +10.3 ps
Setup slack, shift SS             +565.0 ps                +379.2 ps
Clock insertion and skew at SS    338.2 ps, 67.3 ps        317.1 ps, 49.9 ps
Clock insertion and skew at FF    201.0 ps, 40.7 ps        190.8 ps, 32.6 ps
Port register skew at SS          25.1 ps                  29.6 ps
Synthesized and placed cells      101,465 and 116,605      101,488 and 116,041
Cell area                         20,792 um2               20,777 um2
SLVT share of the routed netlist  2.1%                     1.4%
Power at the workload             123.52 mW                138.69 mW
of it in the macros               96.96 mW                 108.68 mW
Energy of the workload run        1,538.9 nJ               1,547.5 nJ
Static IR drop, worse rail        1.48% (10.3 mV)          1.66% (11.7 mV)
Manufacturability counts          0, 0, 0                  0, 0, 0
Router and DRC violations         0, 0                     0, 0
Coverage, lines and branches      100%, 99.78%             100%, 99.78%
Mutants caught, all and control   30 of 30, 19 of 20       30 of 30, 19 of 20
================================  =======================  ========================

The grade draws 12% more power at the workload for 12.5% more clock rate,
and its workload run takes 11,158 ns against 12,458 ns, so the energy of
the run is about the same. The 800 MHz block is unchanged. Its routed layout (the final DEF and the
repaired routed DEF), abstract, functional SS model, clock reports and
manufacturability report from this run equal run 16's byte for byte, and
every figure of the command's report equals run 16's but the time of the
RTL simulation, so its rows of ``runs/signoff.csv`` did not change. The
800 MHz column therefore holds both runs' figures.

3 Not run or not checked
========================

The DRC deck ran on 146 of the die's 726 windows in each grade, LVS traced
metal and vias only, and the simulations of the netlists ran with zero gate
delay. The release run was made for the 900 MHz grade alone, because the
800 MHz block's release run is run 16's and its inputs did not change. The
equivalence fault of the release run ends inconclusive, not with a
counterexample.
