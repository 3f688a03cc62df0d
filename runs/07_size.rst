..
   ==========================================================================
   07_size.rst              Wakeup entries and bank queues for size
   ==========================================================================

=============================================
Run 07: wakeup entries and bank queues
=============================================

1 Cause
=======

Sign-off's size check counts the synthesized netlist without buffers and
ties, and allows 1.5 times the planned 100,000 cells. On the RTL of run 06,
with ``WAKEUP_ENTRIES`` at 64 and queues of eight in every counter bank, it
failed:

::

    FAIL  size         1 of 2 items passed, 64 s
            fail cells: 1.6796e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

Every flop of the kit has only an inverted output and no enable, so each
register bit costs a flop, an inverter and a multiplexer. The flops decide
the size: 37,675 of them in run 06, against 28,600 in the plan's estimate.

2 Fix
=====

``WAKEUP_ENTRIES`` was set to 48, the lowest value that the requirements
accept and the nearest to the plan's 50,000 cells, and each counter bank's
command queue and merged-record queue went from eight to four. The bench's
workload still accepts one command in every cycle (seeds 1 to 5), because
with random targets a bank sees one command in sixteen cycles.

3 Result
========

The cells of each unit before and after are given below, from the
synthesis report ``build/mou/synth/units.txt``.

=============================  =========  =========  =======  =======
Unit                           Run 06     Run 07     Flops    Flops
                               cells      cells      run 06   run 07
=============================  =========  =========  =======  =======
Counter banks (``g_bank``)     57,680     38,790     13,312   9,152
Scoreboard (``u_sb``)          43,752     34,940     10,851   8,307
Descriptor store (``u_desc``)  17,722     17,592     5,145    5,145
Lanes (``g_lane``)             12,327     12,854     2,224    2,224
Issue (``u_issue``)            13,895     12,487     2,412    2,412
Top level                      8,912      8,179      43       43
Classifier (``u_cls``)         5,508      6,891      1,400    1,400
Completion (``u_cpl``)         3,928      4,017      1,156    1,156
Crossbar (``u_xbar``)          2,992      2,778      808      808
Registers and APB              1,481      1,422      310      310
Total                          168,255    140,008    37,675   30,971
=============================  =========  =========  =======  =======

The flow through placement then gave a placed setup slack of +98.0 ps at
SS with 5% OCV and 35 ps of uncertainty, against the trial netlist's limit
of -62 ps, 5% of the period. The outline is 52.0% used at the floorplan
and 54.2% after placement, and the quarters lie at 0.543, 0.543 and 0.539
against 0.542 for the block.

4 Not checked
=============

The size check itself was not run again on this netlist. The total of
140,008 is synthesis's own count with buffers and inverters in, so the
check's figure, which also counts inverters, lies at or below it. Clock
tree and routing were not run on this RTL.

5 Equivalence
=============

The equivalence check of the placed netlist ended inconclusive after its
900-second budget, and so did a check of the synthesized netlist alone, and
one with the resets named and a budget of 2,400 seconds:

::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
    name the reset, which may be rst_n=0

The reference's findings named the cause:

::

    warning rtl/mou_bank.sv:504: this read of entry_empty can pass the end of [47:0]:
    simulation gives x there, the netlist any value

With 48 entries a 6-bit index can point past the vector, and the reference
takes that read as unknown, which no netlist can be proved to match
without knowing that the index never goes there. The banks now read a copy
of the vector padded with zeros to 64 bits. The flow through placement and
the equivalence check were then run again (run 08 in the table): the placed
netlist was proved equal to the RTL, and placed setup slack was +52.8 ps.

===============================  ==============  ==============
Item                             Run 07          Run 08
===============================  ==============  ==============
Equivalence with the RTL         inconclusive    proved
Placed setup slack at SS         +98.0 ps        +52.8 ps
Flow and proof, 8 threads        14 min 11 s     1 min 50 s
===============================  ==============  ==============
