..
   ==========================================================================
   09_first_routed_signoff.rst  Routed layout and sign-off by group
   ==========================================================================

===================================================
Run 09: routed layout of b2487f4, sign-off by group
===================================================

1 Layout
========

The flow took the RTL of b2487f4 from synthesis to the merged GDS in
3 min 42 s with 8 threads. The router's own figures on the routed layout
were +54.2 ps of setup slack at SS and +10.0 ps of hold, with 0 router
violations. The manufacturability counts read:

::

    clock trunk nets with wire below M5 beyond pin access       0 of 103 (0.0 um)
    listed cells missing padding                                0
    signal wires on reserved M7 tracks                           0

2 Sign-off, group by group
==========================

Sign-off was run on this layout in groups, each with ``--only`` and its own
output folder, with 4 cores. Every group but ``rtl`` and ``ir`` passed. The
results are listed below.

===========================================  =======  ======  ================================================
Checks                                       Result   Time    Figures
===========================================  =======  ======  ================================================
size, structure                              pass     2 min   139,550 logic cells (at most 150,000)
crossings                                    pass     4 min   5 entries, 481 crossings listed
coverage                                     pass     5 min   lines 100%, branches 99.78%
corners, parasitics, slack, clocks,          pass     48 min  setup +97.9 ps (func, SS), hold +7.9 ps (SS),
electrical, sdc, constrained, exceptions                      +1.4 ps (FF)
placement, macros, grid, routing, lvs, drc   pass     33 min  die 76,047 um2, 156,530 placed cells
equiv                                        pass     2 min
rtl                                          fail     10 min  see below
power                                        pass     15 min  149.7 mW, of it 97.0 mW in the macros
ir                                           fail     21 min  VDD 4.22%, VSS 3.45% (at most 2.5%)
===========================================  =======  ======  ================================================

The worst paths at each corner of the functional mode were these:

::

    slack max setup 0.097903  u_cpl.stage_info[40]/D                  from u_cpl.last_bank[0]/QN
    slack max setup 0.098092  u_cls.cmd_ready/D                       from cmd_data[15]
    slack min hold  0.007927  g_bank[7].u_bank.u_queue.records[0][18]/SI  from scan_in[3]    (SS)
    slack min hold  0.001353  g_bank[3].u_bank.u_ram.u_macro/addr_in[7]   from clear_row[7]  (FF)

The router's figure for hold was +10.0 ps, the margin then set, where
extraction gave +1.4 ps at the fast corner on SRAM address pins. The hold
margin of the clock-tree and routing stages went from 10 to 20 ps.

The ``rtl`` check read the working copy, whose counter bank had already
been changed for the next run, so its 5,232 differing registers (all in the
banks and in the classifier's bank credits) compare the old layout with new
RTL. It is repeated in the whole run.

3 Static IR drop
================

The drop is spread over the whole block rather than held at one macro:

::

    fail drop/VDD: 4.2157 % (at most 2.5), 29.5 mV at u_table.g_ram[2].u_ram.u_macro (174.038, 19.752)
    fail drop/VSS: 3.4499 % (at most 2.5), 24.1 mV at u_table.g_ram[2].u_ram.u_macro (174.038, 20.136)

The table register files at the south centre read 3.5 to 4.2%, the bank
SRAMs 1.8 to 3.3%, and 9,122 standard-cell supply pins lie above 2.5%, the
worst at 4.1%. The block is fed over its M9 straps, which are 0.8 um wide
every 17.28 um for each net, down to M8 straps at the same pitch and M7
straps that may be only one track wide, because wider M7 would need more
spacing than the room between two reserved tracks. Most of the current
therefore runs sideways on M8 and down the thin M7 straps and the M5
straps between two M8 straps of a net, 17.28 um apart, and the drop grows
with the square of that distance. The next run halves the M8, M9 and M7
pitches.

4 Denser grid
=============

A trial with the M8 and M9 straps every 8.64 um and the M7 straps every
4.096 um (still midway between reserved tracks) was taken through the flow
and sign-off's ``power`` and ``ir`` checks, at the RTL and hold margin of
f0e01ec:

::

    PASS  ir           2 of 2 items passed, 1434 s
            note: static, with ideal supplies: VDD over its 39 pin shapes on M9; VSS over its 39 pin shapes on M9
    figures: power_mw=150.35 ... ir_drop_pct=1.52 ir_drop_mv=10.64

The router's own figures on that layout were -4.0 ps of setup and +19.9 ps
of hold, with 0 router violations. The comparison is given below.

=======================  ============  ============
Item                     Run 09 grid   Denser grid
=======================  ============  ============
M8, M9 pitch (um)        17.28         8.64
M7 pitch (um)            8.192         4.096
Worst drop               4.22% (VDD)   1.52%
Power (mW)               149.7         150.4
=======================  ============  ============
