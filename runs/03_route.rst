..
   ==========================================================================
   03_route.rst             Clock tree, routing, fill and GDS
   ==========================================================================

==========================================
Run 03: clock tree, routing, fill and GDS
==========================================

1 Result
========

The netlist of run 01 was taken from synthesis to a routed, filled and
merged layout with 8 threads. Synthesis through the routing checks took
3 min 6 s, and fill and the GDS merge 2 min more. Detailed routing ends with no
violation, and the three manufacturability counts on the routed design are
zero.

The figures of each stage are listed below. Slacks before routing are taken
on placement wires, those at routing on global routes, all at SS with 5% OCV,
10% on the SRAMs and 35 ps of setup uncertainty, and hold at SS and FF.

===================  ===========  ===========  =================  ============
Stage                Setup slack  Hold slack   Cell area um2      Violations
===================  ===========  ===========  =================  ============
Detailed placement   +118.8 ps    -7.6 ps      not recorded       not routed
Clock tree, repair   +109.8 ps    +10.0 ps     38,203 with SRAMs  not routed
Routing              +55.0 ps     +10.0 ps     38,270             0
===================  ===========  ===========  =================  ============

The clock tree of ``clk`` has 37,679 sinks, six levels and 1,762 register
leaves. The tree builder reports a latency of 282.7 to 291.2 ps and a skew of
8.5 ps at SS, against the targets of 350 ps and 80 ps. The 26 SRAM clock
pins hang on 22 buffers of their own beside the nearest register leaf, and
arrive up to 35 ps after the flops. Hold repair at both corners added 3,659
buffers, most of them on scan paths, where each flop feeds the next with no
logic between.

The manufacturability counts on ``build/mou/10_route.def`` were:

::

    clock trunk nets with wire below M5 beyond pin access       0 of 109 (0.0 um)
    listed cells missing padding                                0
    signal wires on reserved M7 tracks                           0
    manufacturing counts: all zero

2 Findings
==========

The first route left 44 violations, all of one kind, at the ends of the
``iss_*`` pins on the notch's west-facing edge:

::

    violation type: Lef58EolKeepOut
        srcs: net:iss_data[0] net:VDD
        bbox = (181.4120, 127.1520) - (181.4520, 127.1580) on Layer M4

The core grid ends with an M5 strap 0.03 um west of the inner end of the
0.48 um pins, inside the M4 end-of-line keep-out. The pins were shortened to
0.24 um for every edge, which puts their inner ends 0.27 um from the strap.

The same route before and after the change is compared below.

====================  ============  ==============
Item                  0.48 um pins  0.24 um pins
====================  ============  ==============
Route violations      44            0
Setup slack at route  met           +55.0 ps
Hold slack at route   +10.0 ps      +10.0 ps
====================  ============  ==============

The first route printed only that setup was met. The second placed anew from
the changed floorplan, so its slack moved with the placement as well as with
the pins.

The first clock tree hung each SRAM clock pin on the leaf nearest to the
macro's origin, which lies up to 84 um from the pin on the 256x128 SRAMs.
Their clocks then arrived 494 ps after the edge, 200 ps after the flops. Each
SRAM now has a buffer of its own, beside its pin, at the same depth as the
register leaves.

3 Not checked
=============

Timing here rests on the router's estimates, not on extraction, and on
typical-only SRAM views, so every slack is an estimate until sign-off. The
SRAMs of the kit have no layout, so the GDS holds their outlines alone.
