..
   ==========================================================================
   21_release_1.2.rst       Release 1.2: spares, the 800 MHz fixes, sign-off
   ==========================================================================

=======================================
Run 21: release 1.2, both grades signed
=======================================

1 Runs
======

Release 1.2 is commit 833a8f0. Its sign-off was made in two clean clones,
each with ``build/`` empty at the start, one run after the other:

* In a clone of fd674ad, ``make signoff SIGNOFF_THREADS=10``: the 800 MHz
  flow to GDS, its own checks and proof job, then ``signoff run
  signoff/mou.toml --record``. The target took 43 minutes and exited
  with 0.
* In the same clone, ``make signoff GRADE=900 SIGNOFF_THREADS=10``, which
  took 34 minutes and failed on hold (section 3).
* 833a8f0 changes only the 900 MHz grade's hold margin in the repair on
  extracted parasitics. In a clone of it, ``make signoff GRADE=900
  SIGNOFF_THREADS=10`` took 45 minutes and exited with 0. ``make gds`` for the 800 MHz block
  there gave a final DEF equal byte for byte to fd674ad's (SHA-256
  6800603285fb8886...) and a GDS that differs from it only in the
  structures' date fields, and ``make own-checks`` passed, so the 800 MHz
  sign-off of fd674ad stands for 833a8f0.

Last, in the clone of 833a8f0, ``make ci-equiv`` for the 800 MHz block and
``signoff run signoff/mou.toml --release -j 10 --out
build/signoff/release-800`` on its build, with the 800 MHz rows of
``runs/signoff.csv`` from the sign-off of fd674ad, took 37 minutes and
gave ``SIGNOFF PASS`` under the release bars:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  slack        36 of 36 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 1645 s
    PASS  faults       25 of 25 items passed, 268 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mou: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run planted the 25th fault, a clock gate held open in the
placed netlist, and the record check found the 16 figures of the first run
within its bounds. The grade's release run was not made: its failed
sign-off and the rerun took the time that it needed. CI
(``.ci/run``) on a clean clone of 833a8f0 with an empty HOME passed in
12 min 13 s, while the grade's sign-off shared the machine.

The verdict lines of the 800 MHz block's sign-off run were:

::

    PASS  equiv        6 of 6 items passed, 216 s
    PASS  bench        16 of 16 items passed, 953 s
    PASS  slack        36 of 36 items passed, 1214 s
    PASS  gatesim      24 of 24 items passed, 1316 s
    PASS  power        4 of 4 items passed, 1379 s
    PASS  drc          3 of 3 items passed, 1727 s
    PASS  ir           2 of 2 items passed, 1782 s
    PASS  mutants      2 of 2 items passed, 1936 s
    PASS  faults       24 of 24 items passed, 101 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Those of the 900 MHz grade's sign-off run of 833a8f0 were:

::

    PASS  equiv        6 of 6 items passed, 258 s
    PASS  bench        16 of 16 items passed, 263 s
    PASS  slack        36 of 36 items passed, 1213 s
    PASS  power        4 of 4 items passed, 1214 s
    PASS  gatesim      24 of 24 items passed, 1418 s
    PASS  ir           2 of 2 items passed, 1736 s
    PASS  drc          3 of 3 items passed, 1890 s
    PASS  mutants      2 of 2 items passed, 2169 s
    PASS  faults       24 of 24 items passed, 81 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mou_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check of both grades passed: the manufacturability counts
(0, 0, 0), the floorplan, spare and scan targets, the routed scan check,
the four-state reset simulations, the scan flush of all eight chains, the
views and their outline check, the timing-model check at every mode and
corner, the clock arrival reports at SS, TT and FF, the check that no hold
buffer lies on a path from ``cmd_data`` into ``cmd_ready``, and the spare
map. The faults check planted the bad input of every own check, 24 in each
grade, and each check failed on its own.

An earlier clean clone of 8a9d002, the release candidate before the last
fix, was taken through the same 800 MHz target before fd674ad, and its
sign-off run was stopped after the slack check, which had passed, when the
port-path check below showed six hold buffers on the ``cmd_ready`` path.
That layout's own checks had all passed; 8a9d002's figures are not used
below.

2 Hold buffers on the ``cmd_ready`` path
========================================

Tracing the cone of the ``cmd_ready`` register's D pin in the routed
800 MHz layout of 8a9d002 found six hold buffers on paths from
``cmd_data``: four on the port nets of ``cmd_data[11]``, ``[12]``, ``[19]``
and ``[20]``, each ahead of the skid registers and the tag decode alike,
and two in series inside the decode. One came from setup repair after the
tree, which mends hold on the way, before the port captures were split,
and one from the routing stage's repair. The 900 MHz layout had none.

The fix (ea5e4cd) was found in three trials, each judged at the tree and
routing stages. The first marked the nets on paths from the command, link
and acknowledgment ports into ``u_cls.cmd_ready*`` dont_touch during hold
repair. One buffer stayed, which setup repair had put on ``cmd_data[12]``
before the mark, and ``skid_word[0][17]`` stopped at +5.3 ps of hold at the
tree stage, short of the repair's margin of 14 ps. The second held the mark
during setup repair too, which lost 27 ps of setup at the tree stage, since
setup repair could then not work on the very path, and was dropped. The
skid register's shortfall had its own cause: setup repair had put it three
inverters behind the port, on a net shared with the decode, and the split
followed only two. The third, which stands, takes out the hold buffers that
setup repair put on the marked nets, marks them during hold repair alone,
and lets the split follow five. The check ``make port-path-holds`` (fd674ad)
fails on the six buffers of 8a9d002 and passes on both layouts of
release 1.2.

3 The grade's hold at fd674ad
=============================

The 900 MHz sign-off of fd674ad passed every check but slack, which failed
on hold:

::

    FAIL  slack        32 of 36 items passed, 956 s
            fail hold/func/SS: -0.003179 ns (at least 0), cmd_data[67] to u_cls.skid_word[0][67]$_DFFE_PP_/D; 7 of 65432 endpoints miss, by 0.01064 ns in all
            fail hold/func/FF: -0.00406 ns (at least 0), ack_tag[13] to g_lane[1].u_lane.port_tag[3]$_DFF_P_/D; 8 of 65432 endpoints miss, by 0.01414 ns in all
    SIGNOFF FAIL mou_900 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record

Every failing endpoint is a register that captures from a port. The
repair on extracted parasitics had left the layout at +5.1 ps of hold on
its own extraction, against its margin of 5 ps, so sign-off read these
paths up to 9.2 ps worse than the flow. At fd674ad the split of port
captures reaches more of these registers (24 branches at 900 MHz in place
of 15), and hold repair must now delay them on their own branches. The
800 MHz block, with the same margin, signed off at +3.8 ps at FF on the
same kind of path.

833a8f0 gives the grade's routed repair the 14 ps margin of the tree and
routing stages. On a trial from fd674ad's routed layout it ended at
+14.8 ps of hold and +85.4 ps of setup on its own extraction (+5.1 ps and
+85.4 ps before). The 800 MHz block keeps 5 ps, so its layout does not
change.

4 Before and after
==================

The figures of the two grades are given below against release 1.0 (run 16)
for the 800 MHz block and release 1.1 (run 19) for the grade. Slack,
power, IR drop and cell figures are sign-off's, clock figures are those of
``make clock-tree`` and the models'. Figures on paths or power that touch
the SRAMs rest on their typical-only views and stated power, and are
estimates.

==========================================  ==============  ==============  ==============  ==============
Figure                                      800 MHz,        800 MHz,        900 MHz,        900 MHz,
                                            run 16          run 21          run 19          run 21
==========================================  ==============  ==============  ==============  ==============
Setup slack, func SS / TT / FF (ps)         +75.6 / +261.3  +79.4 / +261.5  +38.7 / +203.6  +96.6 / +238.8
                                            / +357.1        / +360.9        / +292.7        / +312.6
Hold slack, func SS / TT / FF (ps)          +30.9 / +20.5   +25.1 / +12.0   +31.0 / +20.6   +3.3 / +7.3
                                            / +9.1          / +3.8          / +10.3         / +4.3
Setup slack, shift SS                       +565.0 ps       +513.0 ps       +379.2 ps       +393.1 ps
Clock insertion and skew, SS                338.2, 67.3 ps  282.3, 59.1 ps  317.1, 49.9 ps  294.5, 55.1 ps
Clock insertion and skew, TT                250.7, 50.5 ps  213.2, 39.6 ps  236.2, 37.3 ps  224.7, 40.1 ps
Clock insertion and skew, FF                201.0, 40.7 ps  174.8, 30.6 ps  190.8, 32.6 ps  186.2, 32.5 ps
Model, rise at 0 / 80 ps of slew, SS        322.11 /        268.83 /        302.03 /        280.50 /
                                            340.98 ps       283.81 ps       322.34 ps       293.95 ps
Model, fall at 0 / 80 ps of slew, SS        331.34 /        282.75 /        320.30 /        285.86 /
                                            353.70 ps       302.52 ps       343.56 ps       304.96 ps
Model, rise at 80 ps, times 1.05            358.0 ps        298.0 ps        338.5 ps        308.6 ps
Port register skew at SS                    25.1 ps         36.2 ps         29.6 ps         21.2 ps
Hold buffers of the tree stage              5,509           4,382           4,663           4,756
Hold buffers on the ``cmd_ready`` path      3               0               0               0
SLVT share of the routed netlist            2.1%            1.6%            1.4%            5.5%
Synthesized cells                           101,465         101,465         101,488         101,488
Placed cells, logic                         116,605         115,479         116,041         118,708
Placed spare cells and ties                 none            1,946           none            2,057
Cell area                                   20,792 um2      20,867 um2      20,777 um2      21,178 um2
Utilization at floorplan, placed            51.9%, 54.0%    51.9%, 54.4%    52.0%, 54.1%    52.0%, 54.7%
Static IR drop, worse rail                  1.48%           1.48%           1.66%           1.67%
                                            (10.3 mV)       (10.3 mV)       (11.7 mV)       (11.7 mV)
Power at the workload                       123.52 mW       123.85 mW       138.69 mW       139.82 mW
of it in the macros                         96.96 mW        96.96 mW        108.68 mW       108.68 mW
Manufacturability counts                    0, 0, 0         0, 0, 0         0, 0, 0         0, 0, 0
Router and DRC violations                   0, 0            0, 0            0, 0            0, 0
==========================================  ==============  ==============  ==============  ==============

The worst setup path of the 800 MHz block is still the command port's,
from ``cmd_data[17]`` into ``cmd_ready``, now with no hold buffer on it.
Its worst hold, +3.8 ps at FF, is now on a register that captures from a
port (``ack_tag[34]`` into ``g_lane[3].u_lane.port_tag[4]``), where the
repair's margin of 14 ps met extraction, and no longer on an SRAM input.
The grade's worst setup path at SS runs from the time counter ``now[0]``
into ``g_bank[1].u_bank.cpl[16]`` (+96.6 ps), and the command port's path
is the worst at TT and FF. Its worst hold, +3.3 ps at SS and +4.3 ps at
FF, is on skid registers that capture from ``cmd_data``. The repair on
extracted parasitics added about 2,600 hold buffers to the grade for its
larger margin (120,765 placed cells against 118,163 at fd674ad).

The spares' share of the power is estimated, for the 800 MHz block, from
the layout tool's own power report at TT on the filled layout, with the
views' TT parasitics and the tool's default activity. It gives the 1,946
spares and ties 0.262 mW, of it 0.261 mW in the 196 spare flops, whose
clock pins toggle. The tree's switching into their clock pins adds
196 x 0.49 fF at 0.7 V and 800 MHz, 0.038 mW. The sum, about 0.30 mW, is
0.24% of the workload power of 123.85 mW. At 900 MHz the 196 flops on
``clk`` scale to about 0.34 mW.

The islands and their cells are listed in ``runs/mou_spare_map.txt`` and
``runs/mou_900_spare_map.txt``, which ``make spare-map`` wrote from these
layouts: 42 islands at 800 MHz (28 on units, 14 cover, 1,946 cells, the
largest distance to an island centre 44.0 um) and 45 at 900 MHz (28 and
17, 2,057 cells, 44.8 um). An island on a unit holds 7 scan flops,
4 inverters, 4 AO32, 4 OA332, 3 AND2, 2 OR2, 1 XOR2, 1 tie-high and 25
tie-low cells, and a cover island the same without the flops and their
ties (integration notes, section 14).

5 Path classes at 800 MHz
=========================

The classes of *Memory-Ordering Unit: Specification*, section 11.1, were
timed at SS on the routed layouts of release 1.0 and release 1.2, each
with the parasitics that the flow's repair stage extracted (``11_eco.spef``)
and the functional constraints. Release 1.0's layout was rebuilt from
ec2b0dd for it. Both are timed in the same way, so the
changes compare; the slacks differ from sign-off's, whose extraction
differs (run 16's worst, +75.6 ps, reads +71.7 ps here). Skew is the
capture clock's arrival less the launch clock's, with the derates; data
is the arrival less the launch clock's arrival.

=====================  =========================  =========================  ========
Class                  Release 1.0 (ec2b0dd):     Release 1.2 (fd674ad):     Slack
                       slack, skew, data, stages  slack, skew, data, stages  change
=====================  =========================  =========================  ========
``stage_info``         +75.6, -42.3, 1087.0, 42   +155.7, -30.5, 1031.4, 33  +80.1
``owed``               +84.1, -75.4, 1063.3, 25   +98.3, -61.9, 1047.7, 24   +14.2
``pending``            +99.5, -72.8, 1032.0, 26   +138.9, -48.6, 1013.9, 23  +39.4
``select``             +121.6, -45.4, 1068.8, 31  +206.6, -35.1, 969.3, 29   +85.0
``cmd_ready``          +71.7, -38.6, 1087.0, 19   +69.9, -27.6, 1099.5, 17   -1.8
``pick_index``         +127.4, -39.2, 1070.6, 25  +95.7, -30.5, 1102.6, 26   -31.7
counters               +131.7, -45.1, 1059.6, 39  +132.7, -32.5, 1063.2, 39  +1.0
X stage                +141.4, -78.9, 911.2, 19   +135.5, -65.9, 924.9, 19   -5.9
=====================  =========================  =========================  ========

Slack, skew and data are in picoseconds at SS. The classes that moved by
more than 10 ps, and their causes, are:

* ``stage_info``, +80.1 ps: skew gained 11.8 ps with the smaller SLVT tree
  (the late derate acts on less insertion), and the worst path now runs
  from ``g_bank[4]`` through 33 stages in place of ``g_bank[14]`` through
  42, 55.6 ps less data delay in the new placement.
* ``owed``, +14.2 ps: the table's SRAM clock now arrives one tree level
  earlier (``SRAM_CLOCK_LEVELS``), which gives the read path 13.5 ps of
  skew, as planned for the grade in section 11.2.
* ``pending``, +39.4 ps: the same SRAM clock change, 24.2 ps of skew, and
  18.1 ps less data delay over 23 stages in place of 26.
* ``select``, +85.0 ps: 10.3 ps of skew from the tree, and a data path
  99.5 ps shorter (29 stages), between different register pairs in the new
  placement.
* ``pick_index``, -31.7 ps: the data path grew by 32.0 ps, with 26 stages
  in place of 25 and no SLVT cell in place of one, while skew gained
  8.7 ps. It keeps +95.7 ps, 26 ps above the block's worst.

The command port path lost 1.8 ps here and gained 3.8 ps in sign-off
(+75.6 to +79.4 ps), within 10 ps either way.

6 Not run or not checked
========================

The DRC deck ran on 146 of the die's 726 windows in each grade, LVS traced
metal and vias only, and the simulations of the netlists ran with zero gate
delay. The 900 MHz grade's release run (``signoff run --release``) was not
made, so its release bars and release fault were not run for release 1.2.
The spares' power share is an estimate from the layout tool's default
activity, not from the workload. The path classes were timed with the
flow's extraction, not sign-off's.
