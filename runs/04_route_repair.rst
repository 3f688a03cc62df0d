..
   ==========================================================================
   04_route_repair.rst      Repair and trunk layers at routing
   ==========================================================================

==========================================
Run 04: repair and trunk layers at routing
==========================================

1 Result
========

The RTL grew to 173,938 cells and 37,749 flops (SLVT 2.2%). The outline came
out at 360.83 by 240.84 um, and the flow ran through routing. After two
changes to the routing stage, detailed routing ends with no violation, the
worst setup slack on global routes is +51.2 ps, hold is +10.0 ps at SS and
FF, and the three manufacturability counts are zero.

The figures of each stage are given below, at SS with 5% OCV, 10% on the
SRAMs and 35 ps of setup uncertainty.

===================  ===========  ==========  =========  ==========
Stage                Setup slack  Hold slack  Area um2   Violations
===================  ===========  ==========  =========  ==========
Detailed placement   +96.5 ps     -6.7 ps     36,877     not routed
Clock tree, repair   +68.3 ps     +10.0 ps    37,468     not routed
Routing              +51.2 ps     +10.0 ps    37,584     0
===================  ===========  ==========  =========  ==========

The tree of ``clk`` has a latency of 291.0 to 301.6 ps and a skew of 10.5 ps.
Hold repair added 3,422 buffers behind the tree and 1,483 at routing. The
utilization of the quarters at the first placement of this RTL, with the
pins in another order, was 0.543 (NW), 0.540 (SW) and 0.541 (SE), against
0.542 for the block.

2 Findings
==========

At the first route of this RTL one end missed setup by 163 ps, and one trunk
net ran on M4:

::

    Startpoint: g_bank[13].u_bank.u_command_fifo.count[1]$_SDFF_PP0_
    Endpoint: quiescent$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
         1   33.2  225.6  108.7  958.9 ^ rebuffer5023/Y (INVx2_ASAP7_75t_L)
         1   27.3  350.9  135.5 1218.5 ^ rebuffer5426/Y (INVx1_ASAP7_75t_L)
         1   31.6  410.1  142.6 1506.8 ^ rebuffer5867/Y (INVx1_ASAP7_75t_L)
                                -162.7   slack (VIOLATED)

    clock trunk nets with wire below M5 beyond pin access       1 of 126 (1.4 um)
        clknet_7_9__f_clk (16.4 um below M5 for 15 pins)

The quiescent bit is the AND of the idle signals of every unit, and its
global routes cross the whole L behind inverters of the smallest size, with
slews up to 410 ps. Setup repair mended the end, but its change cost hold
slack at the table SRAM inputs and was taken back. The routing stage now runs
the design-rule repair on the global routes before the timing repair, which
sizes those drivers without a hold penalty.

The trunk net had three M4 runs of 2.9 to 4.9 um beside the pins of the
leaf buffers that it drives. The layer range for clocks binds the global
routes, but the detailed router may leave it near pins. Each trunk net now
also gets the M5 to M6 range of its own, through a hook of the router.

The route before and after the two changes is compared below.

=============================  ==========  ==========
Item                           Before      After
=============================  ==========  ==========
Worst setup slack at route     -163.0 ps   +51.2 ps
Total negative slack           -163.0 ps   0
Trunk nets with wire below M5  1           0
Route violations               0           0
=============================  ==========  ==========

3 Change asked of the RTL
=========================

The quiescent bit should AND registered idle signals, one register in each
unit, so that no path crosses the die in one cycle. All idle signals then
stand for the same earlier cycle, so the status stays a snapshot of one
instant.

4 Not checked
=============

Slacks rest on global routes, not on extraction, and on typical-only SRAM
views, so they are estimates.
