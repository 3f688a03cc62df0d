..
   ==========================================================================
   05_latest_rtl.rst        Latest RTL from synthesis to routing
   ==========================================================================

======================================
Run 05: latest RTL through routing
======================================

1 Result
========

The RTL of this run synthesizes to 165,555 cells, 37,775 flops and
32,932 um2 with the SRAMs, with 2.1% SLVT cells. Synthesis estimates the
core clock as missed by 7 ps, on the path from a table SRAM's read data to
a lane's count. The outline derived from it is 361.04 by 240.84 um with a
notch of 179.44 by 119.34 um, at 0.520 of the free area. The CI targets
(``ci-flow``, ``ci-floorplan-check`` and ``ci-equiv``) took 2 min 37 s from
a changed RTL with 8 threads, and the placed netlist was proved equal to the
RTL with scan held off.

The figures of each stage are given below, at SS with 5% OCV, 10% on the
SRAMs and 35 ps of setup uncertainty, and hold at SS and FF from the clock
tree on.

===================  ===========  ==========  ========  ==========  ============
Stage                Setup slack  Hold slack  TNS       Area um2    Violations
===================  ===========  ==========  ========  ==========  ============
Detailed placement   +116.9 ps    -7.6 ps     0         36,920      not routed
Clock tree, repair   +122.2 ps    +10.0 ps    0         37,551      not routed
Routing              +127.6 ps    +10.0 ps    0         37,680      0
===================  ===========  ==========  ========  ==========  ============

The tree of ``clk`` has a latency of 276.2 to 287.6 ps and a skew of 11.4 ps.
Hold repair added 3,472 buffers behind the tree and 1,335 at routing. The
three manufacturability counts on the routed design are zero, with 110 trunk
nets judged.

The utilization of each quarter after placement is given below.

=======  =========  =========  ===========
Quarter  Cells um2  Free um2   Utilization
=======  =========  =========  ===========
NW       9,227.7    17,145.1   0.538
SW       9,138.1    16,876.0   0.541
SE       8,726.5    16,250.3   0.537
Block    27,092.3   50,271.4   0.539
=======  =========  =========  ===========

2 Worst paths
=============

The worst setup paths at placement are listed below, one for each pair of
units. All meet the trial netlist's limit of -62 ps, 5% of the period.

======  ================================  ==================================  ========================
Slack   From                              To                                  Units
======  ================================  ==================================  ========================
+116.9  ``u_sb.select[1]``                ``u_sb.select[33]``                 scoreboard
+121.9  ``u_sb.select[28]``               ``u_issue.buffer_word[0][97]``      scoreboard, issue queue
+134.7  ``u_sb.notice_valid[10]``         ``u_desc.free_count[6]``            scoreboard, descriptors
+136.9  ``g_lane[2].u_lane.pick_index``   ``g_lane[2].u_lane.pick_index``     lane
======  ================================  ==================================  ========================

Behind the tree the worst ends are the lanes' picker (+122.2 ps) and the
banks' match of a queue entry into an event word (+127.3 ps).

3 Not checked
=============

Setup and hold rest on placement wires and global routes, not on
extraction, and on typical-only SRAM views, so all are estimates. The full
sign-off run was not made on this layout.
