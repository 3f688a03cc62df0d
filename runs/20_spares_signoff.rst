..
   ==========================================================================
   20_spares_signoff.rst    Spare layouts and the first sign-off with spares
   ==========================================================================

=====================================================
Run 20: spare layouts and the sign-off of a91edb5
=====================================================

1 Result
========

Commit a91edb5 held the spare islands, the merged constraints, the
grade's clock and port fixes on the 800 MHz block, the SLVT clock tree and
the notch blockage at the notch's edge. ``make signoff SIGNOFF_THREADS=4``
in a clean clone of it, with ``build/`` empty, took 98 minutes and gave:

::

    PASS  faults       23 of 23 items passed, 130 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=123.76 period_ns=1.25 setup_slack_ns=0.054558 hold_slack_ns=0.009572 ...
    SIGNOFF PASS mou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check passed, and CI on a clean clone with an empty HOME passed
in 11 min 7 s while the sign-off shared the machine. The static drop,
though, had risen from 1.48% in run 16 to 2.42% (16.9 mV) on VDD, against
the limit of 2.5%:

::

    Worstcase IR drop: 1.69e-02 V
    Percentage drop  : 2.42 %
    FILLER_392_5694,VDD,M1,308.6100,107.1900,0.683093

All of the worst nodes lay on row 392, whose VDD rail runs along the
notch's south edge at y = 107.19. With the notch's wire blockage moved from
0.1 um to 0.01 um inside the notch, the M5 and M6 straps stop short of that
rail, so the part of it under the notch had no via to the grid and was fed
only from its west end, 160 um away. The 900 MHz grade, whose logic draws
12% more, would have come to about 2.7%. Its sign-off was stopped, and the
release was not made from this commit.

The fix (8a9d002) stops row 392 at the notch's west edge, like the rows
above it, so no rail runs along the notch. The extra blockage on the rail
layers that a91edb5 needed for that rail went with it. Run 21 is the
release.

2 Trial layouts
===============

The changes were judged on trial layouts of both grades in the working
tree before a91edb5, each to GDS with the own checks. The
figures below are those trials'.

The merged constraints with the grade's tree settings alone, without
spares, gave the 800 MHz block 4,463 hold buffers in the tree stage
(5,509 in run 16), insertion and skew of 323.1 ps and 52.3 ps at SS, and a
sign-off timing group that passed with +57.1 ps of setup at SS and +8.4 ps
of hold at FF. The 900 MHz grade's early sign-off on its placement read the
merged files with its own budgets (sdc 23 of 23, constrained 19 of 19).

The first spare layout, with islands 60 um apart, passed every own check.
The review of the plan and the views (*Memory-Ordering Unit: Design
Review*, section 6) then showed wires in the notch, a spacing derived with
the wrong drive, no spare flop on ``apb_pclk`` and weak cases. The fixes
met three faults of their own, each found at a trial:

* With the notch's wire blockage moved to 0.01 um inside the notch, the
  power grid dropped the rail along the notch's south edge and stopped:

  ::

      [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_392_6204/VDD at location (175.770um, 107.190um).
      [ERROR PSM-0069] Check connectivity failed on VDD.

  The blockage on M1, V1 and M2 now starts half a rail and a spacing
  inside (0.028 um) on that edge.
* At 45 um the spare stage found no room for a cover island in the 2 um
  channel between two bank SRAMs on the north edge
  (``spares: island cover2 landed too far from (14.08, 212.08)``). The
  stage now also tries taller and narrower island shapes, down to one cell
  a row.
* With flops in every cover island, a flop of ``cover1`` in such a channel
  was clocked at 357.8 ps at SS in the 900 MHz grade, over the 350 ps
  limit. Cover islands now hold no flops.

With LVT clock buffers and the spares in, insertion at SS came to
344.4 ps, and then 344.9 ps after the chains were cut by bands, against
323.1 ps without spares. The timing model's rising edge at 80 ps of slew
would then have read about 365 ps with a 5% derate. The tree was rebuilt
with SLVT buffers, which brought insertion to 258.0 ps at 800 MHz and
276.4 ps at 900 MHz at SS. No SRAM now hangs on a leaf that drives only
spare flops.

The timing-model check failed on two trials of the 900 MHz grade, at
``scan_out[6]`` (model 4.7 ps early) and ``iss_data[2]`` (3.7 ps early),
against a tolerance of 2 ps. The cause was the check itself: it read the
model's clock-to-output table at the constraints' 4 fF, while the model
gives each output pin the capacitance of the block's wire to its port
(1.233 fF on ``iss_data[2]``), which the chip's timer adds to the load.
With that capacitance counted, the worst output differs by 0.62 ps. The
chains of ``clk``, which used to be cut by x so that chain 6 ended 300 um
from its scan output, now take bands from south to north and end on the
flop nearest their scan output.
