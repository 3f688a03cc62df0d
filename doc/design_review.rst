..
   ==========================================================================
   design_review.rst       Faults found in the plan and their fixes
   ==========================================================================

=========================================
Memory-Ordering Unit: Design Review
=========================================

1 Scope
=======

The plan was reviewed before any design work, by reading only the
requirements and the plan, and working concrete cases through it. A second
set of cases was found later by the same method, and a third review took
the clock-gating plan, with only the requirements and the specification
beside it. The fourth review took the spare cells and the outline views,
the fifth took revision B with only the interface and the plan of the
change beside it, and the sixth took the gated SRAM clocks of release 1.4
with the interface, the specification's units, pipelines, clocks and
timing, and the plan of the change. Each fault below was shown
by a failing case, and the plan was changed at its cause. The last column
names the test or run that covers the case, and section 5 gives what has
run so far. Bench runs are named as in *Memory-Ordering Unit: Verification*,
and layout runs as in the records under ``runs/``.

2 First review
==============

The findings of the first review are listed below.

=====  ========  =============================================  ===============================================  ==========================================
ID     Severity  Failing case                                   Fix                                              Covered by
=====  ========  =============================================  ===============================================  ==========================================
DR-1   serious   The classifier read the scoreboard three       One owner per target: the bank decides from      Murphi protocol and pipeline models;
                 cycles before the bank decided, so a release   its record, which holds the entry index, and     bench run ``ordering`` (release behind a
                 was appended to a freed entry and never        forwards the rest to that entry; an entry is     draining release, write behind a queued
                 issued, and a write passed a queued acquire.   freed only by an exchange with its bank.         acquire)
DR-2   serious   With 63 of 64 entries in use, two held         Entries, descriptor slots, issue-queue slots     Murphi pipeline model; bench run
                 commands were accepted; the second found no    and bank credits are reserved at acceptance;     ``full``
                 entry, stalled the pipeline and blocked the    woken heads never pass through the command
                 heads that could free one.                     pipeline.
DR-3   serious   Acknowledgments bypassed the pending vector    Pending bit cleared on entry to the lane and     Murphi pipeline model; bench run
                 into a full bank and were lost, or were        set again on refusal; crossbar request only      ``burst``
                 applied twice after a completion stall.        with a completion reservation; the bank's
                                                                acceptance is the single commit point.
DR-4   serious   A late acknowledgment of a tag issued before   An acknowledgment is taken only for a tag        bench runs ``errors`` and ``resets``
                 a core reset underflowed a counter, and one    issued and awaiting it, on its own lane; the
                 on the wrong lane read another tag's record.   rest are dropped and counted; tag reuse after
                                                                a reset is an integration rule.
DR-5   serious   Toggle handshakes replayed an APB write after  Four-phase level handshake, both levels 0 at     bench run ``resets``
                 a core reset and invented one after an APB     reset; each side ignores the other until it
                 reset.                                         has seen it at 0.
DR-6   serious   Woken heads re-entered the command pipeline,   Woken heads are decided in the scoreboard and    bench run ``workload``, figure
                 costing about 2 link cycles in 1,000.          issued ahead of the issue queue; each held       ``ops_per_kcycle``
                                                                command leaves a slot for them.
DR-7   serious   A release held behind an acquire re-entered    The entry decides from its own state and the     bench run ``ordering`` (12-cycle
                 the command pipeline and issued 15 cycles      wake, and issues from its head register at       assertion)
                 after the response.                            cycle 11 to 12.
DR-8   serious   A target compare of 16 events against 64       Events carry the entry index, so the wakeup      first synthesis, cells per unit
                 entries cost about 11,300 cells and the        match is an index decode; hold buffers are a     (``runs/``)
                 block reached 60,000 cells.                    line of the estimate.
DR-9   serious   The north-west quarter held the scoreboard,    Macros at the outer edges; the scoreboard        first placement, per-quarter
                 classifier and both large SRAMs: 102% from     spans the inner corner; the floorplan script     utilization (``runs/``)
                 flops and macros alone.                        reports each quarter.
DR-10  moderate  Sixteen acknowledgments filled a bank's queue  Commands have priority at the bank and reserve   bench runs ``burst`` and ``workload``
                 and stopped the link for about 32 cycles.      their input credit; acknowledgments wait in
                                                                the pending vectors.
DR-11  moderate  A registered ``cmd_ready`` took a command      Skid register at the link; the command waits     bench run ``errors`` (busy tag)
                 whose tag was still in flight.                 there while its tag is busy.
DR-12  moderate  An entry gated off during reset kept an        Every flop is reset synchronously, so the        four-state reset simulation
                 unknown valid bit.                             enable that synthesis turns into a clock gate    (``make reset-sim``), runs 10, 12, 13
                                                                holds the synchronized reset.
DR-13  moderate  The kit's register-file model has the wrong    Own models of the three SRAMs with the           sign-off ``macros`` and ``gatesim``
                 ports and ORs writes into the old word.        Liberty's pins and plain overwrite.              in runs 10, 12
DR-14  minor     Drops during reset cannot be counted by a      Drops are counted only outside the core reset.   bench run ``resets``
                 counter that the reset clears.
DR-15  minor     The latency field was wrong after a            Latency runs from issue to processing,           bench run ``latency``
                 completion stall.                              modulo 2^17.
DR-16  minor     Two sections of the plan gave different        One estimate.                                    none needed
                 estimates.
=====  ========  =============================================  ===============================================  ==========================================

3 Second review
===============

The cases of the second review are listed below, with the outcome for each.

=====  ========  =============================================  ===============================================  ==========================================
ID     Severity  Failing case                                   Fix                                              Covered by
=====  ========  =============================================  ===============================================  ==========================================
R2-1   serious   A release held behind an acquire, with a       A release that becomes the head behind an        bench run ``ordering`` (write, acquire and
                 write still outstanding, got no drain event    outstanding acquire closes the epoch at once;    release on one target)
                 when the write's acknowledgment came after     the bank wakes the entry when the target is
                 the acquire's, or issued late.                 clear (no acquire, closed epoch drained).
R2-2   serious   A second acknowledgment of a tag still in      An awaiting bit per tag, set at issue and        bench run ``errors``
                 the lane pipeline decremented the counter      cleared by the first acknowledgment taken; an
                 twice.                                         acknowledgment is taken only while it is set.
R2-3   serious   M7 supply metal over a reserved track cuts a   Supply shapes on M7 only on unreserved tracks;   power-grid stage check; the routed
                 track of the host-interface buses.             reserved tracks carry no shape of any net.       manufacturability count
R2-4   serious   A core reset shorter than one APB cycle hung   The core's ready level stays low through the     bench run ``resets`` (short reset)
                 a waiting APB access.                          256-cycle counter clear, so the APB side always
                                                                sees it and ends the access with an error.
R2-5   serious   A table read met a write to the other half of  The lane compares read and write words and       bench run ``errors`` (tags 0 and 4);
                 the same word and got corrupted data.          repeats the read; the model returns unknown      register-file model
                                                                data on a collision.
R2-6   moderate  The quiescent bit read 1 while a completion    The completion queue and output register must    bench run ``latency``
                 event waited with ``cpl_ready`` low.           be empty for quiescence.
=====  ========  =============================================  ===============================================  ==========================================

4 Third review: clock gates
===========================

Clock gates were added after the RTL freeze, by inference in synthesis
(*Memory-Ordering Unit: Specification*, section 6). The review worked
shift and capture through the gates, resets while gates are closed, the
timing of the enables, the skew between gated and free branches and the
APB domain through the plan. Its findings are listed below.

=====  ========  =============================================  ===============================================  ==========================================
ID     Severity  Failing case                                   Fix                                              Covered by
=====  ========  =============================================  ===============================================  ==========================================
G3-1   serious   The SRAM clock pins were hung on the nearest   The tree stage hangs SRAM clock pins only on     clock-arrival check (case
                 leaf of the tree, and most leaves near a bank  leaves of the free clock and stops if a chosen   ``sram_clock_gated``); sign-off
                 SRAM are gate outputs, so the SRAM missed the  leaf sits behind a gate; the clock-arrival       ``equiv`` and ``gatesim`` on the routed
                 edges of its read cycles. The placed-netlist   check fails on an SRAM clock pin behind a gate.  netlist (run 13)
                 proof comes before the tree and misses it.
G3-2   moderate  The trial netlist gated 47 APB-side flops      A check on the synthesized netlist fails on a    ``make synth`` (case
                 that the plan keeps on the free clock, so its  listed register behind a gate, a gate on         ``ungated_register_gated``); run 13
                 figures did not describe the planned netlist.  ``apb_pclk`` and a pattern that matches no
                                                                flop; the figures were restated.
G3-3   moderate  The gated netlist fills 47% of the outline     The outline is derived once from the gated       floorplan check (case
                 derived at 52% from the ungated one.           netlist at 52% and pinned; the check holds the   ``outline_too_small``)
                                                                starting utilization to 0.52 +/- 0.02.
G3-4   moderate  A net from the tree into a gate, or from a     Checked: the route stage and the count treat a   manufacturability count (run 13)
                 gate into buffers, lies above the last buffer  clock net as a trunk unless it reaches a flop
                 level and must stay on M5 and M6.              or SRAM clock pin, so such nets are trunks.
G3-5   minor     Sign-off holds ``scan_en`` constant in both    The flow's constraints leave ``scan_en`` free    flow timing at the tree stage and
                 modes, so no sign-off run times it at the      with a 500 ps input delay at the core clock, so  after routing (run 13); listed as
                 gates' test enables.                           every test enable is timed there at 800 MHz.     a weakness
G3-6   minor     The skid register loads under ``cmd_valid``,   Kept: the path is timed as a clock-gating        run 13: +398.9 ps at the tree stage
                 so a port reaches a gate enable whose clock    check against the gate's own clock arrival.
                 arrives before the mean arrival.
G3-7   minor     The proof of the gated netlist was not         The proof runs with ``scan_en`` and              ``make ci-equiv`` (CI); case
                 defined, and no bad input showed that it       ``scan_mode`` at 0 and the hints of synthesis;   ``gate_enable_high`` with
                 fails.                                         a gate held open in a copy must fail.            ``make equiv-case``
=====  ========  =============================================  ===============================================  ==========================================

5 Coverage so far
=================

The table below gives the state of each covering test or run on the frozen
RTL. Bench results are from sign-off's bench check in the whole runs 10,
12, 15 and 16, in which all twelve runs pass. Murphi results are from
*Memory-Ordering Unit: Model Checking*, section 4.

===========================  ===============================================================
Test or run                  State
===========================  ===============================================================
Murphi protocol model        passes with the four corrections in (481,458 states)
Murphi pipeline model        passes with the four corrections in (1,290,157 states); keeps
                             the two-record room rule of the update queue
bench ``workload``           passes, ``ops_per_kcycle`` 1,000 (DR-6, DR-10)
bench ``ordering``           passes, 12-cycle assertion included (DR-1, DR-7, R2-1)
bench ``full``               passes with 48 wakeup entries (DR-2)
bench ``burst``              passes, seeds 1 and 2 (DR-3, DR-10)
bench ``errors``             passes (DR-4, DR-11, R2-2, R2-5)
bench ``resets``             passes, short core reset included (DR-4, DR-5, DR-14, R2-4)
bench ``latency``            passes (DR-15, R2-6)
bench ``banks``              passes, with every bank's update queue filled
bench mutants                30 of 30 and 19 of 20 in control logic caught (runs 10, 12, 15, 16)
bench coverage               lines 100%, branches 99.78% (runs 10, 12, 15, 16)
first synthesis (DR-8)       run 01 and run 07: cells per unit recorded
first placement (DR-9)       run 02 and run 07: quarters at 0.543, 0.543 and 0.539
power-grid check (R2-3)      runs 03 to 16: no supply shape on a reserved M7 track; routed
                             count of signal wire on reserved tracks 0 (runs 10, 12, 15, 16)
four-state reset (DR-12)     passes on the RTL and the synthesized netlist, no control
                             output unknown after any reset (runs 10, 12, 15, 16)
sign-off macros (DR-13)      passes, 15 of 15 items (runs 10, 12, 15, 16)
sign-off gatesim (DR-13)     passes on the synthesized and routed netlists, 24 of 24 (runs 10, 12, 15, 16)
===========================  ===============================================================

6 Fourth review: spare cells and outline views
==============================================

The fourth review took the spare-cell plan of *Memory-Ordering Unit:
Specification*, section 7.1, with the spare stage and its floorplan check,
and the outline of the hand-off views in *Memory-Ordering Unit: Integration
Notes*, section 11. Cases were worked on trial layouts of both grades with
spares and on the views of the 800 MHz layout. The mix, the cell area of an
island and the spacing arithmetic agree with their inputs, and every row
centre of the placement region lies within 56.4 um of an island centre.
The proof of the placed netlist, the scan flush, the four-state reset and
sign-off's structure and crossings checks pass with the spares in. The
faults found are listed below.

=====  ========  =============================================  ===============================================  ==========================================
ID     Severity  Failing case                                   Fix                                              Covered by
=====  ========  =============================================  ===============================================  ==========================================
SP-1   serious   The released 800 MHz layout (release 1.1,      Release 1.2 is the first built with spares and   run 21 (release 1.2 layouts, both grades)
                 commit cc91ef0) holds no spare cell, and in a  is the base of the metal-only change, so its
                 layout with the islands 97,646 of the 98,379   base layers are the ones frozen. Release 1.1's
                 shared cells stand elsewhere. The coming       database is not used for it.
                 metal-only change on the released database
                 has no spare to take.
SP-2   serious   The views cut the notch at (160.596,           The wire blockage starts 0.01 um inside the      run_view_cases.sh (obstruction_in_notch,
                 107.190), but the wire blockage starts 0.1 um  notch on every layer, less than a wire's         wire_in_notch, box_in_notch), make views
                 inside it (NOTCH_INSET). In the GDS 17 M2 and  spacing, and the row below the notch stops at    in run 21
                 16 M3 wires lie wholly in the notch (net       its west edge, so that no rail runs along it.
                 g_bank[12].u_bank._0060_ on M2 at y 107.235    The view check fails on any GDS, LEF or DEF
                 from x 171.405 to 200.061), and the LEF's M2   shape of the block in the notch.
                 and M3 obstructions reach y 107.244 and x
                 160.650. The view check compares each outline
                 with the settings alone and passes.
SP-3   moderate  The 60 um spacing takes 2.6 ps/fF on both      The spacing is derived with a drive-1 cell on    floorplan check, largest distance, in run
                 wires of a detour, but the wire to the island  the wire to the island (section 7.1): 45 um at   20
                 is driven by the path's own cell, and 60% of   128.1 ps, so SPARE_DISTANCE = 45 in both
                 the routed logic cells are x1 (AO32x1 at SS    grades.
                 has 5.4 ps/fF rising and 4.4 falling). At 5
                 ps/fF the detour costs 1.32 d + 0.0056 d
                 squared ps, so 128.1 ps reaches 48 um at 900
                 MHz and 64 um at 800 MHz.
SP-4   minor     Every spare flop hangs on clk, also in the     Two flops of the registers island hang on        floorplan check (spare flop clocks, chain
                 registers island that serves the APB bridge.   apb_pclk and are stitched into chain 7.          7 on apb_pclk)
                 A change on the APB side (55 flops on
                 apb_pclk in chain 7) finds no spare flop of
                 its clock, and a clk spare used there is a
                 crossing that no entry lists.
SP-5   minor     Section 7.1 names the tie of a spare after     Section 7.1 finds a spare's tie as the driver    floorplan check (each input on a tie of
                 the spare's own K, which is not unique in an   of its net spare_ISLAND_FUNCTION_K_low and says  its own island)
                 island. The stage numbers the ties 0 to 24     that ties are numbered over the island.
                 over the island, so spare_bank3_ao32_1 is
                 tied by spare_bank3_tielo_12, and
                 spare_bank3_tielo_1 ties spare_bank3_sdfh_1.
                 A script that follows the specification frees
                 the wrong spare.
SP-6   minor     A script cannot tell a free spare by an open   Section 7.1 defines a free spare by its inputs   none needed until the change script
                 output, because the QN of every spare flop     on its own tie net (D on a flop), and says that
                 drives its scan chain (net                     a change clears dont_touch on what it rewires.
                 spare_bank3_sdfh_1_QN). Every spare gate, tie
                 cell and tie net is dont_touch, so a change
                 that disconnects a tied input stops with
                 ODB-0370.
SP-7   minor     With D tied low every capture loads 0, so a    Section 7.1 says that only the scan path of a    none needed
                 stuck-at-0 on D or on the data leg of the      spare flop is tested before use.
                 scan multiplexer is never detected. Only the
                 shift path of a spare flop is tested before
                 use, not the spare as section 7.1 says.
SP-8   minor     The spare check has one bad-input case, an     Cases for a spare left PLACED, an island short   run_cases.sh: spare_not_fixed,
                 untied input. Its coverage, mix, status and    of one AO32 and renamed cover islands.           spare_missing, spare_cover_renamed
                 unit-island items were never seen to fail in
                 a test. A copy of the placed DEF with the
                 cover islands renamed fails as expected
                 (121.7 um from the nearest island), but no
                 case keeps it.
=====  ========  =============================================  ===============================================  ==========================================

7 Fifth review: revision B
==========================

The fifth review took revision B (*Memory-Ordering Unit: Specification*,
section 13) with the interface document, which now describes it, and the
reset edges of section 6 of the specification. Cases were worked edge by
edge on the documents alone, for both grades. Acknowledgments at edges 3
and 259 after the release, a second core reset during the clear, and reads
of ID and ACK_DROP in the first cycle after a core reset or an APB reset
agree between the documents and the plan. Outside reset, the XOR and OR
give 0x4D4F5502 on an ID read and leave every other load, a write to 0x000,
a faulting read and every hold cycle as they were. The AND is exact in
reset too, because the old next state is 0 there. The faults found are
listed below.

=====  ========  =============================================  ===============================================  ==========================================
ID     Severity  Failing case                                   Fix                                              Covered by
=====  ========  =============================================  ===============================================  ==========================================
RB-1   serious   An ID read reaches the core in the cycle       ``read_id`` also takes the synchronized core     ``read_id`` is searched with the synchronized
                 before edge 3 of a core reset. The reset       reset (an AND3 spare, or a second AND2), or the  reset in it; equivalence of the changed
                 forces the old next state of the read data to  tapped load net is one that already holds the    netlists with the patched RTL (``make REV=b
                 0, but ``read_id`` stays high, so the XOR and  reset.                                           ci-equiv`` and sign-off, run 22)
                 OR load 1 into ``rdata[0]`` and ``rdata[1]``.
                 The core then holds 0x00000003 until the
                 first access served after the clear, where
                 the patched RTL holds 0.
RB-2   serious   Nets are chosen by random simulation, and      Each chosen net is confirmed by proving the      equivalence as for RB-1, and the bench on
                 section 13 proves nothing after the patch.     patched netlist of each grade equivalent to the  both changed netlists in sign-off's gate
                 The ID decode is 1 in one vector of 4,096, so  patched RTL, and the bench is run on both        simulation (run 22)
                 over 1,000 vectors it agrees with the CTRL     patched netlists in gate simulation.
                 decode with probability 0.61. With the CTRL
                 decode tapped, a CTRL read with STOP clear
                 returns 0x00000003 and ID returns 0x4D4F5501.
RB-3   moderate  A wrong-lane acknowledgment (tag 1 on lane 0)  The specification gives the edge at which        bench test clear, acknowledgments at edges
                 is sampled at edge 258 after the release. The  ``init_done`` rises and derives the first        3, 257 (not counted) and 258 (counted)
                 interface (sections 5.3 and 8) counts it, so   counted edge from it. Section 13.1 and the
                 ACK_DROP reads 1. The specification puts edge  interface then name sample edges rather than
                 258 in the clear (section 6) and leaves it     the clear.
                 uncounted (section 13.1), so ACK_DROP reads
                 0. The drop pulse takes ``init_done`` in the
                 cycle after sampling, and neither document
                 gives the edge at which ``init_done`` rises.
RB-4   moderate  The formulas assume that each D pin carries    The polarity of each target D pin is found by    no register was inverted in either grade;
                 the true next state. Most ASAP7 flops have     simulation in each grade. An inverted one takes  the cut takes an AND2 or OR2 by its
                 only a QN output, so a grade can hold a        the dual gate (OR with inverted ``init_done``,   polarity; equivalence as for RB-1
                 register inverted. With a drop pulse held      AND with inverted ``read_id``). The XOR needs
                 inverted, the AND gives a drop on that lane    no change.
                 in every cycle of the clear, and ACK_DROP
                 gains one for each.
RB-5   moderate  Section 13 keeps the release 1.2 testbench as  A revision B bench is kept as a patch in         bench test clear (fails on the release RTL,
                 it is, while the interface, its reference,     ``eco/`` beside the RTL patch and is applied to  run 22); part of the testbench from
                                                                                                                 release 1.4 on
                 now describes revision B. No bench case        the copy of the sources.
                 checks the new ID value or ACK_DROP after a
                 reset with acknowledgments during the clear.
RB-6   moderate  An acquire is issued at edge 2 of a core       None in the logic, because a late                not tested: no case at edge 300; the
                 reset and its response arrives at edge 300     acknowledgment cannot be told from a fault. The  integration notes (section 15) state it
                 after the release. It is dropped and counted,  interface states that ACK_DROP stays 0 only if
                 so ACK_DROP reads 1 and the health check that  every acknowledgment of an operation issued
                 motivates the change still fails. Section      before the reset arrives within the clear, and
                 13.1 says that release 1.2 is never 0 after a  section 13.1 says seldom.
                 reset, and the interface says seldom.
RB-7   moderate  The patch changes the capture function of      Scan patterns are generated again from the       not run: the project generates no
                 ``rdata[0]``, ``rdata[1]`` and the four drop   patched netlist of each grade.                   patterns; the integration notes (section
                 pulses. A release 1.2 test pattern that                                                         15) ask for new ones; scan flush passes
                 captures an ID read expects 1 in ``rdata[0]``
                 and reads 0, so a good revision B die fails
                 test, and the new gates are not covered.
RB-8   minor     Section 13.3 says the drop pulse only gains    Hold of the new arcs is timed at FF in both      hold at FF through every changed net on
                 hold, but the arc from ``init_done`` through   grades before a copy is chosen. Where the        sign-off's parasitics (run 22)
                 the AND2 is new, and the nearest copy makes    margin is thin, a copy higher in the tree is
                 it short. If it fails hold at FF, the drop     tapped, since no buffer can be added.
                 pulse takes ``init_done`` one edge early, and
                 the acknowledgment sampled just before the
                 first counted edge is counted.
RB-9   minor     The interface (section 5.3) calls edge 258     Sections 5.3 and 7.1 say that drops are counted  interface section 5.3 rewritten; bench
                 the first edge at which an acknowledgment can  from that edge, and that the first taken         test clear
                 be taken. No tag is in flight until a command  acknowledgment follows the first issue.
                 accepted at edge 260 has issued about six
                 cycles later, so every acknowledgment up to
                 then is dropped and counted.
=====  ========  =============================================  ===============================================  ==========================================


8 Sixth review: gated SRAM clocks
=================================

The sixth review took the gated SRAM clocks of release 1.4
(*Memory-Ordering Unit: Specification*, section 14) and worked eighteen
cases through the plan of the change, for both grades. A bank read in L
whose data D takes after the clock is gated again, a write-back while L
does not read, the counter clear and the cycle after it, a core reset in
mid-traffic, a read and a write of one table word with the two clocks
gated apart, an idle descriptor SRAM and its first access, glitches on the
gated clock, enables fed from read data, and unknown enables before the
first reset all hold. Each macro sees a rising edge in exactly the cycles
in which its enable was high before, and its read data hold otherwise, as
they did with the enable low. The faults and open cases are listed below.

=====  ========  =============================================  ===============================================  ==========================================
ID     Severity  Failing case                                   Fix                                              Covered by
=====  ========  =============================================  ===============================================  ==========================================
CR-5   minor     The 26 gates are instances with their test     None needed in the RTL. The layout joins every   floorplan check, item scan enable, on the
                 enable tied low in the RTL. If the scan swap   clock gate's test enable to ``scan_en``, and     placed and routed layouts (fails on case
                 missed them, the SRAMs would be clocked in     the floorplan check holds every clock gate of     ``gate_enable_tied``)
                 shift only when the shifted state sets an      the layout, the SRAM gates among them, to the
                 enable.                                        ``scan_en`` tree.
CR-8   serious   The enable must reach the gate before the      The gates' enable checks are timed in both       sign-off's slack check in both grades, and
         if it   gate's clock, which rises a buffer and the     grades, and the clock check reports the worst    the clock check's worst gate enable
         fails   gate's delay ahead of the SRAM pin. The table  of them. The gate sits beside the pin, so the    (run 23)
                 write enable holds ``iss_ready``, a port with  enable's wire is shared with ``ce_in``.
                 500 ps of input delay.
CR-10  moderate  The SRAM pins arrive later by the gate's       The gate is sized for the pin's 25 fF            clock check in both grades, sign-off's
                 delay, which adds to insertion and skew and    (``SRAM_CLOCK_GATE``), and its leaf buffer is    clocks and slack checks (run 23)
                 costs the table read into the crossbar         driven one tree level above the flops' leaves
                 request, a critical path at 900 MHz.           (``SRAM_CLOCK_LEVELS``).
CR-11  moderate  The gate's driver is counted up from the       The flow takes leaves only from nets of the      clock tree stage (stops on a gated leaf),
                 nearest register leaf, which may sit behind a  free tree and stops where the chosen leaf is     and the clock check (fails on cases
                 register group's gate. The SRAM would then     gated. The clock check fails a layout in which   ``sram_clock_gated`` and
                 lose its edge whenever that group is not       an SRAM gate sits behind another gate.           ``sram_clock_free``)
                 loaded.
CR-12  minor     The plan put the SRAM pin at the flops'        The arrival is taken from the clock check's      clock check (run 23)
                 arrival plus the gate's delay less a buffer.   report rather than derived.
                 With a leaf buffer of its own the gate's
                 clock is level with the flops, so the buffer
                 is not saved.
CR-13  minor     The gates are off the clock while the tree is  The gates are hung on the tree before the       clock tree stage; clock check on the
                 built, so the tree's own figures leave out     setup and hold repair, and insertion and skew    routed layout
                 the SRAM pins.                                 are measured on the routed layout.
CR-14  moderate  With the macros as black boxes, every macro    The macros' own simulation models are read as    ``make rtl-equiv`` (section 14 of the
                 clock pin differs between the RTLs in each     logic in both RTLs, so each gated clock is       specification)
                 cycle with the enable low, so the proof fails  proved as an enable of the memory words.
                 or leaves the gating unproved.
CR-18  moderate  1.345 pJ an edge at 800 MHz is 1.08 mW a pin   The saving is measured from sign-off's power     power by class before and after (run 23)
                 on one edge a cycle, and a bank is enabled in  report at the workload, class by class.
                 most cycles while records wait in its queue,
                 so the plan's 56 mW may not be saved.
=====  ========  =============================================  ===============================================  ==========================================

CR-9 (hold at the SRAM inputs behind the gate's delay) holds where hold
repair delays only the macro's branch of an enable net, since the gate
shares the net. The clock check reports the worst hold at the SRAM inputs
and the worst setup at the gates' enables of each layout. CR-17 (an unknown
enable before the first reset) passes one unknown edge to a macro whose
enable is unknown too, as before, and the four-state reset simulation
checks the outputs after reset.
