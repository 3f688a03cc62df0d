..
   ==========================================================================
   06_port_buffers.rst      Sign-off timing and buffers at the ports
   ==========================================================================

============================================
Run 06: sign-off timing and port buffers
============================================

1 Sign-off on the layout of run 03
==================================

The slack and electrical checks of sign-off were run on the filled layout of
run 03, with extracted parasitics, in both modes at SS, TT and FF. Timing
passes everywhere. The SRAM paths rest on typical-only views, so their
slacks are estimates.

::

    PASS  slack        36 of 36 items passed, 3931 s
    figures: period_ns=1.25 setup_slack_ns=0.092828 hold_slack_ns=0.004062
    FAIL  electrical   12 of 13 items passed, 3925 s
            fail port_buffers: 23 ports meet logic with no buffer or pad between: ack_valid[0], ack_valid[1], ...

The flow's own figures on that layout were +55.0 ps of setup and +10.0 ps of
hold on global routes. Extraction gave +92.8 ps and +4.1 ps.

2 Cause and fix
===============

Sign-off asks for a buffer or pad at every port that switches. The flow left
the port nets to repair, which buffered only the ports that broke a limit.
The timing-driven placement stage now puts a buffer on every input and
output before repair, after the stitch, so that the scan outputs get theirs
too. On the routed design of this run every signal port but the two clocks
meets exactly one buffer, counted on the routed DEF.

The ports before and after the change are compared below.

===============================  ===========  =======
Item                             Before       After
===============================  ===========  =======
Ports that meet logic directly   23           0
Input buffers added              none         183
Output buffers added             none         237
===============================  ===========  =======

3 Result on the latest RTL
==========================

The RTL of this run synthesizes to 168,255 cells and 37,675 flops (SLVT
2.0%), and the outline is 363.10 by 241.92 um. The flow ran from synthesis
through routing in 2 min 56 s with 8 threads.

The figures of each stage are given below, at SS with 5% OCV, 10% on the
SRAMs and 35 ps of setup uncertainty, and hold at SS and FF from the clock
tree on.

===================  ===========  ==========  =========  ==========
Stage                Setup slack  Hold slack  Area um2   Violations
===================  ===========  ==========  =========  ==========
Detailed placement   +81.3 ps     +20.9 ps    37,272     not routed
Clock tree, repair   +53.2 ps     +10.0 ps    37,824     not routed
Routing              +33.0 ps     +10.0 ps    37,942     0
===================  ===========  ==========  =========  ==========

The tree of ``clk`` has a latency of 285.5 to 292.2 ps and a skew of 6.7 ps.
Hold repair added 2,696 buffers behind the tree and 1,491 at routing. The
quarters are at 0.540 (NW), 0.540 (SW) and 0.536 (SE) after placement,
against 0.539 for the block, and the manufacturability counts are zero.

The worst path at placement again runs from a table SRAM's read data
(240 ps with the derate) through a tag compare and a reduction into three
full adders of a lane's count, at +81.3 ps. Behind the tree the worst ends
are ``cmd_data[17]`` through its new input buffer into the classifier
(+53.2 ps) and the scoreboard's select into the issue queue's buffer word
(+56.1 ps).

4 Not checked
=============

Sign-off was not run again on this layout. Setup and hold here rest on
placement wires and global routes, so they are estimates until extraction.
