..
   ==========================================================================
   14_gated_signoff.rst     Gated flow with the SRAM clocks mended
   ==========================================================================

==============================================
Run 14: gated flow with the SRAM clocks mended
==============================================

1 Run
=====

``make signoff SIGNOFF_THREADS=8`` was run on 506e93b, which holds the
tree stage that hangs each SRAM on a leaf of its own clock (f77b754) and
the sign-off target that builds the views first (1882c7b). The flow was
run again from the clock tree and took about 10 minutes, and sign-off 86
minutes. Every check but one passed:

::

    PASS  equiv        6 of 6 items passed, 557 s
    PASS  crossings    7 of 7 items passed, 942 s
    PASS  slack        36 of 36 items passed, 2568 s
    PASS  rtl          7 of 7 items passed, 2604 s
    PASS  gatesim      24 of 24 items passed, 2799 s
    PASS  drc          3 of 3 items passed, 3698 s
    ERROR faults       21 of 22 items passed, 123 s
    SIGNOFF FAIL mou (not signed off): 28 passed; failed: faults

The faults check failed on ``model_arc_changed`` without the fault. The
model check's block timing in the build was still that of run 13, because
the own checks, which write it, ran after the command. The sign-off target
now runs the own checks first (172a533). With them done, the faults check
was run again alone on the same build at ac04197:

::

    PASS  faults       22 of 22 items passed, 154 s

So every check has passed on this layout, but not in one run, and the
block is not signed off until a whole run from a clean checkout gives
``SIGNOFF PASS``.

2 Results
=========

The gated flow of run 14 is compared below with the ungated flow. Run 10
is the last run of the ungated netlist whose power was split by kind.
Figures on paths or power that touch the SRAMs rest on their typical-only
views and stated power, and are estimates.

===================================  ======================  ======================
Figure                               Ungated (runs 10, 12)   Gated (run 14)
===================================  ======================  ======================
Synthesized cells                    139,368                 101,486
Flops, of them behind a clock gate   30,971, none            30,971, 24,329 (78.6%)
Clock gates                          none                    2,124
Placed cells, cell area              159,261, 23,757 um2     116,605, 20,792 um2
Die                                  75,974 um2              68,857 um2 (pinned)
Power at the workload                150.35 mW (run 10),     123.52 mW
                                     150.07 mW (run 12)
of it in the macros                  96.97 mW (run 10)       96.96 mW
of it in the standard cells          53.38 mW (run 10)       26.57 mW
Hold buffers of the tree stage,      7,059: 4,580, 2,479     5,509: 1,134, 4,375
on scan and functional paths         (run 12 placement)
Setup slack, func SS / TT / FF       +57.6 / +267.7 /        +75.6 / +261.3 /
                                     +361.5 ps               +357.1 ps
Hold slack, func SS / TT / FF        +25.2 / +15.9 / +7.6    +30.9 / +20.5 / +9.1
Setup slack, shift SS                +484.2 ps               +565.0 ps
Static IR drop                       1.52%                   1.48% (10.3 mV)
Router and DRC violations            0, 0                    0, 0
===================================  ======================  ======================

The clock gates hold 9 to 16 flops in 1,988 of the 2,124 cases. By the
number of flops behind them, 49 gates hold 1 to 4, 87 hold 5 to 8, 963
hold 9 to 12 and 1,025 hold 13 to 16. The hold buffers of the ungated
column were counted on the run 12 placement with the scan reordering
left out; those of run 14 are with it.

The clock arrival report (``make clock-tree``) gave, in ps:

::

    SS  clk  free flops    6588   late 276.1 to 311.5, skew 35.4
    SS  clk  gated flops  24329   late 270.9 to 303.7, skew 32.8
    SS  clk  SRAM pins       26   late 301.5 to 338.2, skew 36.7
    SS  clk  all          30943   insertion 338.2, skew 67.3 (limits 350, 80)
    FF  clk  all          30943   insertion 201.0, skew 40.7
    SS  clock gates: worst setup +141.4 at g_bank[12].u_bank.clockgate$_3/ENA
    SS  clock gates: worst hold  +108.0 at g_bank[1].u_bank.u_update_fifo.clockgate$_6/ENA
    FF  clock gates: worst hold   +52.7 at the same gate
    FF  hold: worst +10.4 at the SRAM inputs (u_desc.g_ram[1] wd_in[11]), +13.4 at the flops

Sign-off's worst hold at FF, +9.1 ps, ends on ``u_desc.g_ram[1]``. The
report above reads a copy of the constraints without the ports' driving
cells and gives +10.4 ps at that SRAM. The SRAM pins arrive 25 to 35 ps after the flops at SS,
because each hangs on a leaf buffer of its own below a register leaf, so
insertion at SS is 12 ps from its limit. Run 12 had 305.9 ps and 38.8 ps.

3 Own checks
============

The own checks ran after the command, at 506e93b, and all passed: the
manufacturability counts (0 of 319 trunk nets below M5, 0 cells missing
padding, 0 wires on reserved tracks), the floorplan and routed scan
checks, reset-sim on the RTL and the netlist, the scan flush of the 8
chains, the abstract's 1,255 reserved tracks, the timing models at every
mode and corner, and the clock arrivals. The clock report above was made
again at ac04197 with the gate and hold lines added.

4 What it decided, and what is open
===================================

The gated flow is adopted: every target of the specification is met on
this layout, with half the power in the standard cells and 27% fewer
synthesized cells. What is open is one whole sign-off run from a clean
checkout that gives ``SIGNOFF PASS`` at once. Gate delays in the
simulations are zero, and the power grid is fed at its M9 pins as ideal
supplies.
