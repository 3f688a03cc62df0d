..
   ==========================================================================
   12_eco_signoff.rst       Whole sign-off with the routed repair stage
   ==========================================================================

===================================================
Run 12: whole sign-off with the routed repair stage
===================================================

1 Run
=====

``make signoff SIGNOFF_THREADS=6`` was run in a clean checkout of 1fea105,
which holds the hold margin of 14 ps of run 11 and the repair stage on
extracted parasitics after routing (``11_eco``). The flow took 18 minutes
from synthesis to GDS and sign-off 2 h 34 min, because a CI check of the
same commit shared the machine for the first 34 minutes. The verdict:

::

    PASS  electrical   13 of 13 items passed, 6436 s
    PASS  slack        36 of 36 items passed, 6465 s
    SIGNOFF PASS mou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow is deterministic at a fixed thread count, so the routing before
the repair stage is that of run 11, and the stage found the same five pins
over their slew limit on its own extraction. It resized six cells, added
three buffers, rerouted 20 nets and left 0 router violations. On its final
extraction no pin was at or over a limit, setup slack was +40.8 ps and hold
slack +5.4 ps.

2 Results
=========

The figures of runs 10, 11 and 12 are compared below. Figures on paths or
power that touch the SRAMs rest on their typical-only views and stated
power, and are estimates.

==================================  ==================  ==================  ==================
Figure                              Run 10 (950ed08)    Run 11 (fc1209f)    Run 12 (1fea105)
==================================  ==================  ==================  ==================
Verdict                             PASS                FAIL (electrical)   PASS
Setup slack, func SS / TT / FF      +66.0 / +263.6 /    +53.0 ps at SS      +57.6 / +267.7 /
                                    +355.8 ps                               +361.5 ps
Hold slack, func SS / TT / FF       +40.5 / +25.0 /     +25.2 / +15.9 /     +25.2 / +15.9 /
                                    +16.5 ps            +7.6 ps             +7.6 ps
Setup slack, shift SS               +477.5 ps           +484.2 ps           +484.2 ps
Worst slew at SS (limit 320 ps)     under the limit     324.8 ps            302.2 ps
Placed cells                        178,482             159,258             159,261
Cell area                           25,192 um2          23,757 um2          23,757 um2
Clock latency, skew (registers)     267.0, 22.8 ps      266.9, 21.1 ps      266.9, 21.1 ps
Power at the workload               150.35 mW           150.07 mW           150.07 mW
Static IR drop                      1.52%               1.52%               1.52% (10.6 mV)
Router violations, DRC violations   0, 0                0, 0                0, 0
==================================  ==================  ==================  ==================

The worst paths of each kind were these:

::

    setup func SS  +0.057606  u_desc.free_count[9]/D                       from u_sb.notice_entry[5][6]/QN
    setup func FF  +0.36153   u_cls.cmd_ready/D                             from cmd_data[15]
    hold  func SS  +0.025207  u_cls.skid_word[1][46]/D                      from cmd_data[46]
    hold  func FF  +0.007621  g_bank[0].u_bank.u_ram.u_macro/addr_in[1]    from g_bank[0].u_bank.clear_row[1]/QN
    slew  func SS  0 pins over; worst _34777_/B 0.3022 ns (at most 0.32)

The worst hold path at FF ends on an SRAM address pin, so its +7.6 ps is
an estimate on the typical-only view. The rest of sign-off's notes are
those of run 10: the ``rtl`` proof rests on 20,000 random cycles for 6 of
94,695 points, the DRC deck ran on 157 of the 782 windows and left 91,728
markers in the 11 rules that stock blocks break too, LVS traced metal and
vias only, and the surviving control mutant is the list-head write of
``mou_scoreboard_entry.sv:128``.

3 Own checks
============

The own checks that followed all passed:

::

    clock trunk nets with wire below M5 beyond pin access       0 of 95 (0.0 um)
    listed cells missing padding                                0
    signal wires on reserved M7 tracks                           0
    PASS  utilization plan       0.520 of the free area at the floorplan, target 0.52
    reset-sim: PASS, no control output unknown after reset          (RTL and synthesized netlist)
    scan-flush: PASS, 8 chains shift with their listed lengths
    abstract tracks: 71970 M7 rectangles, 0 of them on 0 reserved tracks

    clock     sinks       count early_min  late_min  late_max      skew      (SS, ps)
    clk       SRAM pins      26     245.0     279.1     305.9      26.9
    clk       all         30943     232.6     267.1     305.9      38.8
    clk       all         30943     137.5     156.9     182.6      25.7      (FF)

    SLVT cells 956 of 159261 standard cells, 0.6% (at most 35%)

4 What it decided, and what is open
===================================

The hold margin of 14 ps with the repair stage after routing is kept. It
saves 18,962 hold buffers and 1,435 um2 of cell area against run 10, and
the repair stage closes the few slew misses that the detailed routes add
over the global-route estimate. The price is hold at FF, which falls from
+16.5 ps to +7.6 ps on an SRAM address path whose view is typical only.

The cell count stays over the plan's 50,000 (``signoff/pending``). Gate
delays in the simulations are zero, and the power grid is fed at its M9
pins as ideal supplies.
