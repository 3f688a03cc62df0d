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

This is release 1.1 of the block, commit cc91ef0, which holds both
grades, and both are signed off. The 800 MHz block's layout is that of
release 1.0 (ec2b0dd) byte for byte, so its views keep the name
``mou_1.0``. Figures named run 16 were read from that layout in release
1.0's sign-off run, and figures named run 19 from the sign-off runs of
release 1.1. Figures named run 12 come from the last sign-off of the
ungated flow, at 1fea105. All coordinates are in um, with the origin at
the south-west corner of the die.

2 Outline
=========

The die is a rectangle with its north-east quarter cut away. The outline
below was read from the final DEF of run 16 and agrees with the flow's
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
routing blockages on every layer from 0.1 um inside it. The hand-off views
drop these blockages and carry the L as their outline instead (section 11).

3 Pins
======

Signal pins are placed by interface on four edges. The north and south
edges and the notch's south side carry 0.024 x 0.240 pins on M5, and the
west edge and the notch's west side carry 0.240 x 0.024 pins on M4. Pins on
the notch stand 0.048 um short of its edge. The pin groups of run 16 are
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

The block's power at the testbench workload was 123.52 mW in run 16, of
it 96.96 mW in the macros. Its static IR drop was 1.48% (10.3 mV) on the
worse rail, with the grid fed at
its M9 pins as ideal supplies, against a limit of 2.5% per rail (about
17.4 mV). The block therefore takes 59% of that limit. Note that the drop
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

The arrivals measured on run 16 by ``make clock-tree`` are given below
(TT from run 19, on the same layout), one corner per session, with the functional constraints and the extracted
parasitics of the repaired routed layout. Insertion is the rising-edge
arrival at a sink, and skew is the latest late arrival less the earliest
late arrival.

======  ==============  =====  ===========  ===========  ===========
Corner  Sinks of clk    Count  Earliest     Latest       Skew
======  ==============  =====  ===========  ===========  ===========
SS      free flops      6588   276.1 ps     311.5 ps     35.4 ps
SS      gated flops     24329  270.9 ps     303.7 ps     32.8 ps
SS      SRAM pins       26     301.5 ps     338.2 ps     36.7 ps
SS      all             30943  270.9 ps     338.2 ps     67.3 ps
TT      all             30943  200.2 ps     250.7 ps     50.5 ps
FF      all             30943  160.2 ps     201.0 ps     40.7 ps
======  ==============  =====  ===========  ===========  ===========

The 55 flops on ``apb_pclk`` arrive from 72.0 to 74.8 ps at SS and from
45.0 to 47.3 ps at FF. The latest ``clk`` sink at every corner is the
clock pin of the SRAM of ``g_bank[14]``, so insertion at SS is 12 ps from
its limit. Run 12, of the ungated flow, gave 305.9 ps and 38.8 ps at SS.

The 350 ps limit applies to the latest arrival above, which is that of the
rising edge at the register and SRAM clock pins, with an ideal edge at the
``clk`` port and the block's late derate of 5%. The chip will see the
insertion of the timing models instead. It holds no derate, because the
chip's timing applies its own, and it grows with the slew of the chip's
clock driver. The model's rising edge at 0 ps is the report's arrival
without the derate. The driver's slew and the falling edge add the
difference shown below, and no sink of ``clk`` is clocked by the falling
edge.

The late insertion of ``clk`` in the functional models of run 16 at
ec2b0dd (``mou_1.0_func_SS.lib``, ``mou_1.0_func_TT.lib`` and
``mou_1.0_func_FF.lib``) is listed below by edge and input slew at the
port, beside the latest arrival of the report (the TT arrival from run 19,
whose layout is run 16's).

======  ===========  ===========  ===========  ===========  ============
Corner  Rise, 0 ps   Rise, 80 ps  Fall, 0 ps   Fall, 80 ps  Arrival
======  ===========  ===========  ===========  ===========  ============
SS      322.11 ps    340.98 ps    331.34 ps    353.70 ps    338.2 ps
TT      238.75 ps    253.26 ps    246.69 ps    266.34 ps    250.7 ps
FF      191.38 ps    202.34 ps    198.19 ps    214.47 ps    201.0 ps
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
``rst_n``          acknowledgment from edge 3 to     dropped and counted in ACK_DROP
                   the end of the clear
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
``scan_in[n]`` to ``scan_out[n]``. The chains of run 16 are listed below.

=======  ==============  ============
Chain    Clock           Flops
=======  ==============  ============
0 to 5   ``clk``         4,417 each
6        ``clk``         4,415
7        ``apb_pclk``    55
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
filled layout. Each name begins with the release, ``mou_1.0``. None of
them is kept in the repository.

==============================  ==================================================================
View                            Contents
==============================  ==================================================================
``mou_1.0.gds``                 merged GDS, with the L as its boundary
``mou_1.0.lef``                 abstract, with every reserved M7 track cut out of the M7
                                obstructions and checked to be clear, and the L on the
                                OVERLAP layer
``mou_1.0.def``                 layout, with the L as its die area
``mou_1.0.v``                   netlist
``mou_1.0_*.spef``              extracted parasitics at SS, TT and FF
``mou_1.0_*.sdc``               constraints of the func and shift modes, with propagated clocks
``mou_1.0_func_*.lib``          timing models of the functional mode at SS, TT and FF
``mou_1.0_shift_*.lib``         timing models of scan shift at SS (setup) and FF (hold)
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
than the block's, by up to 3.2 ps at 80 ps of slew in run 16.

The models drop every exception with ``-through`` or ``-to``, which are the
bounds and hold cuts of the crossings between ``clk`` and ``apb_pclk``, so
those crossings must be timed at the top from the block's own SDC. The
models also time ``rst_n`` and ``apb_presetn`` as plain setup arcs against
the clock period, with the clock latency counted in. They are therefore
looser than the 1.25 ns bound that the block needs, by about the clock
latency at the synchronizer's first flop on ``rst_n`` (run 16: 290.5 ps at
SS, 212.9 ps at TT, 168.3 ps at FF), and by 8.75 ns plus that latency on
``apb_presetn`` (74.6, 57.2 and 47.0 ps). The chip must time both resets
against 1.25 ns from the block's SDC.

12 Estimates and checks not run in full
=======================================

The following figures are estimates:

* Timing at the SRAMs rests on typical-only views, derated by 10% and with
  a flat hold requirement of 50 ps. The worst hold slack at FF in run 16,
  +9.1 ps, is on an SRAM input.
* Power and IR drop rest on the SRAMs' stated power, and the grid is fed at
  its M9 pins as ideal supplies.

The following checks were not run in full in run 16:

* The DRC deck ran on 146 of the die's 726 windows.
* LVS traced metal and vias only.
* The simulations of the netlists, the reset and scan-flush checks
  included, ran with zero gate delay.

The views of run 16 were built by ``make views`` and the timing models
checked by ``make check-models`` at every mode and corner they cover.

13 900 MHz grade
================

The 900 MHz grade is the same block closed with ``clk`` at 1.111 ns. Its
outline, pins, reserved tracks, supply pins, macro places, resets and
scan chains are those of sections 2 to 5, 8 and 10, and its functions and
registers are unchanged. It is built with ``make GRADE=900`` into
``build/mou_900/`` and signed off with ``signoff/mou_900.toml``. Its
figures below name run 19, at commit cc91ef0.

13.1 Differences from 800 MHz
-----------------------------

The differences are listed below.

==================================  ==================  ==================
Item                                800 MHz (run 16)    900 MHz (run 19)
==================================  ==================  ==================
``clk`` period                      1.25 ns             1.111 ns
SRAM clock buffers                  at the level of     one tree level
                                    the register        higher
                                    leaves
Port-captured registers split off   no                  15 branches
shared nets before hold repair
Synthesized cells                   101,465             101,509
Placed cells                        116,605             116,041
Hold buffers of the tree stage      5,509               4,663
SLVT share of the routed netlist    2.1%                1.4%
Setup slack, func SS                +75.6 ps            +38.7 ps
Hold slack, func FF                 +9.1 ps             +10.3 ps
Power at the workload               123.52 mW           138.69 mW
Power in the macros                 96.96 mW            108.68 mW
Static IR drop, worse rail          1.48%               1.66%
==================================  ==================  ==================

Power and IR drop rest on the SRAMs' stated power, which the grade's
limits scale to 900 MHz (1.6875 mW for each ``fakeram7_256x32`` and
``fakeregfile_128x64``, 4.5 mW for each ``fakeram_256x128``), and are
estimates.

13.2 Clock
----------

The arrivals of ``clk`` measured on the grade by ``make GRADE=900
clock-tree`` are given below, in the manner of section 6. The SRAM pins
now arrive among the flops, so the latest sink at every corner is a flop.

======  ==============  =====  ===========  ===========  ===========
Corner  Sinks of clk    Count  Earliest     Latest       Skew
======  ==============  =====  ===========  ===========  ===========
SS      flops           30917  268.5 ps     317.1 ps     48.6 ps
SS      SRAM pins       26     267.2 ps     299.0 ps     31.8 ps
SS      all             30943  267.2 ps     317.1 ps     49.9 ps
TT      all             30943  198.9 ps     236.2 ps     37.3 ps
FF      all             30943  158.1 ps     190.8 ps     32.6 ps
======  ==============  =====  ===========  ===========  ===========

The late insertion of ``clk`` in the grade's functional models
(``mou_1.1_900_func_SS.lib`` and its TT and FF twins) is listed below by
edge and input slew, as section 6 gives it for 800 MHz. The 350 ps limit
applies to the latest arrival, and every figure of the models lies below
it.

======  ===========  ===========  ===========  ===========  ============
Corner  Rise, 0 ps   Rise, 80 ps  Fall, 0 ps   Fall, 80 ps  Arrival
======  ===========  ===========  ===========  ===========  ============
SS      302.03 ps    322.34 ps    320.30 ps    343.56 ps    317.1 ps
TT      224.93 ps    241.11 ps    235.88 ps    256.96 ps    236.2 ps
FF      181.67 ps    194.42 ps    189.06 ps    206.83 ps    190.8 ps
======  ===========  ===========  ===========  ===========  ============

``apb_pclk`` is unchanged at 100 MHz. Its 55 flops arrive from 71.9 to
73.5 ps at SS.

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

In run 19 the worst input path at SS runs from ``cmd_data[17]`` into the
register of ``cmd_ready``, with +38.7 ps of setup slack, which is also the
block's worst setup path. The worst output path at SS has +275.3 ps, and the
worst output hold at FF is +42.5 ps (``cpl_data[62]``). The port registers
of ``clk`` lie within 29.6 ps of the mean clock arrival at SS, against
sign-off's bound of 55.6 ps.

13.4 Views
----------

``make GRADE=900 views`` writes the grade's views into
``build/mou_900/views/``, named ``mou_1.1_900`` with the suffixes of
section 11, which also gives what each leaves out. ``make GRADE=900
check-models`` holds the grade's models to the block at every mode and
corner that they cover, with the tolerances of section 11, and
``make GRADE=900 manufacturing-report`` writes its manufacturability report.
The resets' models are looser than the 1.111 ns bound by the clock latency
at the synchronizers' first flops, as section 11 says for 800 MHz.
