..
   ==========================================================================
   18_grade_layout.rst      First layout of the 900 MHz grade
   ==========================================================================

=========================================
Run 18: first layout of the 900 MHz grade
=========================================

1 Runs
======

The grade was laid out from the frozen RTL with ``make GRADE=900`` at
8 threads, with the two changes of the specification, section 11.2: each
SRAM's clock buffer is driven one tree level higher
(``SRAM_CLOCK_LEVELS = * 1``), and registers that capture from an input
port get a buffer of their own on a shared net before hold repair
(``PORT_CAPTURE_BUFFER``). Synthesis at 1.111 ns gave 101,509 cells, 44
more than at 1.25 ns, and the pinned outline starts at 52.0%.

The first placement read a worst setup slack of -3,389 ps. The grade's
constraints had given ``scan_en`` and ``scan_mode`` an APB-clock delay of
4 ns, the 40% share of the APB period, and the bound of 1.111 ns on the
crossing from ``apb_pclk`` to ``clk`` then failed on every path of the
enable into the core. The flow constraints now give that delay the core
share, 444.4 ps, as the 800 MHz constraints do with 500 ps (98ce776). The
functional mode holds both ports constant, so sign-off's port check is not
touched by it, and it passed.

The flow then ran to GDS in under 4 minutes. Sign-off's timing group was
run alone on the layout, and the grade's fault checks alone on its build:

::

    signoff run signoff/mou_900.toml --only timing -j 8
    PASS  electrical   13 of 13 items passed, 681 s
    PASS  parasitics   3 of 3 items passed, 684 s
    PASS  slack        36 of 36 items passed, 687 s
    PASS  corners      11 of 11 items passed, 687 s
    PASS  exceptions   3 of 3 items passed, 1679 s
    PASS  constrained  19 of 19 items passed, 1679 s
    PASS  clocks       16 of 16 items passed, 1680 s
    PASS  sdc          23 of 23 items passed, 1680 s
    figures: period_ns=1.111 setup_slack_ns=0.038744 hold_slack_ns=0.010275

    signoff run signoff/mou_900.toml --only faults -j 4
    PASS  faults       22 of 22 items passed, 90 s

2 Results
=========

The stages of the flow read the figures below, at SS for setup and at SS
and FF for hold, on the flow's own estimates.

===========================  ==========  =========  ===================================
Stage                        Setup       Hold       Note
===========================  ==========  =========  ===================================
Timing-driven placement      +39.8 ps               TNS 0
Clock tree and repair        +8.5 ps     +13.9 ps   4,663 hold buffers, 884 on scan paths
Routing                      +18.7 ps    +14.0 ps   0 router violations
Repair on extraction         +39.5 ps    +12.2 ps
===========================  ==========  =========  ===================================

The tree stage split 15 register branches off shared port nets, and the
22 SRAM clock buffers hang one level higher than at 800 MHz. The classes
of the specification, section 11.1, read as below in sign-off at SS, in
ps, against run 17, which is release 1.0's layout timed at 1.111 ns.

===========================================  ==========  ===========
Class                                        Run 17      Run 18
===========================================  ==========  ===========
``cmd_data`` into ``u_cls.cmd_ready``        -11.7       +38.7
Completion event into ``u_cpl.stage_info``   -63.4       +69.7
Table read into ``g_lane[*].pending``        -39.5       +84.7
Table read into ``g_lane[*].owed``           -54.9       +93.1
Lanes' pick logic                            -11.6       +78.2
Event counters                               -7.4        +111.0
``u_sb.select`` into itself                  -17.4       +127.6
Banks' X stage into the bank clock gate      met         +105.7
===========================================  ==========  ===========

The worst setup path at SS is still the command port's, now without hold
buffers on it. The worst hold, +10.3 ps at FF, is on a table SRAM's read
address, whose view is typical only. The clock arrival check at SS reads
an insertion of 317.1 ps and a skew of 49.9 ps, against 338.2 ps and
67.3 ps in run 16, because the SRAM pins no longer arrive last. The SLVT
share of the routed netlist is 1.4% (``make clock-tree``).

3 Not checked
=============

Run 17's column is the router's own timing, and run 18's is sign-off's, so
the two differ also in the extraction. The whole sign-off of the grade, its
release run and the 800 MHz block's sign-off from a clean checkout are
recorded as the next runs.
