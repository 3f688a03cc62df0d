..
   ==========================================================================
   11_hold_margin.rst       Hold margin of 14 ps and one slew miss
   ==========================================================================

=========================================
Run 11: hold margin of 14 ps, slew repair
=========================================

1 Run
=====

Run 10 passed with a hold margin of 20 ps, but the clock-tree stage paid
26,021 hold buffers for it and sign-off still read +16.5 ps of hold at FF.
``make signoff SIGNOFF_THREADS=6`` was run again in a clean checkout of
b3b8d1b with the margin at 14 ps (fc1209f). The flow took 7 minutes from
synthesis to GDS and sign-off about 68 minutes. The verdict:

::

    FAIL  electrical   11 of 13 items passed, 2407 s
            fail slew/func/SS: 1 pins over; worst u_sb._11465_/C 0.3248 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_sb._11465_/C 0.3248 ns (at most 0.32)
    SIGNOFF FAIL mou (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: the three manufacturability counts were zero, and
the clock arrivals with the SRAM pins were 305.9 ps and 38.8 ps of skew at
SS.

2 Results
=========

The figures against run 10 are listed below.

==================================  ==================  ==================
Figure                              Run 10 (margin 20)  Run 11 (margin 14)
==================================  ==================  ==================
Hold buffers of the tree stage      26,021              7,059
Placed cells                        178,482             159,258
Cell area                           25,192 um2          23,757 um2
Setup slack, func SS                +66.0 ps            +53.0 ps
Hold slack, func SS / FF            +40.5 / +16.5 ps    +25.2 / +7.6 ps
Power at the workload               150.35 mW           150.07 mW
Static IR drop                      1.52%               1.52%
Pins over their slew limit          0                   1 (324.8 ps)
==================================  ==================  ==================

The worst hold path at FF runs from a bank's clear-row register into the
address pin of its SRAM, whose view is typical only, so the figure is an
estimate:

::

    hold  func FF  +0.007621  g_bank[0].u_bank.u_ram.u_macro/addr_in[1]  from g_bank[0].u_bank.clear_row[1]/QN
    setup func SS  +0.052998  u_sb.u_pool.free_map[2]/D                  from u_cls.skid_read/QN

3 Cause and fix
===============

The routing stage repairs slew on the global-route estimate. The pins over
the limit lie in the scoreboard and its slot pool, in the crowded middle of
the block, where the router reported that some detailed routes go round
closed regions, so their wires come out longer than the estimate. One
input stayed over the 320 ps limit. A first fix kept 5% of each slew
limit in hand at global route. ``signoff run --only
parasitics,slack,electrical`` on that layout found seven pins over, the
worst at 378.5 ps on a buffer that the repair had added, with setup at
+33.2 ps, so the margin only moved the miss and was dropped.

The fix is a repair stage on extracted parasitics after routing (stage
``11_eco``, 1fea105). It extracts the routed block, mends slew, load, setup
and hold where the extraction shows a miss, routes the changed nets again
and extracts once more. On this run's routing the flow's extraction, which
reads slew a little higher than sign-off's, found five pins over:

::

    Pin                                    Limit    Slew   Slack
    u_sb.u_pool.free_map[2]$_SDFF_PP1_/D  320.00  348.04  -28.04 (VIOLATED)
    rebuffer2831/A                        320.00  333.72  -13.72 (VIOLATED)
    u_sb.u_pool._2437_/B                  320.00  333.72  -13.72 (VIOLATED)
    u_sb._11465_/C                        320.00  328.80   -8.80 (VIOLATED)
    u_sb.u_pool._3242_/C                  320.00  328.59   -8.59 (VIOLATED)

The stage resized six cells and added three buffers, rerouted 20 nets and
left no pin over its limit, with setup at +40.8 ps and hold at +5.4 ps on
its own extraction. The manufacturability counts on the repaired design
stayed at zero. Run 12 is the whole sign-off run on it.
