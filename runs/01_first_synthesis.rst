..
   ==========================================================================
   01_first_synthesis.rst   First synthesis of the full RTL
   ==========================================================================

===========================
Run 01: first synthesis
===========================

1 Result
========

The first synthesis of the complete RTL (22 files, ``WAKEUP_ENTRIES`` at
64) gives 169,874 cells, 37,733 of them flops, and 33,435 um2 of cell area
with the 22 SRAMs (9,551 um2). That is 3.1 times the 55,100 cells of the
estimate in the architecture's section 9, and over the 150,000 cells that the
sign-off limits allow a synthesized netlist (1.5 times the locked 100,000).
Synthesis estimates the core clock as met with 2 ps to spare at SS, with
ideal clocks. SLVT cells are 1.7% of the standard cells, against a limit of
35%.

The cells of each top-level unit, from ``build/mou/synth/units.txt``, are
listed below with the estimate of section 9.

=============================  ========  =======  ========  ========  =========
Unit                           Cells     Flops    Buffers   Area um2  Estimate
=============================  ========  =======  ========  ========  =========
Counter banks (``g_bank``)     53,401    13,312   13,372    13,452    11,000
Scoreboard (``u_sb``)          51,042    10,935   11,346    6,950     17,000
Descriptor store (``u_desc``)  17,418    5,145    5,394     5,337     8,600
Lanes (``g_lane``)             13,221    2,224    2,395     1,763     6,500
``u_issue``                    12,988    2,412    2,658     1,886     5,500
Top level glue                 8,054     17       2,770     786
Classifier (``u_cls``)         5,998     1,400    1,490     862       4,000
Completion (``u_cpl``)         3,662     1,156    442       622
Crossbar (``u_xbar``)          2,691     808      129       461
Registers (``u_regs``)         1,201     261      228       165
APB (``u_apb``)                140       49       33        22
Table (``u_table``)            40        4        32        1,126
Synchronizers                  18        10       2         4
Total                          169,874   37,733   40,291    33,435    55,100
=============================  ========  =======  ========  ========  =========

The area column includes the SRAMs of each unit. The lanes' estimate covers
the table and crossbar too, and that of ``u_issue`` covers completion and APB.

2 Cause
=======

Every flop of the kit has only an inverted output, so nearly one inverter
comes with each flop, and a quarter of all cells are buffers and inverters.
In the banks the flops are 2.4 times the estimate (832 a bank against 344),
mostly in the command, update and record queues. In the scoreboard the flops
match the estimate, but the logic around the 64 entries brings 51,042 cells
against 17,000. The descriptor links are 512 words of 9 bits
in flops, which is over the default memory limit of synthesis, so the limit
was raised to 8,192 bits in the synthesis script.

3 Consequence
=============

The outline is derived from this netlist at 52% of the free area, with the
flops counted at their scan size. It comes out at 363.96 by 242.46 um,
against about 280 by 185 um in the architecture's section 7. The run
decided that the flow keeps the derived outline and does not shrink it until
the RTL is reduced, and that the cell count must be brought under 150,000
before the outline is frozen.

4 Not checked
=============

Synthesis timing rests on an estimate of the wires and on the typical-only
SRAM views, so its slack is an estimate.
