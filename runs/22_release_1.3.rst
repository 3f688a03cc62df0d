..
   ==========================================================================
   22_release_1.3.rst      Revision B in metal only, both grades
   ==========================================================================

==========================================
Run 22: release 1.3, revision B in metal
==========================================

1 Runs
======

Revision B (*Memory-Ordering Unit: Specification*, section 13) was made on
the rebuilt release 1.2 databases of both grades by the stages of
``eco/rev_b.mk``. The runs that decided it are listed below, each in a
clean clone with ``build/`` empty at its start.

* Clone of ec1a59f, ``make signoff SIGNOFF_THREADS=8 THREADS=6``. The
  rebuilt 800 MHz base gave a final DEF equal byte for byte to run 21's
  (SHA-256 6800603285fb8886...), and its sign-off gave ``SIGNOFF PASS``,
  29 passed, 24 of 24 faults, with the figures of run 21. Revision B was
  then built on it, passed every own check, and its sign-off failed on
  grid and IR drop (section 3).
* 4addf66 gives the revision's database the grid's supply rules again. In
  the same clone, pulled to 4addf66, ``make REV=b signoff`` rebuilt
  revision B from the fill stage on: ``SIGNOFF PASS``, 30 passed, 4 not applicable, 26 of 26 faults, and every own check passed. It took 65 minutes while the grade's sign-off shared the machine.
* Clone of 581704c, pulled to 4addf66, for the 900 MHz grade: ``make
  GRADE=900 synth gds``, whose final DEF equals run 21's (SHA-256
  9a85f8e18a2836ef...), and the grade's own checks, which passed.
  Sign-off's parasitics of that base were extracted with ``signoff run
  signoff/mou_900.toml --only parasitics`` (passed), and ``make GRADE=900
  REV=b signoff`` then built revision B on them: every own check passed, and sign-off passed 29 checks, every one but
  faults, which could not copy the project because the disk had filled
  (``No space left on device`` for each of the 26 faults). Old build
  folders were then removed.
* In the clone of ec1a59f pulled to f49f2d6, ``signoff run
  signoff/mou_rev_b.toml --release -j 6`` on the 800 MHz revision B build,
  beside the grade's sign-off, was killed by the kernel for lack of memory
  after 2,004 s, with every check that had ended passing. It was not run
  again.
* In the grade's clone, ``signoff run signoff/mou_900_rev_b.toml --release
  -j 12`` on the build of f49f2d6 was killed the same way after 421 s,
  while the CI check of 0f4a27d shared the machine. ``signoff run
  signoff/mou_900_rev_b.toml --only faults -j 6`` then caught 26 of 26
  faults in 157 s. A second ``--release -j 8`` run, alone on the machine,
  gave SIGNOFF PASS, 31 passed, 27 of 27 faults, record 16 of 16.

The grade's base was not signed off again in this session. Its layout is
the one that run 21 signed off at 833a8f0, byte for byte. The revision B
sign-offs of the two grades ran side by side at five and six jobs, with
the grade's run held whenever free memory fell under 3 GB.

2 The change
============

The edit list is written by ``eco/rev_b_change.py`` from the release's
routed DEF before fill. It simulates the logic between registers on two
sets of 4,096 random vectors, finds the nets by function, and picks the
nearest free spare of the needed function. The edits are then made on the
release database, the changed nets are routed on M2 to M4 in a scratch
session with every other net held as special wiring, and the new wiring
is spliced into the edited layout. The spares taken are listed below, with
their distance (Manhattan, between cell origins) from the pin that they
drive.

=============================  ======  =====================================  ========  =================================
Spare                          Grade   Drives                                 Distance  Inputs
=============================  ======  =====================================  ========  =================================
``spare_crossbar_and2_0``      800     ``g_lane[0]`` drop pulse, D            21.6 um   D net, ``init_done``
``spare_bank9_and2_2``         800     ``g_lane[1]`` drop pulse, D            5.3 um    D net, ``init_done``
``spare_bank9_and2_1``         800     ``g_lane[2]`` drop pulse, D            17.1 um   D net, ``init_done``
``spare_table_or2_1``          800     ``g_lane[3]`` inverter before D        30.3 um   its input, ``init_done`` inverted
``spare_registers_and2_0``     800     ``read_id``                            19.5 um   load net, ID decode term
``spare_registers_xor2_0``     800     ``u_regs.rdata[0]``, D                 16.4 um   D net, ``read_id``
``spare_registers_or2_0``      800     ``u_regs.rdata[1]``, D                 14.4 um   D net, ``read_id``
``spare_lane0_and2_0``         900     ``g_lane[0]`` AND3 input before D      17.6 um   its input net, ``init_done``
``spare_table_and2_0``         900     ``g_lane[1]`` drop pulse, D            14.1 um   D net, ``init_done``
``spare_table_and2_1``         900     ``g_lane[2]`` drop pulse, D            5.2 um    D net, ``init_done``
``spare_table_and2_2``         900     ``g_lane[3]`` drop pulse, D            25.1 um   D net, ``init_done``
``spare_registers_and2_1``     900     ``read_id``                            11.1 um   two terms of the ID read
``spare_registers_xor2_0``     900     ``u_regs.rdata[0]``, D                 13.1 um   D net, ``read_id``
``spare_registers_or2_0``      900     ``u_regs.rdata[1]``, D                 13.0 um   D net, ``read_id``
=============================  ======  =====================================  ========  =================================

Two drop pulses could not be cut at their D pin. At 800 MHz the D net of
``g_lane[3]`` runs on M5 from an inverter, so the cut moved behind the
inverter and took an OR2 with the complement of ``init_done``. At
900 MHz the D net of ``g_lane[0]`` runs on M7 from an AND3, so the cut took
that gate's third input. A net that loses a pin is routed again whole,
which would have changed M5 or M7. No copy of ``init_done`` is wired
below M5 anywhere, so the four ``init_done`` taps of each grade are
branches. A branch is routed from the spare's pin to the nearest segment
of the tapped net on M2 to M4 (at least 0.4 um long), and the net keeps
its wiring, M5 and above included. Each grade has four branches: at
800 MHz on ``net3647``, ``net10952``, ``u_regs._0506_`` and
``u_regs._0732_``, at 900 MHz on ``net10366``, ``net10367``,
``u_regs._0383_`` and ``u_regs._0659_``. The new wire is 317 um at 800 MHz
and 245 um at 900 MHz.

Every changed net was routed on M2 to M4 with no new wire on M5 or above,
so no net had to leave those layers. The scratch router ended with 232
markers at 800 MHz, none of which involves a net that was routed again:
they lie between held special wires, whose spacing is checked by other
rules than regular wiring's, and at the ends of the four branch pins,
which overlap the rest of their own net. The layout tool's check of the
joined wiring found 0 faults and 0 antenna violations, and sign-off's
routing and DRC checks judge the result.

The frozen figures of sign-off are listed below.

====================  ==========  ==========  ============================================
Figure                800 MHz     900 MHz     Note
====================  ==========  ==========  ============================================
cells_added           0           0           goal at most 0
cells_moved           0           0           goal at most 0
cells_resized         0           0
cells_removed         7           7           the tie cells of the used spares, whose
                                              output the change left open; they stay in
                                              place (base_layers: 0 changes)
nets_rerouted         24          24          17 changed nets and the 7 removed tie nets
====================  ==========  ==========  ============================================

3 Grid and IR drop at the first sign-off
========================================

The first revision B sign-off at 800 MHz failed two checks. The failing
lines are below.

::

    FAIL  grid         6 of 7 items passed, 1180 s
            fail pins: 1122504 supply pins are on no net of their kind (global_connect
            ties cells that were added late): FILLER_0_1001/VDD, FILLER_0_1001/VSS, ...
    SIGNOFF FAIL mou_rev_b (not signed off): 28 passed; failed: grid, ir

The revision's database is read back from the spliced DEF, and a database
read from DEF has none of the supply rules that the grid stage gave the
release database with ``add_global_connection``. The fill stage's
``global_connect`` therefore tied no filler to VDD or VSS, and the drop
analysis then failed too. 4addf66 gives the database the two rules again
before it is written, and a ``--only grid`` run on the rebuilt layout
passed. Every other check of that run passed, among them frozen (16 of
16), equivalence, LVS, DRC, routing, slack and 26 of 26 faults.

4 The grade's ID read at the first sign-off
===========================================

The first revision B sign-off of the 900 MHz grade, run beside the 800 MHz
one at 4addf66, failed equivalence.

::

    FAIL  equiv        5 of 6 items passed, 2741 s
            fail registers: 2 of 31035 registers' next states differ from the
            synthesised netlist: u_regs.rdata[0], u_regs.rdata[1]

The grade's netlist has no single net for address 0x000, so the script
took the first pair of nets whose AND matched the ID read on both sets of
random vectors, ``u_regs._0393_`` and ``u_regs._0582_``. The uniform set
holds a served read of a given valid address in about one vector, and the
weighted set, with each address bit 0 nine times in ten, almost never holds
an address with three bits set, such as OCCUPANCY (0x02C). The pair was
therefore wrong on addresses that neither set held, as the fifth review
warned (RB-2), and the own equivalence job of that build had ended
inconclusive after 765 s rather than with a proof. f49f2d6 adds a third
set that walks all 4,096 held addresses with a read served out of reset.
The grade then takes ``u_regs._0383_`` and ``u_regs._0659_``, and the equivalence
checker proved the changed netlist equal to the patched RTL. The 800 MHz block's
pair is unchanged by the walk.

5 Timing
========

The change was timed on sign-off's own parasitics of each base, read into
the layout tool's timer by the edit stage, beside the flow's extraction.
Sign-off's own figures differ again, since it adds its 5% on-chip
variation. The worst slack on each base is listed below, in picoseconds.

==========================  ========  ========  ========  ========  ========  ========
Base, worst slack           SS setup  TT setup  FF setup  SS hold   TT hold   FF hold
==========================  ========  ========  ========  ========  ========  ========
800, sign-off's report      +79.4     +261.5    +360.9    +25.1     +12.0     +3.8
800, flow timer, sign-off   +75.4     +260.1    +360.2    +26.5     +15.9     +7.9
wires
800, flow timer and         +69.6     +256.7    +358.1    +25.6     +14.5     +7.5
extraction
900, sign-off's report      +96.6     +238.8    +312.6    +3.3      +7.3      +4.3
(run 21)
900, flow timer, sign-off   +85.8     +225.1    +299.4    +16.9     +20.3     +14.3
wires
900, flow timer and         +85.4     +226.1    +300.9    +16.0     +18.1     +14.8
extraction
==========================  ========  ========  ========  ========  ========  ========

The worst path through each changed net, at SS for
setup and FF for hold, on sign-off's parasitics of the release and of
revision B, is listed below in picoseconds for each grade, 800 MHz first.
The release figure is that of the net before the change, and a new net has
none. Both are read by the layout tool's timer, without sign-off's 5%.

==================================  ============  ============  ============  ============
Net                                 Setup 1.2     Setup B       Hold 1.2      Hold B
==================================  ============  ============  ============  ============
``g_lane[0].u_lane._1273_``         +423.8        +349.1        +55.5         +88.2
``g_lane[1].u_lane._1480_``         +433.2        +403.9        +56.8         +70.1
``g_lane[2].u_lane._1690_``         +421.8        +365.0        +62.3         +90.2
``g_lane[3].u_lane._1416_``         +443.8        +375.4        +56.1         +88.2
``net10952``                        +247.0        +210.6        +168.8        +143.3
``net3647``                         +202.6        +188.0        +128.1        +74.7
``rev_b_drop_pulse_0``              --            +349.1        --            +83.8
``rev_b_drop_pulse_1``              --            +403.9        --            +70.1
``rev_b_drop_pulse_2``              --            +365.0        --            +81.2
``rev_b_drop_pulse_3``              --            +375.4        --            +88.2
``rev_b_rdata_0``                   --            +399.4        --            +71.5
``rev_b_rdata_1``                   --            +407.3        --            +57.7
``rev_b_read_id``                   --            +419.5        --            +143.9
``u_regs._0506_``                   +627.0        +622.3        --            --
``u_regs._0732_``                   +475.8        +399.4        +113.2        +119.9
``u_regs._0740_``                   +476.8        +399.4        +43.0         +71.5
``u_regs._1307_``                   +476.9        +407.3        +34.8         +57.7
==================================  ============  ============  ============  ============

No changed path comes near the block's worst. The block's worst setup path
at 800 MHz, from ``cmd_data[17]`` into ``cmd_ready``, read 3.0 ps less in
sign-off (+76.4 ps against +79.4 ps), and hold at SS 3.0 ps less too,
with the same cells, wires and clock path at the capture. Sign-off clocks
the port's input delay from one register's arrival near the middle of the
tree, and that reference moved from ``g_bank[3]``'s queue (251.5 ps) to
``g_bank[11]``'s data register (254.5 ps) in the changed netlist. The
flow's timer on sign-off's parasitics reads that path at +75.4 ps in both. The tightest new hold is
``u_regs.rdata[1]`` at +57.7 ps at FF (+34.8 ps in release 1.2), and the drop pulses keep more than
70 ps. At 900 MHz the tightest is ``u_regs.rdata[1]`` at +54.3 ps. In
sign-off's shift mode the grade's worst setup path is now the ID read,
from ``u_apb.addr_held[2]`` into ``u_regs.rdata[0]`` through the new AND2
and XOR2, at +346.3 ps (+393.1 ps in run 21) against the crossing's bound.
Sign-off's hold at SS of the grade reads +2.2 ps (+3.3 ps in run 21), on
the port-captured registers that section 12.4 of the specification
describes, which the change does not touch.

6 Before and after
==================

Sign-off's figures of each grade's revision B against run 21 are listed
below.

=========================================  ============  ============  ============  ============
Figure                                     800, run 21   800, B        900, run 21   900, B
=========================================  ============  ============  ============  ============
Sign-off verdict                           PASS          PASS          PASS          29 passed,
                                                                                     faults not
                                                                                     run (disk)
Setup slack SS / TT / FF (ps)              +79.4 /       +76.4 /       +96.6 /       +96.6 /
                                           +261.5 /      +261.2 /      +238.8 /      +237.5 /
                                           +360.9        +360.8        +312.6        +313.3
Hold slack SS / TT / FF (ps)               +25.1 /       +22.1 /       +3.3 /        +2.2 /
                                           +12.0 / +3.8  +11.7 / +3.8  +7.3 / +4.3   +6.1 / +5.1
Scan shift setup at SS (ps)                +513.0        +512.3        +393.1        +346.3
Clock insertion and skew at SS (ps)        282.3, 59.1   282.3, 59.1   294.5, 55.1   294.5, 55.1
Static IR drop                             1.48%         1.48%         1.67%         1.67%
Power at the workload (estimate)           123.85 mW     123.85 mW     139.82 mW     139.82 mW
Placed cells, cell area                    117,425,      117,425,      120,765,      120,765,
                                           20,866.8 um2  20,866.8 um2  21,178.4 um2  21,178.4 um2
Wire length (um)                           1,071,901     1,072,180     1,068,900     1,069,090
Manufacturability counts                   0, 0, 0       0, 0, 0       0, 0, 0       0, 0, 0
Frozen items changed                       none          0 of 16       none          0 of 16
=========================================  ============  ============  ============  ============

7 Not run or not checked
========================

* The grade's base was not signed off again (section 1).
* The 800 MHz revision B release run ended by the kernel for lack of
  memory (section 1) and was not made again; the grade's was made alone
  at the second try.
* The own equivalence job of the grade's first change ended inconclusive;
  that of f49f2d6 proved it. The proofs rest on the same 6 of about
  94,700 compare points settled by random cycles as release 1.2's.
* Test patterns for the changed registers were not generated, since the
  project has no pattern generator (design review RB-7).
* The bench case of an acknowledgment of a pre-reset operation arriving
  after the clear (RB-6) was not written.
