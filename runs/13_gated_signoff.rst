..
   ==========================================================================
   13_gated_signoff.rst     First whole sign-off of the gated flow
   ==========================================================================

==============================================
Run 13: first whole sign-off of the gated flow
==============================================

1 Run
=====

``make signoff SIGNOFF_THREADS=8`` was run on 4215d1e, the first commit
with inferred clock gates, the pinned outline, the scan chains reordered
after the tree and the SRAM hold uncertainty of 18 ps in the flow's
constraints. The flow took about 15 minutes from synthesis to GDS, and
sign-off 74 minutes, with a CI run of the same commit sharing the machine
for the first 22 minutes. The verdict:

::

    FAIL  crossings    6 of 7 items passed, 878 s
    FAIL  equiv        5 of 6 items passed, 1115 s
    FAIL  rtl          4 of 6 items passed, 2522 s
    FAIL  gatesim      14 of 24 items passed, 3296 s
    ERROR faults       9 of 21 items passed, 70 s
    SIGNOFF FAIL mou (not signed off): 24 passed; failed: gatesim, equiv, rtl, crossings, faults

2 Causes
========

The clock-tree stage hangs each SRAM clock pin on a buffer of its own,
driven from the nearest free register leaf. It did not ask which clock the
leaf belonged to. With most ``clk`` leaves near the west edge behind clock
gates, the nearest free leaf of the two descriptor SRAMs was the root of
``apb_pclk``, so both were clocked by the APB clock:

::

    2 of 1550 macro inputs differ from the synthesised netlist:
        u_desc.g_ram[1].u_ram.u_macro/clk, u_desc.g_ram[0].u_ram.u_macro/clk
    13196 crossings with no [[crossing]] entry: u_desc.g_ram[1].u_ram.u_macro.rd_out[1]
        (apb_pclk) to u_sb.g_entry[9].u_entry.state[1] (clk), ...
    BENCH FAIL at 476.875 ns: cycle 382: issued word 47bf...2f matches no accepted command

The own clock check passed, because it did not ask either. It now fails on
an SRAM clock pin that another clock reaches (ab0aa46). Run again on this
layout, it gave:

::

    apb_pclk  SRAM pins        2      87.1      98.7      99.5       0.8  u_desc.g_ram[0].u_ram.u_macro/clk
    FAIL  SRAM clock pin u_desc.g_ram[0].u_ram.u_macro/clk (apb_pclk) is not on clk
    FAIL  SRAM clock pin u_desc.g_ram[1].u_ram.u_macro/clk (apb_pclk) is not on clk

The tree stage now takes for each SRAM only a leaf whose tree has the root
net that the pin was on before the tree (f77b754).

The faults check stopped on 12 of its 21 faults with "the command fails
without the fault", because the placed layout and the views, which the
clean runs of those faults read, were built only after sign-off. The
sign-off target now builds them first (1882c7b).

3 Figures
=========

Timing, power and the manufacturability counts of this run are given
below for the record. They are not signed off, and the power is low by
the two descriptor SRAMs running at 100 MHz.

================================  ==========================================
Figure                            Run 13 (4215d1e)
================================  ==========================================
Setup slack, func SS / TT / FF    +46.1 / +239.5 / +339.5 ps
Hold slack, func SS / TT / FF     +20.3 / +12.8 / +8.0 ps
Setup slack, shift SS             +516.6 ps
Placed cells, cell area           115,796, 20,652 um2
Power at the workload             119.68 mW, 93.19 mW in the macros
Static IR drop                    1.48% (10.4 mV)
Router and DRC violations         0, 0
Clock gates, worst setup, hold    +90.6 ps, +108.8 ps at SS
================================  ==========================================

The own checks that followed passed, apart from the clock check as it now
stands.
