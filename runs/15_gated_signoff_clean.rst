..
   ==========================================================================
   15_gated_signoff_clean.rst   Gated flow signed off from a clean checkout
   ==========================================================================

===================================================
Run 15: gated flow signed off from a clean checkout
===================================================

1 Run
=====

``make signoff SIGNOFF_THREADS=8`` was run on a clean clone of 2032620,
with ``build/`` empty. The commit adds one step to the sign-off target
over run 14: the proof job of the placed netlist is built with the own
checks, because the release's fault on equivalence plants its edit there.
The flow to GDS took about 4 minutes, the own checks and the proof job
about 4, and the command 42. The whole target took 49 minutes and exited
with 0.

::

    PASS  slack        36 of 36 items passed, 1372 s
    PASS  drc          3 of 3 items passed, 2059 s
    PASS  ir           2 of 2 items passed, 2153 s
    PASS  routing      6 of 6 items passed, 2449 s
    PASS  faults       22 of 22 items passed, 85 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check passed: the manufacturability counts (0 of 319 trunk nets
below M5, 0 cells missing padding, 0 signal wires on reserved tracks), the
manufacturability report, the floorplan and routed scan checks, reset-sim
on the RTL and the netlist, the scan flush of the 8 chains, the abstract's
1,255 reserved tracks, the timing models at func SS, TT, FF and shift SS,
FF, and the clock arrivals at SS and FF.

This is the first whole ``SIGNOFF PASS`` of the gated flow in one run from
a clean checkout. Every figure of the command and of the own checks equals
run 14's to the last digit, because the flow's inputs are unchanged and
its thread count is fixed, so ``runs/signoff.csv`` did not change.

2 Release run
=============

``signoff run signoff/mou.toml --release -j 8`` on the same build failed
on one item, the fault that runs only at a release:

::

    ERROR faults       22 of 23 items passed, 74 s
            error gate_enable_high: the command fails without the fault:
            Verdict: UNCHECKABLE-SETUP (exit 4): golden-unparsable
            in/reference.v: No such file or directory
    SIGNOFF FAIL mou (not signed off): 29 passed; failed: faults

The project with its build is over 3 GB, so the command's copies leave out
built files of over 1 MB unless the configuration names them. The fault
named only the proof job and the placed netlist, so the copy lacked the
reference netlist and the synthesis hints, and the proof could not start
even without the fault. The fault now names the whole job folder
(1cddf8c). A run of the faults check alone then showed that the passing
proof prints ``Verdict:`` as well, so the fault now looks for ``NOT
VERIFIED``, which only a failed proof prints (ec2b0dd). Every other check of the release run passed, and the record
check found all 16 figures within 2% of ``runs/signoff.csv``.

A trial of the same case outside the command, on this build, ran the
proof with the gate held open for 12 min 50 s. It ended inconclusive
after the checker's budget (exit 2, ``Verdict: INCONCLUSIVE``), which the
proof target counts as a failure.
