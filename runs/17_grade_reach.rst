..
   ==========================================================================
   17_grade_reach.rst       Release 1.0's layout timed at 1.111 ns
   ==========================================================================

==========================================
Run 17: release 1.0's layout at 1.111 ns
==========================================

1 Run
=====

Before the 900 MHz grade was laid out, the routed layout of release 1.0
(run 16, ec2b0dd, rebuilt byte for byte at d9db1a1) was timed under the
grade's functional constraints with the router's own timer and parasitics:

::

    make period-reach REACH_SDC=constraints/mou_900_func.sdc

The layout meets setup down to a period of 1.174 ns (851 MHz) with the port
budgets scaled along, and misses 1.111 ns by 63.4 ps:

::

    worst slack max -63.43
    tns max -6529.36
    Setup is met down to 105.71 % of the periods and port delays; below that u_cpl.stage_info[4]$_DFF_P_/D fails first.
    clk period_min = 1174.488 fmax = 851.43

2 Failing registers
===================

The worst late path of each failing register is listed below, at SS, in
ps. Skew is the capture clock's arrival less the launch clock's.

===============================  ===============================  =====  =====  =====  ====
Register                         Launched by                      Slack  Skew   Logic  Wire
===============================  ===============================  =====  =====  =====  ====
``u_cpl.stage_info``             ``g_bank[14].u_bank.cpl_valid``  -63.4  -30.3  904.3  64.2
``g_lane[1].u_lane.owed``        table SRAM 3 read data           -54.9  -50.8  783.8  39.8
``g_lane[2].u_lane.owed``        table SRAM 3 read data           -45.4  -62.4  756.4  40.2
``g_lane[2].u_lane.pending``     table SRAM 3 read data           -39.5  -60.7  689.2  48.2
``g_lane[0].u_lane.owed``        table SRAM 3 read data           -31.8  -61.7  734.8  48.9
``u_sb.select``                  ``u_sb.select``                  -17.4  -8.0   865.7  80.6
``g_lane[3].u_lane.owed``        table SRAM 1 read data           -15.1  -52.6  712.8  70.6
``g_lane[1].u_lane.pending``     table SRAM 3 read data           -14.8  -64.8  667.4  69.9
``g_lane[3].u_lane.pending``     table SRAM 1 read data           -14.5  -56.7  690.3  86.2
``u_cls.cmd_ready``              ``cmd_data[15]``                 -11.7  -38.6  441.0  34.0
``g_lane[3].u_lane.pick_index``  ``g_lane[3].u_lane.pick_index``  -11.6  -0.2   849.7  80.2
``u_regs.held_count``            ``u_regs.held_count``            -7.4   -7.8   921.7  64.4
``u_regs.cmd_count``             ``u_regs.cmd_count``             -5.5   -20.3  909.8  53.4
===============================  ===============================  =====  =====  =====  ====

The SRAM read paths lose 51 to 65 ps to skew alone, because each table
register file is clocked 25 to 35 ps after the flops. The command port's
path to ``cmd_ready`` carries 110 ps of buffers, of which three are hold
buffers on the input ahead of an inverter shared by the skid register and
the tag-busy decode. The completion event and the counters are long chains
of logic that the repair at 1.25 ns had no cause to speed up. These
findings gave the closure plan of the specification, section 11.2.

3 Not checked
=============

This is the router's timer with its own extraction, not sign-off, and the
SRAM paths rest on typical-only views.
