..
   ==========================================================================
   02_first_placement.rst   First placement of the full RTL
   ==========================================================================

============================
Run 02: first placement
============================

1 Result
========

The netlist of run 01 was taken through floorplan, power grid, scan swap,
global placement, scan stitch, timing-driven placement with repair and
detailed placement, with 8 threads. At SS with ideal clocks, scan flops,
clock gates, 5% OCV (10% on the SRAMs) and 35 ps of setup uncertainty in,
the worst setup slack is +101.5 ps and the total negative slack 0, against
the trial netlist's limit of -62 ps, 5% of the period. The whole flow took
71 s and the equivalence check of the placed netlist against the RTL 53 s.

The figures of the placed design are listed below.

==================================  =================================
Figure                              Value
==================================  =================================
Outline (die)                       363.96 x 242.46 um, NE quarter cut
Notch                               180.90 x 120.15 um
Cells after placement               183,469 with taps and repair
Cell area over the free area        0.520 at floorplan, 0.543 placed
Cell and macro area over the core   43%
Worst setup slack (SS, ideal)       +101.5 ps
Total negative slack                0
Worst hold slack (SS, ideal)        -7.7 ps, before the clock tree
Placement overflow                  0.0999
Scan chains                         7 of 5,381 to 5,383 flops (clk), 1 of 55 (apb_pclk)
Equivalence with the RTL            proved, scan held off
==================================  =================================

The utilization of each quarter after placement, from
``checks/quarter_utilization.py``, is given below. The placer spreads the
logic evenly, so the quarters differ by under 1%.

=======  =========  =========  ===========
Quarter  Cells um2  Free um2   Utilization
=======  =========  =========  ===========
NW       9,487.5    17,466.7   0.543
SW       9,316.7    17,196.5   0.542
SE       9,011.2    16,570.8   0.544
Block    27,815.3   51,234.1   0.543
=======  =========  =========  ===========

2 Worst paths
=============

The worst setup paths of distinct units are listed below. All meet.

======  ===================================  =====================================  ============
Slack   From                                 To                                     Units
======  ===================================  =====================================  ============
+101.5  ``u_table.g_ram[0]`` SRAM read       ``g_lane[3].u_lane.owed[2]``           table, lane
+101.8  ``u_cls.skid_word[1][20]``           ``u_cls.busy_count[10]``               classifier
+105.4  ``u_sb.stage_entry[0]``              ``u_sb.g_entry[44].u_entry.empty``     scoreboard
+108.7  ``u_sb.select[48]``                  ``u_issue.buffer_word[0][83]``         scoreboard, issue
+110.3  ``u_sb.notice_entry[7][3]``          ``u_desc.free_count[8]``               scoreboard, descriptors
======  ===================================  =====================================  ============

The worst path starts at a table SRAM, whose read data arrive 240 ps after
the clock with the 10% derate. It then passes a tag compare (XOR and XNOR),
a reduction of seven AND and OR levels, and three full adders of the lane's
count before the register, 1,091 ps in all:

::

    239.80  239.80 v u_table.g_ram[0].u_ram.u_macro/rdata_out[32] (fakeregfile_128x64)
     50.19  356.84 ^ _35179_/Y (XNOR2x2_ASAP7_75t_SL)
     30.71  764.58 ^ _38906_/Y (AND2x4_ASAP7_75t_SL)
     72.45  891.31 ^ g_lane[3].u_lane._5867_/SN (FAx1_ASAP7_75t_L)
     95.40  986.70 v g_lane[3].u_lane._5869_/SN (FAx1_ASAP7_75t_L)
            1090.68   data arrival time
            1192.18   data required time
             101.51   slack (MET)

The read of table bank 0 reaches the count of lane 3, so the compare spans
the table banks. Clock insertion, SRAM clock skew and extracted wires will
take part of the margin. Registering the table's read data before the
compare would remove the SRAM's 240 ps from this path, and the 12-cycle
budget of the architecture's section 4 has no spare cycle for it, so the
compare must instead stay within its present depth as the RTL changes.

3 Findings
==========

The first run of the floorplan and scan check failed on the chains:

::

    FAIL  scan chains            chain 3 breaks after 5143 flops; chain 4 breaks after 3452 flops
    FAIL  scan enable            356 off the tree, 0 inverted, 1 loads on the port

Placement repair had put clock-style inverters (``CKINVDCx16``) on a few
stitched scan paths and on the scan-enable tree, and the check followed only
plain buffers and inverters. The check now follows every inverter and
buffer of the kit. Afterwards all items passed, 37,733 flops lie on 8
chains, and every flop sees ``scan_en`` through an even number of inversions.

The same figures before and after the fix of the check are given below.

========================  ================  ================
Item                      Before            After
========================  ================  ================
Scan chains traced        6 of 8            8 of 8
Flops on no chain         2,171             0
Scan enables off tree     356               0
========================  ================  ================

4 Not checked
=============

The clock tree, routing and extraction were not run, so hold is not judged
and setup rests on placement wires and ideal clocks. The SRAM timing comes
from typical-only views with a 10% derate, so every slack here is an
estimate. The RTL was still changing when this run was made.
