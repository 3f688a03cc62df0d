..
   ==========================================================================
   10_whole_signoff.rst     First whole sign-off run, frozen RTL
   ==========================================================================

==============================================
Run 10: whole sign-off run on the frozen RTL
==============================================

1 Run
=====

``make signoff SIGNOFF_THREADS=6`` was run in a clean checkout of 950ed08.
It rebuilt the block from synthesis to the merged GDS with 8 threads, ran
``signoff run signoff/mou.toml -j 6 --record`` in both modes at SS, TT and
FF, and then the own checks. The whole target took 70 min 33 s, of which
sign-off took about 62 min. The verdict:

::

    SIGNOFF PASS mou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The changes since run 09 are the counter bank's room rule (675f170), the
queue fill of the ``banks`` run (805eb3c), the hold margin of 20 ps
(7914fd8) and the denser power grid (950ed08). The figures are given in
``runs/signoff.csv``, which the command wrote.

2 Results
=========

The main figures of the run are listed below. Figures on paths or power
that touch the SRAMs rest on their typical-only views and stated power,
and are estimates.

==================================  ========================================
Figure                              Value
==================================  ========================================
Setup slack, func SS / TT / FF      +66.0 / +263.6 / +355.8 ps
Hold slack, func SS / TT / FF       +40.5 / +25.0 / +16.5 ps
Setup slack, shift SS               +477.5 ps
Clock latency, skew (registers)     267.0 ps, 22.8 ps at SS
Clock slew at TT                    23.6 ps
Synthesized cells, logic cells      139,347, 139,095 (at most 150,000)
Placed cells                        178,482
Die, core                           337.392 x 225.180 um (75,974 um2),
                                    335.232 x 223.020 um
Utilization (sign-off's figure)     46.8%
Power at the workload               150.35 mW, 96.97 mW in the macros
Static IR drop                      1.52% (10.6 mV)
Router violations, DRC violations   0, 0
Coverage                            lines 100%, branches 99.78%
Mutants                             30 of 30, 19 of 20 in control logic
Workload                            1,000 operations per 1,000 cycles
==================================  ========================================

The worst paths of each kind were these:

::

    setup func SS  +0.065986  u_desc.free_count[9]/D            from u_sb.notice_entry[10][2]/QN
    setup func FF  +0.355777  u_cls.cmd_ready/D                  from cmd_data[15]
    hold  func SS  +0.040514  u_xbar.bank_ack[449]/SI            from u_sb.notice_entry[14][4]/QN
    hold  func FF  +0.016542  u_issue.buffer_word[1][76]/SI      from u_desc.next_slot[146][3]/QN

Sign-off's notes, in short: the ``rtl`` proof rests on 20,000 random cycles
for 6 of 94,695 points (the scoreboard pool's ``used`` count), the DRC deck
ran on 157 of the die's 782 windows and left 92,881 markers in 11 rules
that stock blocks break too, LVS traced metal and vias to the cells' pins
with the SRAMs as their LEF pins, since ASAP7 has no LVS deck, and the one
surviving control mutant is the list-head write of
``mou_scoreboard_entry.sv:128``.

3 Own checks
============

The own checks that followed all passed:

::

    clock trunk nets with wire below M5 beyond pin access       0 of 95 (0.0 um)
    listed cells missing padding                                0
    signal wires on reserved M7 tracks                           0
    PASS  utilization plan       0.520 of the free area at the floorplan, target 0.52
    PASS  scan chains            8 chains, 30972 flops, lengths [4417, 4417, 4417, 4417, 4417, 4417, 4415, 55]
    reset-sim: PASS, no control output unknown after reset          (RTL and synthesized netlist)
    scan-flush: PASS, 8 chains shift with their listed lengths
    abstract tracks: 79414 M7 rectangles, 0 of them on 0 reserved tracks

    clock     sinks       count early_min  late_min  late_max      skew      (SS, ps)
    clk       registers   30917     233.4     268.0     291.3      23.3
    clk       SRAM pins      26     246.6     280.9     306.7      25.7
    clk       all         30943     233.4     268.0     306.7      38.7
    apb_pclk  all            55      47.5      55.3      56.4       1.2

    SLVT cells 1507 of 178482 standard cells, 0.8% (at most 35%)

4 What it cost, and what is open
================================

The hold margin of 20 ps made the clock-tree stage insert 26,021 hold
buffers, against 3,326 at 10 ps in run 09, mostly on scan paths from a
flop's output to the next flop's scan input. They raise the placed cells
from 156,530 to 178,482 and the cell area from 23,462 to 25,192 um2.
Hold at FF is +16.5 ps, so a smaller margin would do, and it is the next
thing to try.

The cell count stays over the plan's 50,000 (``signoff/pending``). Gate
delays in the simulations are zero, the SRAM views are typical only, and
the power grid is fed at its M9 pins as ideal supplies.
