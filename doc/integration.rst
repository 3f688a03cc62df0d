..
   ==========================================================================
   integration.rst         Datasheet for chip integration
   ==========================================================================

==========================================
Memory-Ordering Unit: Integration Notes
==========================================

1 Design
========

The memory-ordering unit is one flat block, level ``mou``, on ASAP7 at
800 MHz, with a second grade at 900 MHz (section 13). It sits between the
command processor and the transmit scheduler, on an L-shaped outline whose
north-east quarter is left to the transmit scheduler. Its ports and registers are given in *Memory-Ordering Unit:
Interface*, and its design in *Memory-Ordering Unit: Specification*.

This is release 1.4 of the block, which carries revision B in its RTL,
clocks each SRAM only in the cycles that access it and is laid out anew in
both grades (section 16). Its views are named ``mou_1.4`` and
``mou_1.4_900``, and figures named run 23 were read from its sign-off runs.
Section 16 gives what differs from the earlier releases, whose figures the
other sections keep. Release 1.3 is revision B, a change in metal only on
the layouts of release 1.2 in both grades (section 15), with views named
``mou_1.3`` and ``mou_1.3_900`` and figures named run 22. Release 1.2 is commit 833a8f0, which holds both
grades. It adds spare cells for changes in metal only (section 14), gives
the 800 MHz block the clock and port fixes of the 900 MHz grade and both
grades a clock tree of SLVT buffers, keeps hold buffers off the path from
the command port into ``cmd_ready``, and carries the L as the outline of
the hand-off views. Its views are named ``mou_1.2`` and ``mou_1.2_900``.
Figures named run 21 were read from the sign-off runs of release 1.2: at
800 MHz from that of fd674ad, whose 800 MHz layout equals 833a8f0's byte
for byte, and at 900 MHz from that of 833a8f0. The 800 MHz block also
passed sign-off's release bars on the build of 833a8f0; the grade's
release run was not made.
Figures named run 16 and run 19 come from releases 1.0 and 1.1, and run 12
from the last sign-off of the ungated flow, at 1fea105. All coordinates
are in um, with the origin at the south-west corner of the die.

2 Outline
=========

The die is a rectangle with its north-east quarter cut away. The outline
below was read from the final DEF of run 21 and agrees with the flow's
pinned settings.

=================================  ============================================
Item                               Value
=================================  ============================================
Die (bounding rectangle)           (0, 0) to (321.192, 214.380)
Core (bounding rectangle)          (1.080, 1.080) to (320.112, 213.300)
Notch cut from the die             (160.596, 107.190) to (321.192, 214.380),
                                   160.596 x 107.190
Notch in the core                  (160.596, 107.190) to (320.112, 213.300)
Area of the L                      51,643 um2
=================================  ============================================

The notch holds no cell and no wire of the block on any layer. In the
routed layout it is covered by a placement blockage from its corner and by
routing blockages on every layer from 0.01 um inside it, less than a
wire's spacing. The rows stop at the notch's west edge, and so does the
row just below the notch, so that no rail runs along the notch's south
edge. The hand-off views drop these blockages and carry the L as their
outline instead, and the view check fails on any shape of the block in the
notch (section 11).

3 Pins
======

Signal pins are placed by interface on four edges. The north and south
edges and the notch's south side carry 0.024 x 0.240 pins on M5, and the
west edge and the notch's west side carry 0.240 x 0.024 pins on M4. Pins on
the notch stand 0.048 um short of its edge. The pin groups of run 21 are
listed below, with the first and last pin centre along the edge. The pin
centres lie on y = 214.260 (north), x = 160.428 (notch west), y = 107.022
(notch south), y = 0.120 (south) and x = 0.120 (west).

======================================  ============  =====  ========  ========
Pins                                    Edge          Layer  From      To
======================================  ============  =====  ========  ========
``cmd_valid``                           north         M5     102.156   102.156
``cmd_data[127:0]``                     north         M5     102.588   157.932
``cmd_ready``                           north         M5     158.364   158.364
``clk``                                 notch west    M4     109.548   109.548
``rst_n``                               notch west    M4     110.316   110.316
``iss_valid``                           notch west    M4     111.084   111.084
``iss_data[127:0]``                     notch west    M4     111.852   210.108
``iss_ready``                           notch west    M4     210.876   210.876
``cpl_valid``                           notch south   M5     163.740   163.740
``cpl_data[63:0]``                      notch south   M5     166.092   314.556
``cpl_ready``                           notch south   M5     316.908   316.908
``ack_valid[3:0]``, ``ack_tag[39:0]``   south         M5     123.996   134.748
``apb_pclk``                            west          M4     89.436    89.436
``apb_presetn``                         west          M4     90.204    90.204
``apb_psel``                            west          M4     90.972    90.972
``apb_penable``                         west          M4     91.788    91.788
``apb_pwrite``                          west          M4     92.556    92.556
``apb_paddr[11:0]``                     west          M4     93.324    101.820
``apb_pwdata[31:0]``                    west          M4     102.588   126.636
``apb_prdata[31:0]``                    west          M4     127.404   151.404
``apb_pready``                          west          M4     152.172   152.172
``apb_pslverr``                         west          M4     152.940   152.940
``scan_en``                             west          M4     153.708   153.708
``scan_mode``                           west          M4     154.476   154.476
``scan_in[7:0]``                        west          M4     155.292   160.716
``scan_out[7:0]``                       west          M4     161.484   166.908
======================================  ============  =====  ========  ========

The acknowledgment lanes keep each valid bit beside its tag bits, so the
two groups interleave over one range.

4 Reserved tracks
=================

Signals of the block use M1 to M7. Every fourth track of the vertical M7
layer is reserved for the chip's host-interface buses that cross the
block, and carries no shape of the block. The tracks are given below as
the abstract leaves them.

=================================  ============================================
Item                               Value
=================================  ============================================
Layer and direction                M7, vertical (track pitch 0.064)
First track centre                 x = 0.016
Pitch of the reserved tracks       0.256
Track width                        0.032
Clear band per track               0.096, centred on the track
Tracks                             1,255, from x = 0.016 to x = 321.040,
                                   over the full height of the die
=================================  ============================================

The abstract's M7 obstructions are cut at every reserved track, and the
abstract check fails if any M7 shape of the abstract reaches into a clear
band. The block's M7 supply straps stand midway between two reserved
tracks.

5 Power
=======

Power is carried on M8 and M9 straps 0.8 um wide every 8.64 um. The
block's supply pins are on M9 alone, as listed below. Pins west of the
notch run from y = 1.071 to y = 213.309, and pins below the notch from
y = 1.071 to y = 106.790.

=======  =====  ======  =============================  =====  ======
Net      Layer  Count   Centres                        Width  Pitch
=======  =====  ======  =============================  =====  ======
VDD      M9     37      x = 7.400 to 318.440           0.8    8.64
VSS      M9     37      x = 3.080 to 314.120           0.8    8.64
=======  =====  ======  =============================  =====  ======

Sign-off assumes the full-load macro power of the specification, given
below. The 22 macros draw 38 mW in all.

=======================  =====  ===============
Macro                    Count  Power per macro
=======================  =====  ===============
``fakeram7_256x32``      16     1.5 mW
``fakeregfile_128x64``   4      1.5 mW
``fakeram_256x128``      2      4.0 mW
=======================  =====  ===============

The block's power at the testbench workload was 123.85 mW in run 21, of
it 96.96 mW in the macros. Its static IR drop was 1.48% (10.3 mV) on the
worse rail, with the grid fed at its M9 pins as ideal supplies, against a
limit of 2.5% per rail (about 17.4 mV). The block therefore takes 59% of
that limit. Note that the drop
of the chip's grid at the M9 pins adds to it, so if the chip holds the sum
to 2.5%, its own grid may drop no more than 1.02% (about 7.2 mV) at the
block.

6 Clocks
========

``clk`` is the 800 MHz core clock and ``apb_pclk`` the 100 MHz APB clock,
asynchronous to it. In scan shift both run at 100 MHz. The insertion delay
of ``clk`` must stay at or below 350 ps and its skew at or below 80 ps,
SRAM clock pins included, so that the transmit scheduler can balance
against it.

The tree is built of SLVT buffers, and each SRAM's clock buffer is driven
from one tree level above the register leaves, so that the SRAM pins
arrive among the flops. The arrivals measured on run 21 by ``make
clock-tree`` are given below, one corner per session, with the functional
constraints and the extracted parasitics of the repaired routed layout.
Insertion is the rising-edge arrival at a sink, and skew is the latest
late arrival less the earliest late arrival. The sinks include the 196
spare flops on ``clk``.

======  ==============  =====  ===========  ===========  ===========
Corner  Sinks of clk    Count  Earliest     Latest       Skew
======  ==============  =====  ===========  ===========  ===========
SS      free flops      6782   233.7 ps     282.3 ps     48.6 ps
SS      gated flops     24329  225.3 ps     257.3 ps     31.9 ps
SS      SRAM pins       26     223.1 ps     272.7 ps     49.6 ps
SS      all             31137  223.1 ps     282.3 ps     59.1 ps
TT      all             31137  173.6 ps     213.2 ps     39.6 ps
FF      all             31137  144.2 ps     174.8 ps     30.6 ps
======  ==============  =====  ===========  ===========  ===========

The 57 flops on ``apb_pclk`` (two of them spares) arrive from 55.2 to
57.5 ps at SS and from 37.1 to 39.2 ps at FF. Insertion at SS is 68 ps
from its limit, and the latest sink is a free flop of ``u_regs``. Release 1.0 (run 16), with LVT buffers and the SRAM
buffers at the leaves' level, gave 338.2 ps and 67.3 ps at SS.

The 350 ps limit applies to the latest arrival above, which is that of the
rising edge at the register and SRAM clock pins, with an ideal edge at the
``clk`` port and the block's late derate of 5%. The chip will see the
insertion of the timing models instead. It holds no derate, because the
chip's timing applies its own, and it grows with the slew of the chip's
clock driver. The model's rising edge at 0 ps is the report's arrival
without the derate. The driver's slew and the falling edge add the
difference shown below, and no sink of ``clk`` is clocked by the falling
edge.

The late insertion of ``clk`` in the functional models of run 21
(``mou_1.2_func_SS.lib``, ``mou_1.2_func_TT.lib`` and
``mou_1.2_func_FF.lib``) is listed below by edge and input slew at the
port, beside the latest arrival of the report. With the chip's own 5% late
derate the model's rising edge at 80 ps of slew reads 298.0 ps at SS, and
its falling edge 317.6 ps, both below the 350 ps limit. Release 1.0's
figures at SS were 341.0 ps rising and 353.7 ps falling at 80 ps.

======  ===========  ===========  ===========  ===========  ============
Corner  Rise, 0 ps   Rise, 80 ps  Fall, 0 ps   Fall, 80 ps  Arrival
======  ===========  ===========  ===========  ===========  ============
SS      268.83 ps    283.81 ps    282.75 ps    302.52 ps    282.3 ps
TT      203.09 ps    214.98 ps    212.04 ps    229.57 ps    213.2 ps
FF      166.44 ps    176.11 ps    172.18 ps    187.61 ps    174.8 ps
======  ===========  ===========  ===========  ===========  ============

7 Port timing
=============

Port budgets are counted from the mean clock arrival of section 6. Input
delays are the time that the chip's logic takes after the clock edge, and
output delays the time that it needs before the next edge. Every port is
driven by ``BUFx4_ASAP7_75t_L`` and loaded with 4 fF. The clock
uncertainty is 35 ps for setup and 8 ps for hold. The budgets in the
functional mode are listed below.

======================================  ============  ==========  ===========
Ports                                   Clock         Input max   Output max
======================================  ============  ==========  ===========
``cmd_valid``, ``cmd_data``             ``clk``       500 ps
``cmd_ready``                           ``clk``                   440 ps
``iss_ready``, ``cpl_ready``            ``clk``       500 ps
``iss_*`` and ``cpl_*`` outputs         ``clk``                   440 ps
``ack_valid``, ``ack_tag``              ``clk``       650 ps
``apb_*`` inputs                        ``apb_pclk``  4.0 ns
``apb_*`` outputs                       ``apb_pclk``              4.0 ns
``scan_in[6:0]``, ``scan_out[6:0]``     ``clk``       500 ps      440 ps
``scan_in[7]``, ``scan_out[7]``         ``apb_pclk``  500 ps      440 ps
``scan_en``, ``scan_mode``              both          500 ps
======================================  ============  ==========  ===========

Every minimum input and output delay is 0. In scan shift every port has
4.0 ns in and out of the 10 ns period. ``rst_n`` and ``apb_presetn`` reach
only the first flop of their synchronizers. Each is bounded to 1.25 ns from
the port to that flop, without clock latency, and its hold check is cut.

8 Resets
========

``rst_n`` and ``apb_presetn`` are asynchronous inputs and may be asserted
and released at any time, independently and in either order. Each passes a
two-stage synchronizer in its own clock domain, on assertion and on
release alike. Counting edge 1 as the first rising edge of its clock that
samples the input low, the reset acts at edge 3. Up to edge 3 the ports
are sampled and driven as in operation, and from edge 4 the outputs hold
their reset values. The release is counted in the same way, and edge 3
after it is the first edge of operation.

The rules for the chip are these:

* Each reset must stay low for at least two cycles of its clock.
* The clock of each reset must run while the reset is low.
* ``clk`` must also run through the counter clear of 256 cycles that
  follows the core reset (edges 3 to 258 after the release).
* ``cmd_ready`` is low from edge 4 of the assertion and first high at
  edge 260 after the release.
* Upstream must not reuse a tag until the acknowledgment of its old
  operation has arrived, because the unit forgets every operation issued
  before the reset, those issued at edges 1 to 3 included.

An acknowledgment that arrives later for a tag not in flight is dropped
and counted in ACK_DROP, so it does no harm, but a reused tag in flight
would take it as its own. The ports in each cycle around both resets are
given in *Memory-Ordering Unit: Interface*, section 7.

The first accesses after each release behave as below.

=================  ================================  ==============================================
Reset              Access                            Result
=================  ================================  ==============================================
``rst_n``          command offered at edge 260       accepted
``rst_n``          APB access in the first APB       ends with ``apb_pslverr`` high and read data
                   cycle after the release           0, because it falls in the counter clear
``rst_n``          acknowledgment up to edge 257     dropped and not counted
``rst_n``          acknowledgment from edge 258 on   taken, or dropped and counted in ACK_DROP, as
                                                     in operation
``apb_presetn``    APB access with its setup phase   ends with ``apb_pslverr`` high and read data
                   at edge 3                         0, and has no effect
``apb_presetn``    APB access with its setup phase   completes normally
                   at edge 4 or later
=================  ================================  ==============================================

9 Quiescence
============

Software that needs the block idle, for example before a core reset, sets
CTRL.STOP and polls STATUS.QUIESCENT. While STOP is set, ``cmd_ready`` is
held low. QUIESCENT reads 1 only when no tag is in flight, no operation is
held, no acknowledgment is pending, no counter bank holds an update and the
completion queue is empty. Completion events wait for ``cpl_ready``, so the
completion link must be drained for the bit to rise.

A core reset then clears STOP with the rest of the configuration and the
counters. Every APB access during the counter clear ends with
``apb_pslverr`` high.

10 Scan
=======

The block has eight scan chains, stitched after placement and ordered
again by clock leaf once the clock tree stands. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. The chains of ``clk`` take bands of the
die from south to north, and each ends on its flop nearest its scan
output. The spare flops (section 14) are on the chains like every other
flop. The chains of run 21 are listed below.

=======  ==============  ============
Chain    Clock           Flops
=======  ==============  ============
0 to 5   ``clk``         4,445 each
6        ``clk``         4,441
7        ``apb_pclk``    57
=======  ==============  ============

Every flop is on a chain. Every clock gate has its test enable driven from
``scan_en``, so every flop is clocked in shift. The two modes are set as
below.

=======  ===========  =============  ======================================
Mode     ``scan_en``  ``scan_mode``  Clocks
=======  ===========  =============  ======================================
func     0            0              ``clk`` 1.25 ns, ``apb_pclk`` 10 ns
shift    1            1              both 10 ns
=======  ===========  =============  ======================================

``scan_mode`` is read by no logic, because the block has no asynchronous
reset or clock multiplexer for it to bypass. It is kept for the chip's test
controller. No capture mode is constrained, so a capture with ``scan_en``
low is timed by the functional mode.

11 Hand-off views
=================

``make views`` writes the views below into ``build/mou/views/`` from the
filled layout. Each name begins with the release, ``mou_1.2``. None of
them is kept in the repository.

==============================  ==================================================================
View                            Contents
==============================  ==================================================================
``mou_1.2.gds``                 merged GDS, with the L as its boundary
``mou_1.2.lef``                 abstract, with every reserved M7 track cut out of the M7
                                obstructions and checked to be clear, and the L on the
                                OVERLAP layer
``mou_1.2.def``                 layout, with the L as its die area
``mou_1.2.v``                   netlist
``mou_1.2_*.spef``              extracted parasitics at SS, TT and FF
``mou_1.2_*.sdc``               constraints of the func and shift modes, with propagated clocks
``mou_1.2_func_*.lib``          timing models of the functional mode at SS, TT and FF
``mou_1.2_shift_*.lib``         timing models of scan shift at SS (setup) and FF (hold)
==============================  ==================================================================

What each view leaves out is listed below.

==============================  ==================================================================
View                            Left out
==============================  ==================================================================
GDS                             layout of the SRAMs, which the kit gives as abstracts only
LEF and DEF                     the notch and reserved-track blockages, which steered only the
                                block's router
Netlist                         filler and tap cells
SPEF                            corner dependence, because one extraction model serves all three
SDC                             nothing, and its port budgets refer to the register nearest the
                                mean clock arrival at SS
Liberty                         driving cells, exceptions with ``-through`` or ``-to``, and the
                                latency-free bound on the resets
==============================  ==================================================================

The outline of section 2 is carried by the views below. ``make views``
reads it back from each of them and fails if it differs from the floorplan
settings. The netlist, SPEF, SDC and Liberty views hold no geometry, so the
chip takes the outline from the LEF, DEF or GDS.

==============================  ==================================================================
View                            Outline
==============================  ==================================================================
DEF                             ``DIEAREA`` of six points, clockwise from the origin
GDS                             L-shaped polygon in the top cell, on the kit's boundary layer
                                (100/0) and on the die-area layer of the GDS merge (235/0)
LEF                             ``SIZE`` of the bounding rectangle, and two rectangles on the
                                OVERLAP layer, last among the obstructions, which together
                                cover exactly the L
==============================  ==================================================================

The readers below were tried on these shapes.

==============================  ==================================================================
Reader                          Result
==============================  ==================================================================
OpenROAD ``read_def``           takes the six points as a polygonal die and writes them back
KLayout DEF reader (GDS merge)  takes the six points and draws the L on 235/0
Kit's KLayout DRC deck          reads neither 100/0 nor 235/0, and reports nothing for the L
OpenROAD ``read_lef``, with     keeps both OVERLAP rectangles beside the other obstructions
OVERLAP in the technology LEF
OpenROAD ``read_lef``, without  warns of an undefined layer and drops the OVERLAP rectangles,
                                together with every obstruction that follows them in the same
                                OBS section
==============================  ==================================================================

The kit's technology LEF has its OVERLAP layer commented out. A layer
defined in the block's own LEF is not taken either, because that file is
read as a cell library. The chip's technology LEF must therefore define the
layer, as below.

.. code-block:: text

   LAYER OVERLAP
     TYPE OVERLAP ;
   END OVERLAP

Without that layer the abstract reads as the full rectangle, with its other
obstructions intact. A reader that takes only the ``SIZE`` of the LEF, or the
bounding box of the GDS cell, sees the full rectangle too. In either case
the chip must place the transmit scheduler in the notch by the coordinates
of section 2 and waive the overlap that its checks then report between the
two blocks. The GDS also keeps the merge's placement blockage over the
notch, a rectangle on layer 31/0, which the kit's layer map does not name.

Each model is written in a session of its own from a copy of the mode's
constraints without ``set_driving_cell``, whose delay would otherwise enter
every arc. The model check holds each model to the block's port timing
within 5 ps on setup and 2 ps on hold, clock to output and insertion, at
input slews of 0 and 80 ps. The models' setup grows with data slew by less
than the block's, by up to 2.6 ps at 80 ps of slew in run 21.

The models drop every exception with ``-through`` or ``-to``, which are the
bounds and hold cuts of the crossings between ``clk`` and ``apb_pclk``, so
those crossings must be timed at the top from the block's own SDC. The
models also time ``rst_n`` and ``apb_presetn`` as plain setup arcs against
the clock period, with the clock latency counted in. They are therefore
looser than the 1.25 ns bound that the block needs, by about the clock
latency at the synchronizer's first flop on ``rst_n`` (run 21, late
arrival: 254.4 ps at SS, 192.1 ps at TT, 158.0 ps at FF), and by 8.75 ns
plus that latency on ``apb_presetn`` (57.2, 44.7 and 37.8 ps). The chip must time both resets
against 1.25 ns from the block's SDC.

12 Estimates and checks not run in full
=======================================

The following figures are estimates:

* Timing at the SRAMs rests on typical-only views, derated by 10% and with
  a flat hold requirement of 50 ps. The worst hold slack at FF in run 21,
  +3.8 ps, is not at an SRAM but on a register that captures from a port
  (``ack_tag[34]`` into ``g_lane[3].u_lane.port_tag[4]``). The worst at an
  SRAM input at FF is +12.3 ps (``addr_in[5]`` of ``g_bank[3]``'s SRAM),
  as ``make clock-tree`` reads it on the views' parasitics.
* Power and IR drop rest on the SRAMs' stated power, and the grid is fed at
  its M9 pins as ideal supplies.

The following checks were not run in full in run 21:

* The DRC deck ran on 146 of the die's 726 windows.
* LVS traced metal and vias only.
* The simulations of the netlists, the reset and scan-flush checks
  included, ran with zero gate delay.

The views of run 21 were built by ``make views`` and the timing models
checked by ``make check-models`` at every mode and corner they cover.

13 900 MHz grade
================

The 900 MHz grade is the same block closed with ``clk`` at 1.111 ns. Its
outline, pins, reserved tracks, supply pins, macro places, resets and
scan chains are those of sections 2 to 5, 8 and 10, and its functions and
registers are unchanged. It is built with ``make GRADE=900`` into
``build/mou_900/`` and signed off with ``signoff/mou_900.toml``. Its
figures below name run 21, at commit 833a8f0.

13.1 Differences from 800 MHz
-----------------------------

The differences are listed below.

==================================  ==================  ==================
Item                                800 MHz (run 21)    900 MHz (run 21)
==================================  ==================  ==================
``clk`` period                      1.25 ns             1.111 ns
Port-captured registers split off   24 branches         24 branches
shared nets before hold repair
Hold margin of the repair on        5 ps                14 ps
extracted parasitics
Synthesized cells                   101,465             101,488
Placed cells, with spares           117,425             120,765
Hold buffers of the tree stage      4,382               4,756
SLVT share of the routed netlist    1.6%                5.5%
Setup slack, func SS                +79.4 ps            +96.6 ps
Hold slack, func FF                 +3.8 ps             +4.3 ps
Power at the workload               123.85 mW           139.82 mW
Power in the macros                 96.96 mW            108.68 mW
Static IR drop, worse rail          1.48%               1.67%
==================================  ==================  ==================

Both grades hang each SRAM's clock buffer one tree level above the
register leaves and build the tree of SLVT buffers. The grade's repair on
extracted parasitics keeps 14 ps of hold in hand, because its first
sign-off of release 1.2 read hold on port-captured registers up to 9.2 ps
below the repair's own extraction.

Power and IR drop rest on the SRAMs' stated power, which the grade's
limits scale to 900 MHz (1.6875 mW for each ``fakeram7_256x32`` and
``fakeregfile_128x64``, 4.5 mW for each ``fakeram_256x128``), and are
estimates.

13.2 Clock
----------

The arrivals of ``clk`` measured on the grade by ``make GRADE=900
clock-tree`` are given below, in the manner of section 6.

======  ==============  =====  ===========  ===========  ===========
Corner  Sinks of clk    Count  Earliest     Latest       Skew
======  ==============  =====  ===========  ===========  ===========
SS      free flops      6782   252.5 ps     280.1 ps     27.6 ps
SS      gated flops     24329  239.5 ps     284.3 ps     44.8 ps
SS      SRAM pins       26     245.2 ps     294.5 ps     49.3 ps
SS      all             31137  239.5 ps     294.5 ps     55.1 ps
TT      all             31137  184.7 ps     224.7 ps     40.0 ps
FF      all             31137  153.8 ps     186.2 ps     32.5 ps
======  ==============  =====  ===========  ===========  ===========

The late insertion of ``clk`` in the grade's functional models
(``mou_1.2_900_func_SS.lib`` and its TT and FF twins) is listed below by
edge and input slew, as section 6 gives it for 800 MHz. With a 5% late
derate the rising edge at 80 ps of slew reads 308.6 ps at SS, below the
350 ps limit.

======  ===========  ===========  ===========  ===========  ============
Corner  Rise, 0 ps   Rise, 80 ps  Fall, 0 ps   Fall, 80 ps  Arrival
======  ===========  ===========  ===========  ===========  ============
SS      280.49 ps    293.94 ps    285.85 ps    304.95 ps    294.5 ps
TT      214.01 ps    224.12 ps    219.85 ps    236.16 ps    224.7 ps
FF      177.37 ps    185.48 ps    184.49 ps    198.68 ps    186.2 ps
======  ===========  ===========  ===========  ===========  ============

``apb_pclk`` is unchanged at 100 MHz. Its 57 flops arrive from 87.1 to
90.0 ps at SS.

13.3 Port timing
----------------

The port budgets keep the shares of the period that they have at
800 MHz, as listed below. The APB ports, the minimum delays, drivers and
loads, and scan shift are as in section 7. ``rst_n``, ``apb_presetn`` and
the crossings between the clocks are bounded to 1.111 ns, one core cycle.

======================================  ============  ==========  ===========
Ports                                   Clock         Input max   Output max
======================================  ============  ==========  ===========
``cmd_valid``, ``cmd_data``             ``clk``       444.4 ps
``cmd_ready``                           ``clk``                   391.1 ps
``iss_ready``, ``cpl_ready``            ``clk``       444.4 ps
``iss_*`` and ``cpl_*`` outputs         ``clk``                   391.1 ps
``ack_valid``, ``ack_tag``              ``clk``       577.7 ps
``scan_in[6:0]``, ``scan_out[6:0]``     ``clk``       444.4 ps    391.1 ps
``scan_in[7]``, ``scan_out[7]``         ``apb_pclk``  4.0 ns      3.52 ns
``scan_en``, ``scan_mode``              both          444.4 ps
======================================  ============  ==========  ===========

In run 21 the worst setup path at SS runs from the time counter
``now[0]`` into ``g_bank[1].u_bank.cpl[16]``, with +96.6 ps of slack, and
the command port's path from ``cmd_data[17]`` into the register of
``cmd_ready`` is the worst at TT and FF (+238.8 ps and +312.6 ps). The
worst hold, +3.3 ps at SS and +4.3 ps at FF, is on skid registers that
capture from ``cmd_data``. The port registers of ``clk`` lie within
21.2 ps of the mean clock arrival at SS, against sign-off's bound of
55.6 ps.

13.4 Views
----------

``make GRADE=900 views`` writes the grade's views into
``build/mou_900/views/``, named ``mou_1.2_900`` with the suffixes of
section 11, which also gives what each leaves out. ``make GRADE=900
check-models`` holds the grade's models to the block at every mode and
corner that they cover, with the tolerances of section 11, and
``make GRADE=900 manufacturing-report`` writes its manufacturability report.
The resets' models are looser than the 1.111 ns bound by the clock latency
at the synchronizers' first flops, as section 11 says for 800 MHz.

14 Spare cells
==============

Both grades carry spare cells for a functional change after tape-out that
keeps the base layers, as *Memory-Ordering Unit: Specification*,
section 7.1 plans them. They stand in islands that the layout flow places
after global placement and fixes: one beside each unit, and cover islands
between them, so that every point of the placement region lies within
45 um (Manhattan) of an island centre. ``make spare-map`` lists every
island with its centre and its cells by function, and
``runs/mou_spare_map.txt`` and ``runs/mou_900_spare_map.txt`` keep the
lists of run 21.

The cells of an island are listed below. A cover island holds the same
without the flops and their tie cells. The two ``apb_pclk`` flops are
``spare_registers_sdfh_0`` and ``spare_registers_sdfh_1``, and every other
spare flop hangs on ``clk``.

==========  ========================  =====  ======  ========================================
Function    Cell                      Unit   Cover   Pins
==========  ========================  =====  ======  ========================================
``sdfh``    ``SDFHx1_ASAP7_75t_L``    7      0       D tied low, QN in its scan chain
``inv``     ``INVx2_ASAP7_75t_L``     4      4       A tied low, Y open
``ao32``    ``AO32x2_ASAP7_75t_L``    4      4       inputs tied low, Y open
``oa332``   ``OA332x2_ASAP7_75t_L``   4      4       inputs tied low, Y open
``and2``    ``AND2x2_ASAP7_75t_L``    3      3       inputs tied low, Y open
``or2``     ``OR2x2_ASAP7_75t_L``     2      2       inputs tied low, Y open
``xor2``    ``XOR2x2_ASAP7_75t_L``    1      1       inputs tied low, Y open
``tiehi``   ``TIEHIx1_ASAP7_75t_L``   1      1       H open
``tielo``   ``TIELOx1_ASAP7_75t_L``   25     18      one for each spare, driving its inputs
==========  ========================  =====  ======  ========================================

The islands of run 21 are counted below. The layouts of the two grades
differ, so their islands do too.

========================================  ============  ============
Item                                      800 MHz       900 MHz
========================================  ============  ============
Islands on units                          28            28
Cover islands                             14            17
Largest distance to an island centre      44.0 um       44.8 um
Spare cells and ties                      1,946         2,057
Spare flops on ``clk``, on ``apb_pclk``   194, 2        194, 2
Area of spares and ties                   201.3 um2     209.9 um2
Share of the standard-cell area           0.96%         1.00%
========================================  ============  ============

A spare is named ``spare_ISLAND_FUNCTION_K``. Its inputs are on the net
``spare_ISLAND_FUNCTION_K_low``, which its own tie cell drives, and the
tie cells are numbered over the island (``spare_ISLAND_tielo_K``), so a
spare's tie is found as the driver of that net. A change in metal takes a
spare as follows:

#. Pick, by name and place, the nearest spare of the function needed whose
   inputs are still on its own tie net. A spare flop's QN drives its scan
   chain, so a free flop is told by its D pin alone.
#. Clear the dont_touch mark on the spare, its tie cell and its tie net,
   which keep the flow's repairs away from them.
#. Move its inputs from the tie net to the new logic and connect its
   output, in metal only. The tie cell stays, so the base layers do not
   change. A spare flop keeps its clock and its place in the chain, and the
   chain's order is unchanged.

The spare flops add 196 clock pins to the tree of ``clk`` (0.6% of its
sinks) and two to that of ``apb_pclk``. Their inputs are held, so they
draw the power of their clock pins and little else. The layout tool's own
power report at TT on the filled layout of run 21, with the views' TT
parasitics and the tool's default activity, gives the 1,946 spares and
ties of the 800 MHz block 0.262 mW, of it 0.261 mW in the spare flops,
and the tree's switching into their 196 clock pins (0.49 fF each) adds
about 0.038 mW at 0.7 V and 800 MHz. The sum, about 0.30 mW, is 0.24% of
the block's 123.85 mW at the workload. This is an estimate.

15 Revision B
=============

Revision B is a change in metal only on the layouts of release 1.2, in
both grades. It reads 0x4D4F5502 from the ID register, where release 1.2
reads 0x4D4F5501, so software tells the two apart by one read of ID at
address 0x000. It no longer counts in ACK_DROP the acknowledgments that
arrive up to edge 257 after the release of a core reset, so ACK_DROP
reads 0 after a reset unless an acknowledgment was dropped from edge 258
on (*Memory-Ordering Unit: Interface*, sections 5.3 and 8).
Acknowledgments of operations issued before the reset that arrive after
the clear are still counted, so upstream should let them drain before it
reads ACK_DROP as a health check.

The base layers, the cells, the fill, the pins, the outline and the clock
tree are those of release 1.2, and only M1 to M4 and the vias V1 to V3
change, so the masks from V4 up are reused. The views are named
``mou_1.3`` and ``mou_1.3_900``, and their abstracts equal those of
release 1.2 in size, pins and OVERLAP shapes, which the view check
compares. A chip floorplanned with release 1.2 takes them unchanged, but
its timing must be closed again on the new timing models.

The change rewires the next state of ``u_regs.rdata[0]``,
``u_regs.rdata[1]`` and the four lanes' ``drop_pulse`` registers, so test
patterns generated on the release 1.2 netlist no longer hold for these
registers, and the chip's patterns must be generated again from the
revision's netlist of its grade.

The spares taken are listed below. Every other spare of section 14 stays
free, so each island keeps its full mix but for these.

=============  ============================================  ============================================
Island         800 MHz                                       900 MHz
=============  ============================================  ============================================
``registers``  ``and2_0``, ``or2_0``, ``xor2_0``             ``and2_1``, ``or2_0``, ``xor2_0``
``bank9``      ``and2_1``, ``and2_2``                        none
``crossbar``   ``and2_0``                                    none
``table``      ``or2_1``                                     ``and2_0``, ``and2_1``, ``and2_2``
``lane0``      none                                          ``and2_0``
=============  ============================================  ============================================

After the change, the ``registers`` island has no free XOR2 left in
either grade, and the 900 MHz ``table`` island no free AND2. The spare
map of each revision build lists the spares in use below its table.

Each spare taken had its inputs on a tie net of its own, driven by one
``TIELOx1_ASAP7_75t_L``. The change removed those seven tie nets and left
the tie cells in place with their outputs open, because a change in metal
only cannot remove a cell from the base layers. The tie cells stay in the
GDS and in the netlist views ``mou_1.3.v`` and ``mou_1.3_900.v``, where each
is an instance with no connection (for example ``TIELOx1_ASAP7_75t_L
spare_crossbar_tielo_19 ();``), so a chip-level LVS against these netlists
finds them in both and sees no extra device. They are the seven cells of
``cells_removed`` in sign-off's frozen check of run 22, which lost every
connection but not their place. They are listed below.

=====================================  =====================================
800 MHz                                900 MHz
=====================================  =====================================
``spare_crossbar_tielo_19``            ``spare_lane0_tielo_19``
``spare_bank9_tielo_20``               ``spare_registers_tielo_20``
``spare_bank9_tielo_21``               ``spare_registers_tielo_22``
``spare_table_tielo_23``               ``spare_registers_tielo_24``
``spare_registers_tielo_19``           ``spare_table_tielo_19``
``spare_registers_tielo_22``           ``spare_table_tielo_20``
``spare_registers_tielo_24``           ``spare_table_tielo_21``
=====================================  =====================================

A later change in metal keeps such a cell in its netlist in the same way.

16 Release 1.4
==============

Release 1.4 carries revision B in its RTL and is laid out anew in both
grades. Apart from the ordering repair of section 17, nothing at the ports
or registers differs from release 1.3: the ID register reads 0x4D4F5502,
and ACK_DROP counts as in revision B (section 15). The outline, pins, pin order, reserved tracks and supply pins
of sections 2 to 5 are unchanged, and the abstracts ``mou_1.4.lef`` and
``mou_1.4_900.lef`` equal release 1.3's in size, pins and OVERLAP shapes,
which the view check compares. A chip floorplanned with release 1.3 takes
them unchanged, but its timing must be closed again on the new timing
models. Figures named run 23 were read from the sign-off runs of release
1.4. The 800 MHz block is signed off. The 900 MHz grade is not yet signed
off (run 23, section 6), and its figures here come from its own checks.

16.1 Gated SRAM clocks
----------------------

Every SRAM clock pin is driven by a clock gate of its own wrapper, which
is enabled only in the cycles that access the macro (*Memory-Ordering
Unit: Specification*, section 6). The gates sit beside the pins and hang
on the register tree, and the SRAM pins are counted in insertion and skew
as before. The arrivals of ``clk`` measured by ``make clock-tree`` in run
23 are given below.

======  =======  ===========  ===========  ===========  =================
Grade   Corner   Earliest     Latest       Skew         SRAM pins
======  =======  ===========  ===========  ===========  =================
800     SS       230.4 ps     275.7 ps     45.4 ps      250.0 to 268.8 ps
800     TT       176.7 ps     212.5 ps     35.8 ps      191.3 to 212.5 ps
800     FF       148.0 ps     182.6 ps     34.6 ps      158.1 to 182.6 ps
900     SS       218.7 ps     271.2 ps     52.5 ps      231.0 to 271.2 ps
900     TT       167.1 ps     215.8 ps     48.7 ps      177.7 to 215.8 ps
900     FF       138.5 ps     186.0 ps     47.5 ps      148.7 to 186.0 ps
======  =======  ===========  ===========  ===========  =================

16.2 Power and IR drop
----------------------

The power at the testbench workload and the static IR drop of run 23 are
given below, against release 1.3. Both rest on the SRAMs' stated power,
which is unchanged, and are estimates. The 900 MHz grade of release 1.4
was not measured in run 23, and its release 1.3 figure for the macro
clock pins is computed for 26 free-running pins.

=============================  ==============  ==============  ==============  ==============
Figure                         800 MHz, 1.3    800 MHz, 1.4    900 MHz, 1.3    900 MHz, 1.4
=============================  ==============  ==============  ==============  ==============
Power at the workload          123.85 mW       82.27 mW        139.82 mW       not measured
of it, macro clock pins        55.95 mW        13.55 mW        62.9 mW         not measured
Static IR drop, worse rail     1.48%           0.74%           1.67%           not measured
=============================  ==============  ==============  ==============  ==============

The chip's own grid may therefore drop up to 1.76% at the block at
800 MHz if it holds the sum to 2.5%.

16.3 Spares and changes in metal
--------------------------------

Both grades carry the spare islands of section 14, all free, with the
counts of the table below. The spare map of each build (``make
spare-map``) lists them. A change in metal only on release 1.4 finds its
spares by name as section 14 describes, and keeps in its netlist any tie
cell that it leaves open, as revision B did (section 15).

=======  =======  =====  ================
Grade    Islands  Cells  Largest distance
=======  =======  =====  ================
800 MHz  43       1,983  44.9 um
900 MHz  45       2,057  44.8 um
=======  =======  =====  ================

17 Ordering repair
==================

The layout of run 25 issues at once every relaxed write that the
interface's ordering table issues at once, also behind a release that has
been woken or has yet to close its epoch, and into a target whose held
operations have all issued (*Memory-Ordering Unit: Specification*,
section 15). Such writes no longer count in HELD_COUNT, cross the link at
one a cycle when their targets are spread over the banks, and never delay
a release accepted before them. An acquire to a target whose held
operations have all issued also leaves at once. Nothing else at the ports
or registers changes. The outline, pins and abstract are those of sections
2 to 5, so a chip floorplanned with release 1.3 or 1.4 takes the block
unchanged, but its timing must be closed again on the new timing models,
which the views of run 25 replace.
