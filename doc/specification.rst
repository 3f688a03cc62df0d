..
   ==========================================================================
   specification.rst       Memory-ordering unit specification
   ==========================================================================

=========================================
Memory-Ordering Unit: Specification
=========================================

1 Design
========

The memory-ordering unit (MOU) sits between the command processor and the
transmit scheduler of a 400G NIC initiator. It accepts one operation per
cycle, issues relaxed writes at once, holds a release until the relaxed
writes issued before it to the same target have been acknowledged, and
holds every operation behind an acquire to the same target until the
acquire's response returns. It is one flat block, level ``mou``, on ASAP7 at
800 MHz (1.25 ns), with 16 counter-bank SRAMs, 4 table register files and 2
descriptor SRAMs.

The ports, word layouts, registers and the ordering outcomes seen at the
ports are given in *Memory-Ordering Unit: Interface*. This document gives
the design behind them: who owns each piece of state, the messages between
the units, the pipeline, and the sizes, clocks and floorplan.

The main names are listed below.

======================  =================================================
Item                    Name
======================  =================================================
Level and top module    ``mou``
Clocks                  ``clk`` (1.25 ns), ``apb_pclk`` (10 ns)
Resets                  ``rst_n``, ``apb_presetn`` (active low)
Modes                   ``func``, ``shift``
Sizing parameter        ``WAKEUP_ENTRIES`` (48 to 96, default 64)
======================  =================================================

2 Units
=======

The units and their storage are listed below. Instance names are those of
the top module.

==================  =======================  ==========================================================
Instance            Unit                     Storage
==================  =======================  ==========================================================
``u_cls``           classifier, tag          skid register, 1024-bit tag-busy vector, bank credits
                    allocator
``g_bank[0..15]``   counter banks            one ``fakeram7_256x32`` each, input queues, update queue
                                             of 4 records, three-stage pipeline
``u_table``         outstanding-operation    four ``fakeregfile_128x64``
                    table
``g_lane[0..3]``    acknowledgment lanes     awaiting and pending vectors, 256 bits each per lane
``u_xbar``          crossbar                 one acknowledgment register per bank
``u_sb``            wakeup scoreboard        ``WAKEUP_ENTRIES`` entries in flops, free-entry pool
``u_desc``          held-descriptor store    two ``fakeram_256x128``, 512 next pointers, free bitmap
``u_issue``         issue queue and link     16-slot issue queue, two-word output buffer
``u_cpl``           completion queue         16-event queue with reservations, output register
``u_apb``,          APB side and registers   four-phase crossing, configuration and counters
``u_regs``
==================  =======================  ==========================================================

3 Ordering protocol
===================

3.1 State and owners
--------------------

Each target has one counter record in its bank, laid out as follows.

=======  ==========  ==============================================================
Bits     Field       Meaning
=======  ==========  ==============================================================
10:0     count0      writes outstanding in epoch 0
21:11    count1      writes outstanding in epoch 1
22       epoch       open epoch
23       closing     a release has closed epoch ``~epoch`` and waits for it
24       acquire     an acquire to the target is outstanding
31:25    entry       index of the target's wakeup entry, 127 for none
=======  ==========  ==============================================================

The bank of target t is ``t[3:0] ^ t[7:4] ^ t[11:8]`` and its row is
``t[11:4]``. This mapping is one to one. Eleven bits hold a count of 1024,
all tags in one epoch.

Each target's state has exactly one owner at a time. The bank owns the
record. While the record names an entry, that entry owns the head and the
followers, and the bank forwards every new command to it. The entry knows
the open epoch and whether an acquire is outstanding, because while it
exists only its own messages change them.

The target is *clear* when ``acquire`` is 0 and, if ``closing`` is 1, the
count of the closed epoch is 0. A held head always waits for the target to
become clear, and the bank sends the entry a wake event on every change
from not clear to clear.

3.2 Bank decisions
------------------

A command reaches the bank with its class, its issue-queue slot and a
wakeup entry that the classifier reserved for it. With no entry in the
record, the bank decides as follows.

=================  ==========================================  ==============================================
Class              ``acquire`` = 0                             ``acquire`` = 1
=================  ==========================================  ==============================================
relaxed            issue; count it in the open epoch           new entry, head waits
release            flip the epoch; if the closed count is 0,   flip the epoch, set ``closing``; new entry,
                   issue and count it in the new epoch; else   head waits
                   set ``closing``, new entry, head waits
acquire            issue; set ``acquire``                      new entry, head waits
=================  ==========================================  ==============================================

An issue decision writes the slot's decision (issue, epoch) into the issue
queue. A new entry writes the reserved index into the record and sends a
NEW event with the slot, class, open epoch and ``acquire``. Otherwise the
reserved index is returned to the pool in the same cycle. With an entry in
the record the command is forwarded: a FORWARD event names the entry and
the slot, and the reserved index is returned.

The bank applies the updates of section 3.4, and it applies acknowledgments:
a write's acknowledgment decrements the count of its recorded epoch, and an
acquire's clears ``acquire``. Either can make the target clear, and then a
WAKE event goes to the record's entry. An acquire's acknowledgment that
leaves the target not clear, because the closed epoch still drains, sends a
WAKE with ``blocked`` set, so that the entry learns that no acquire is
outstanding. Every WAKE carries the open epoch.

3.3 Entry decisions
-------------------

An entry is created by a NEW event with its head, which waits for a wake.
It takes forwarded commands as followers in a linked list in the descriptor
store. A forwarded relaxed write with no acquire outstanding issues at once
instead, as the first and second rows of the interface's table give, in the
cases below, and so does an acquire forwarded to an emptied entry. Such a
one-off operation stays in its issue-queue slot, and the slot's one-off
place holds its entry, row and epoch until its COUNT, or ACQUIRE for an
acquire, is sent. Each of the 16 slots has its own place, so a one-off
operation never waits for another. A write waits in the scoreboard's stage
only while the follower ahead of it is still on its way to the head.

==============================================  ==================================================
Entry                                           Epoch of the write
==============================================  ==================================================
emptied and not yet freed                       the open epoch
release head in any state, no followers         the epoch that the release opens
==============================================  ==================================================

Operations that issue at once leave from their issue-queue slots, so they
keep their arrival order among themselves, while a head takes the link
ahead of the queue. That is why an emptied entry takes neither a relaxed
write nor an acquire as its head. A ready head that is not a release has
not issued yet, so a relaxed write behind it is held as its follower. When a
head issues, the entry sends the bank the update for it, and the first
follower becomes the head. A new head is judged as below.

==============  ==================================  ====================================================
Head            no acquire outstanding              acquire outstanding
==============  ==================================  ====================================================
relaxed         issue, send COUNT                   wait for wake
acquire         issue, send ACQUIRE                 wait for wake
release         send CLOSE, wait for wake           send CLOSE, wait for wake
==============  ==================================  ====================================================

A head that waits and then receives a wake issues as follows: a relaxed
write sends COUNT, an acquire sends ACQUIRE, and a release sends RELEASE.
Every WAKE clears the entry's acquire bit. A WAKE with ``blocked`` set wakes
no head. A release head takes only a WAKE whose epoch is the one that its
own CLOSE opened, because a WAKE sent before the bank applied that CLOSE
belongs to the previous wait. An entry with no head and no follower is
*empty*.

3.4 Updates from an entry
-------------------------

The entry sends one update for every operation that it issues and one for
every release that becomes its head. Updates travel to the bank in order.

==========  ================================================================================
Update      Effect in the bank
==========  ================================================================================
COUNT       increment the count of the epoch that it carries
CLOSE       flip the epoch and set ``closing``; if the target is then clear, send WAKE
RELEASE     clear ``closing`` and increment the count of the open epoch
ACQUIRE     set ``acquire``
==========  ================================================================================

The scoreboard sends at most one update per cycle, over one port. An entry
issues a word only in the cycle in which it sends the word's update, so the
update is in the bank's input queue before the word can even reach the
issue link. One-off updates whose bank has a credit take the port in
rotation. The selected head has the port first, unless a one-off update
that had a credit lost it in the previous cycle, so a woken head waits at
most one cycle and keeps the 12-cycle bound. A COUNT is counted in the
epoch that it carries, because a write behind a release that has yet to
send its CLOSE can reach the bank ahead of that CLOSE. ``closing`` is then
clear, so the count of the epoch to be opened is not yet read. A release
head sends no CLOSE while an ACQUIRE of its entry, or a COUNT in the epoch
that the CLOSE ends, waits in a one-off place, because the CLOSE's zero
test must see it. Such updates were taken before the release became the
head, so the wait is bounded. Writes that pass the release count in the
next epoch and do not delay its CLOSE. The entry stays non-empty until
every one-off update of the entry has left, so that the bank frees it
only with its last update. A bank takes no acknowledgment while an update waits in its
input queue, so an acknowledgment is never applied before the update that
counted its operation.

3.5 Freeing an entry
--------------------

Every update carries its entry index. When the bank applies an update whose
entry is empty (the scoreboard's ``entry_empty`` vector, one bit per entry,
read by the update's index), the bank holds no undelivered event for that
entry, and no other update of that entry waits at the bank's input, in its
input queue or in stages L and D, the bank writes "none" into the record
and sends a FREE event. An entry that issues two words in quick succession
has two updates on the way, and only the last may free it. From
then on the bank decides the target's commands itself. An entry becomes
empty only by issuing its last head, which always sends an update, so every
empty entry is freed. Forwards reach an entry only from its own bank,
through a single event register, so no forward can be in flight when the
bank frees the entry.

3.6 Choices made in the protocol
--------------------------------

The list below records what the plan left open and how it is settled.

* A release that becomes the head behind an outstanding acquire closes the
  epoch at once, so the acquire's response alone wakes it when the closed
  epoch has already drained, and the 12-cycle bound holds.
* Wakes are edge events. A wake is sent only on a change to clear, or on a
  CLOSE that finds the target clear, so a waiting head receives exactly one.
* Events from a bank leave through one register in order, so a WAKE never
  overtakes the NEW that created its entry.
* The entry for a command is reserved at acceptance, so the bank never
  waits for an index.
* A FORWARD to an entry that is empty but not yet freed becomes its head,
  unless it is a relaxed write or an acquire with no acquire outstanding,
  which issues at once.
* The update queue never writes back a record whose row is in stage L or D.

The faults behind the rules on WAKE and on freeing, with their
counterexamples, are described in *Memory-Ordering Unit: Model Checking*.

4 Pipelines
===========

4.1 Command path
----------------

A command enters the skid register in the cycle after its transfer. It
leaves when its tag is not busy, the entry pool offers an index, the free
descriptor slots outnumber the issue-queue occupancy, the issue queue has a
free slot and its bank has an input-queue credit. It then claims the tag,
takes the entry index, writes its word into the issue-queue slot, and is
registered toward its bank. A bank takes one operation per cycle into its
pipeline: an update first, then a command, then an acknowledgment.

=======  ======================================================
Stage    Work
=======  ======================================================
L        update-queue lookup; SRAM read when the row misses
D        SRAM data out, registered
X        forward-compare, decrement or increment, zero test,
         decision, events
=======  ======================================================

At X the record is taken from the previous X result if the row matches,
else from the update queue, else from the SRAM data. The result is written
into the update queue, which holds 4 records, one per row. In every cycle
in which L does not read the SRAM, the queue writes one record back, from
the lowest slot whose row is not in L, D or X. A record whose row is in L
or D must stay, because the operation there would then miss it.

L passes an operation to D only while the queued records and the
operations in D and X number 4 or fewer. The test reads registers only,
because it is on the L-stage stall path. Each operation in D or X can still
take a new record at X, so no record is kept for the operation leaving L.
The queue never runs short, because while L stalls the SRAM port is free
and a record is written back unless L, D and X hold all of them, and an
operation that holds a record takes no new one.

4.2 Acknowledgment path
-----------------------

Under the condition of the wake bound in *Memory-Ordering Unit: Interface*,
section 4, the acknowledgment-to-issue path takes the 12 cycles below,
counted from the cycle in which the acknowledgment is at the port, and one
more when the table read is repeated.

=======  ===============================================================
Cycle    Work
=======  ===============================================================
1        acknowledgment register at the south edge
2        acceptance test, awaiting bit cleared, table read issued
3        table record out, bank computed, crossbar request
4        crossbar register at the bank, taken or refused
5        L: update-queue lookup, or SRAM read on a miss
6        D: SRAM data out
7        X: forward-compare, decrement, zero test
8        WAKE in the bank's event register
9        index match, entry decides its head
10       ready entry selected
11       head word into the issue output buffer
12       ``iss_valid``
=======  ===============================================================

An acknowledgment that cannot enter its lane sets its tag's pending bit.
The lane picks a pending tag whenever its cycle-2 stage is free. A read
that meets a table write to the same word in the same cycle is repeated in
the next cycle, because the register file gives no read data for that case.
A lane requests the crossbar only while it holds a completion reservation.
A request that loses the crossbar arbitration, or that its bank does not
take at cycle 4, sets the pending bit again and returns the reservation.
The bank's acceptance at cycle 4 is the commit point: from there the
acknowledgment is applied once and its completion event is produced once.

4.3 Issue path
--------------

The issue queue holds 16 slots in acceptance order. A slot is decided by
its bank: issue, with the epoch, or held. The queue's head slot issues if
decided for issue, and is skipped once the scoreboard has copied a held
slot's word. A woken head takes the output buffer ahead of the queue. The
output buffer holds two words. When a word is transferred on the issue
link, its record (target, epoch, class, issue time) is written into the
table and its tag's awaiting bit is set.

5 Flow control and throughput
=============================

Backpressure enters only at the command link. Entries, descriptor slots,
issue-queue slots and bank input credits are reserved at acceptance, so no
unit downstream of the classifier waits for space that only later commands
could free. Acknowledgments are never refused at the port. Completion
backpressure stops the lanes, whose pending bits hold the work.

With random targets, ``iss_ready`` and ``cpl_ready`` high and tags free, one
command is accepted in every cycle. The testbench's workload prints the
figure ``ops_per_kcycle``. The bound is 1,000.

6 Clocks, resets and crossings
==============================

Every flop is reset synchronously. Each reset input passes a two-flop
synchronizer in its own domain, ``u_rst_sync`` on ``clk`` and
``u_apb_rst_sync`` on ``apb_pclk``. The synchronizers have no reset of their
own, so assertion and release both pass the two stages. The edges are
counted from the first rising edge that samples the input low, or high for
the release, and are listed in the table below. The flops take their reset
values at edge 3, so the unit still takes and drives transfers at edges 1
to 3.

======  ========================================  ========================================
Edge    After the reset input falls               After the reset input rises
======  ========================================  ========================================
1       first stage low, unit in operation        first stage high, unit held in reset
2       second stage low, unit in operation       second stage high, unit held in reset
3       every reset flop takes its reset value    first edge of operation
======  ========================================  ========================================

A reset input must stay low for at least two cycles of its clock, so that
one edge samples it cleanly, and the clock must run while it is low. After
the core reset the banks clear their SRAMs at edges 3 to 258 after the
release, and ``cmd_ready`` is first high at edge 260. The ports around both
resets are given in *Memory-Ordering Unit: Interface*, section 7.

The APB crossing is a four-phase handshake of one request level and one
acknowledge level, each synchronized by two flops, with the address, data
and write bit held stable under the request and the read data and error
held stable under the acknowledge. The core's ready level, low during reset
and the clear, is synchronized into the APB domain. The core reset clears
the request synchronizer and the core's read data and error, and the APB
reset clears the acknowledge and ready synchronizers. A core reset that acts
after the core has served an access, but before the APB side has taken the
result, therefore ends that access with data 0 and possibly no error. After
an APB reset the ready level takes two more edges to cross, so an access in
the first APB cycle after the release ends with an error. The SDC bounds
every crossing with a maximum delay of 1.25 ns and cuts its hold check.

Register groups of four bits or more that share a load enable are clocked
through an integrated clock gate (``ICGx2_ASAP7_75t_L``), which synthesis
infers from the RTL's enables. Every flop is reset synchronously, so the
enable of a register with a reset already holds the synchronized reset,
and the register is clocked while the reset is asserted. Below four bits a
gate and its padding cost more area than the enable multiplexers that it
replaces. Each gate's test enable is connected to ``scan_en``, so every
flop is clocked in shift. The registers that stay on the free clock are
listed below.

=====================================  ==================================================
Registers                              Reason
=====================================  ==================================================
``u_apb`` (all)                        APB side of the crossing: held address, data and
                                       write bit, captured read data and error
``u_regs`` read data, error and stop   core side of the crossing, loaded under the
                                       synchronized request
Synchronizer stages (``*_sync``)       must sample every edge, and have no enable
Groups under four bits                 per-tag awaiting and pending bits, crossbar
                                       registers, the time counter
=====================================  ==================================================

The crossing bounds ignore clock latency, so a gate on a crossing register
would add time that the bound does not see. The ``apb_pclk`` domain
therefore has no clock gate.

Each SRAM clock pin is driven by a clock gate of its own wrapper
(``mou_clock_gate``, the kit's ``ICGx2_ASAP7_75t_L`` in synthesis), whose
enable is the macro's own access enable. The macro therefore sees a rising
edge in exactly the cycles in which it is enabled, and its read data hold
in every other cycle, as they did with the enable low. The gates are listed
below. Up to release 1.3 the SRAM clocks ran free, and the clock check held
every SRAM clock pin off any gate. The SRAM views charge 1.345 pJ on each
edge of a clock pin, enabled or not, which came to 2.15 mW a pin at
800 MHz, so from release 1.4 the check requires instead that every SRAM
clock pin sits behind its own wrapper's gate, which itself sits on the free
clock behind no other gate.

========================================  =================================  =====
Gate                                      Enable                             Count
========================================  =================================  =====
``g_bank[n].u_bank.u_ram.u_clock``        counter clear, L read, write-back  16
``u_table.g_ram[n].u_ram.u_read_clock``   lane n's table read                4
``u_table.g_ram[n].u_ram.u_write_clock``  table write of lane n's tags       4
``u_desc.g_ram[k].u_ram.u_clock``         descriptor write or read           2
========================================  =================================  =====

The enables are not ORed with the reset, because the SRAMs have no reset.
The gates' test enables are tied low in the RTL and joined to ``scan_en``
when the scan flops are swapped in, as for every other gate.

7 Floorplan
===========

The outline is an L. Its bounding rectangle is 1.5 times as wide as it is
high, and its north-east quarter is cut out for the transmit scheduler and
blocked on every layer. The outline was derived once, from the gated
netlist of the frozen RTL, and is pinned in the flow's settings, so that
later netlist changes move neither the outline, the notch nor a pin. The
derivation (``make outline``) counts the cell area of the synthesized
netlist with every flop at the size of its scan twin, and finds the
smallest bounding rectangle of aspect ratio 1.5 whose free area, after the
macros, their 2 um halos and the notch, holds that cell area at the
starting utilization of 52%. It gives the figures below, which the
floorplan takes as given.

=================================  ============================================
Item                               Value
=================================  ============================================
Cell area with scan flops          19,085 um2
Free area                          36,803 um2
Starting utilization               51.9%
Die (bounding rectangle)           (0, 0) to (321.192, 214.380) um
Bounding rectangle area            68,857 um2
Notch cut from the die             (160.596, 107.190) to (321.192, 214.380) um,
                                   160.596 x 107.190 um
Die area of the L                  51,643 um2
Core (bounding rectangle)          (1.080, 1.080) to (320.112, 213.300) um
=================================  ============================================

The floorplan check reports the starting utilization of the synthesized
netlist in the pinned outline and fails outside 0.52 +/- 0.02. A netlist
that leaves that band needs a new outline, which then goes to chip
integration as a change.

The macros stand at the outer edges, upright, with their pins on M4 on
their west or, mirrored, east edge, each facing a channel that leads to its
logic. Eight counter-bank SRAMs stand along the north edge of the NW
quarter and eight along the south edge of the SE quarter, the four table
register files on the south edge between SW and SE beside the
acknowledgment pins, and the two descriptor SRAMs on the west edge of the
SW quarter. The scoreboard, crossbar and issue logic fill the middle
around the inner corner. Pins are placed by the edges that the
*Memory-Ordering Unit: Integration Notes* give.

The power grid has M1 and M2 rails, M5 and M6 straps every 4.32 um, M5
straps over the SRAMs to join their M4 supply pins, one-track M7 straps
every 4.096 um, and 0.8 um M8 and M9 straps every 8.64 um, with the supply
pins on M9. M7 straps can't be wider, because a wider strap needs more
spacing than the room between two reserved tracks, so the M8 and M9 pitch
sets the static drop (run 09: 4.2% at 17.28 um, 1.5% at 8.64 um). The three manufacturability rules are generated from
the kit: clock trunks on M5 and M6, one site of padding on each side of
every flop, clock gate and cell with four or more signal pins, and every
fourth M7 track blocked for signals. The M7 supply straps stand midway
between two reserved tracks, and the power-grid stage stops if any supply
shape reaches a reserved track.

7.1 Spare cells
---------------

Both grades carry spare cells, so that a functional change after tape-out
can be made in metal only, with the base layers of the released layout
unchanged. The spares stand in islands, which the flow places by query
after global placement and fixes before the chains are stitched.

The mix of an island follows the gate profile of the synthesized netlist
(101,465 cells). Its cells are counted by family below. Each family gets
its share of 24 cells, rounded, and a family above 1% of the netlist gets
at least one. Each family is represented by its most frequent function,
at drive 2 so that a spare can drive the wire to the logic it joins, and
the flops by the netlist's own scan flop.

======================  ========  =======  ==========  ======================
Family                  Cells     Share    Per island  Spare cell
======================  ========  =======  ==========  ======================
Flops                   30,972    30.5%    7           ``SDFHx1``
Inverters, buffers      15,313    15.1%    4           ``INVx2``
And-or (AO, AOI)        15,355    15.1%    4           ``AO32x2``
Or-and (OA, OAI)        16,881    16.6%    4           ``OA332x2``
And, nand               11,396    11.2%    3           ``AND2x2``
Or, nor                 7,469     7.4%     2           ``OR2x2``
Exclusive or            1,131     1.1%     1           ``XOR2x2``
Clock gates             2,124     2.1%     none
Adders, majority        820       0.8%     none
======================  ========  =======  ==========  ======================

A clock gate is left out, because a spare gate would have to sit in the
clock tree. A change that needs a new enable puts a spare AO32 in front of
a flop's D pin as a hold multiplexer instead. Every island also holds one
``TIEHIx1`` with its output open, for a change that needs a constant one.

The islands are spaced by the wire that a change can take at SS. A change
that puts a spare gate into an existing path adds the gate and a detour
of length d to the island and back. The wire to the island is driven by
the path's own cell, which in this netlist is most often of drive 1
(5.4 ps per fF at SS, rising), and the wire back by the spare (2.8 ps per
fF). With the kit's signal-wire estimate (32.3 ohm and 0.173 fF per um),
the detour costs 1.43 d + 0.0056 d squared ps (d in um), and the gate
about 35 ps. The path must keep its slack after a 5% late derate and 10%
for the slower edges. In the routed layouts of runs 16 and 19, 99% of the
endpoints at SS have more than 164.9 ps (800 MHz) and 128.1 ps (900 MHz)
of setup slack. At 128 ps the detour may reach d = 45.2 um, so every point
of the placement region of both arms must lie within 45 um (Manhattan) of
the centre of an island.

The islands are placed in two steps. Each unit first gets one island at
the median of its cells' places after global placement, moved to the
nearest place where the island fits. That gives the islands below, 28 in
all.

================  =============================  ==========================
Islands           Units                          Where they fall
================  =============================  ==========================
``bank0`` to      counter banks 0 to 15          beside their SRAMs on both
``bank15``                                       arms
``lane0`` to      acknowledgment lanes           by the south pins
``lane3``
``crossbar``      crossbar                       by the south pins
``table``         outstanding-operation table    south centre
``scoreboard``    wakeup scoreboard              around the inner corner
``completion``    completion queue               by the notch
``classifier``    classifier                     by the north pins
``registers``     registers and APB bridge       by the west pins
``descriptors``   held-descriptor store          west edge
``issue``         issue queue                    by the notch
================  =============================  ==========================

Cover islands (``cover0`` and up) are then added at the point of the
placement region farthest from every island, until no point is more than
45 um from one. Cover islands hold no flops. A flop belongs to a unit's
registers, so the unit islands carry them, and a cover island in a channel
between SRAMs lies where the clock tree builder cannot balance a leaf (a
trial layout of the 900 MHz grade clocked such flops at 357.8 ps at SS).

The cells of an island stand fixed on legal sites, with one free site of
its own on each side of every spare, so two neighbours stand two sites
apart. That meets the padding rule for the flops and the cells with four or
more signal pins, and the legalizer, which counts a padded cell's padding
against its neighbour's, accepts it. Every input of a spare gate and
the D pin of a spare flop is tied low through a ``TIELOx1`` of its own in
the same island, and every output is left open. A unit island thus has 25
spares, 1 ``TIEHIx1`` and 25 tie cells, 51 cells and 5.74 um2 in all, and
a cover island 18 gates, 1 ``TIEHIx1`` and 18 tie cells, 37 cells and
2.88 um2. An island is packed six rows high, or taller and narrower where
only a channel between SRAMs lies near enough.

The spare flops hang on the ungated core clock, so the clock tree builder
balances them with the other flops, and a change that uses one rewires
only its D and QN pins. Two flops of the ``registers`` island hang on
``apb_pclk`` instead, for a change on the APB side, and join chain 7. The
spare flops stand in the scan chains like every other flop, so the
full-scan target still covers every flop and a spare's scan path is
tested before it is used. Its D pin is tied low, so a fault on the data
leg of its scan multiplexer shows only once it is used. Their clock pins
add to the tree's load and power, and their chain order follows the
stitching by location.

A spare is named ``spare_ISLAND_FUNCTION_K`` (for example
``spare_bank3_ao32_1``), with the function in lower case (``sdfh``,
``inv``, ``ao32``, ``oa332``, ``and2``, ``or2``, ``xor2``, ``tiehi``).
Its inputs are on the net ``spare_ISLAND_FUNCTION_K_low``, whose driver
is its tie cell. The tie cells are numbered over the island
(``spare_ISLAND_tielo_K``), so their numbers do not follow the spares'.
A spare is free while its inputs are on its own tie net. The QN pin of a
spare flop drives its chain, so a free flop is told by its D pin alone.
A change script finds the nearest free spare of a function by name and
place.

The spare gates, the tie cells and the tie nets are marked dont_touch, so
the flow's repairs leave them alone, and a change script must clear that
mark on what it rewires. The spare flops are fixed but not dont_touch,
because the scan stitch and the clock tree builder connect their pins.

8 Timing
========

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets and 10% on the SRAMs, whose views are typical only. The
port budgets and uncertainties are those of the locked limits, counted from
the mean clock arrival. The critical paths of the design are the X stage
of the counter banks, the table read into the lanes' crossbar request, and
the scoreboard's selection into the issue output buffer. At placement of
run 07 the worst setup slack at SS was +98 ps against a limit of -62 ps
(5% of the period) for the trial netlist.

The SRAM views give a flat hold requirement of 50 ps at every corner, from
a typical characterization. The kit's own flops need up to 9.7 ps more
hold at FF than at TT at some points of their tables (7.6 ps on the data
pin of ``DFFHQNx1``, 9.7 ps on the pins of the ``SDFH`` scan flops), so an
SRAM characterized at FF could need about 10 ps more than its view says.
The constraints therefore raise the hold uncertainty at every SRAM clock
pin from 8 ps to 18 ps, in layout and in sign-off alike. An uncertainty set
on a pin replaces the clock's at that pin, so those pins are given the
clock's setup uncertainty of 35 ps as well.

On top of that, hold is repaired after the clock tree with a general
margin of 14 ps. The extraction after routing reads hold on short paths at
FF up to 9 ps worse than the router's estimate (runs 11 and 12), and the
repair stage after routing keeps 5 ps in hand, so 14 ps is what the first
repair must leave for the second to have little to do. The repair stage
after routing extracts the block, mends slew, load, setup and hold on the
extracted parasitics, and routes the changed nets again.

The scan chains are stitched by location before the tree exists, so
consecutive flops of a chain often hang on different leaves of the tree,
or on different clock gates, and the capture flop's clock can arrive after
the launch flop's. The clock-tree stage therefore orders each chain again
once the tree stands: flops that share a leaf net follow each other, in
order of location, and the leaves follow each other in order of falling
clock arrival, so that each hop between leaves captures on a clock that
arrives no later than the launch clock. The chains keep their flops, their
lengths and their ports. In run 16 the tree stage then added 5,509 hold
buffers, 1,134 of them on scan paths; a trial of the same gated netlist
without the reordering took 20,661, 16,603 of them on scan paths. The
price is longer scan wiring: the chains' summed length grew from 62,198 um
to 91,830 um as the reordering measured it.

9 Size and verification
=======================

The plan's estimate of 50,000 cells was made before the first synthesis.
It counted about one logic cell for each flop, and a register bit as one
cell. In this kit a register bit with a load enable and no clock gate
costs a flop, an inverter and a multiplexer, because the flops have only
an inverted output and no enable, and the wide selects and enables of the
scoreboard, the descriptor links and the banks need buffer trees of their
own. ``WAKEUP_ENTRIES`` is 48, the lowest value that the requirements
accept, and no function can go, so the planned size is corrected from the
synthesized netlist of the frozen RTL with clock gates. The cells and
flops of each unit are given below, without clock gates (run 12) and with
them.

==================  ==========  ==========  ==========  ==========  ==========
Unit                Cells,      Cells,      Flops       Flops       Clock
                    ungated     gated                   behind a    gates
                                                        gate
==================  ==========  ==========  ==========  ==========  ==========
``g_bank``          38,567      27,727      9,152       8,426       730
``u_sb``            34,792      21,515      8,307       7,488       601
``u_desc``          17,616      8,663       5,145       4,617       513
``g_lane``          12,862      13,536      2,224       16          2
``u_issue``         12,516      8,702       2,412       2,310       163
``u_cls``           6,492       7,424       1,400       256         18
``u_cpl``           4,040       2,342       1,156       1,088       85
``u_xbar``          2,803       2,764       808         0           0
``u_regs``          1,248       1,344       261         128         12
``u_apb``           140         130         49          0           0
``u_table``         40          40          4           0           0
Top level           8,234       7,281       43          0           0
Synchronizers       18          18          10          0           0
Total               139,368     101,486     30,971      24,329      2,124
==================  ==========  ==========  ==========  ==========  ==========

Behind a gate a register bit costs its flop, an inverter where the
inverted output must be restored, and a share of one gate for every 11.5
bits on average. The corrected plan is 101,486 synthesized cells, of which
15,314 are buffers and inverters that synthesis adds for fanout. The
acknowledgment lanes keep their per-tag pending and awaiting bits without
gates, because each bit is set and cleared alone.

The protocol is model-checked as *Memory-Ordering Unit: Model Checking*
describes. The testbench, its runs and their results are described in
*Memory-Ordering Unit: Verification*.

10 RTL freeze
=============

The RTL is frozen as it stands at commit 950ed08, where it last changed in
675f170. Its first whole sign-off run is recorded as run 10, the last run
of the ungated flow as run 12, the first whole sign-off of the gated flow
as run 15, and the sign-off of release 1.0, at ec2b0dd, as run 16. The
900 MHz grade of section 11 and release 1.1, at cc91ef0, are recorded as
runs 17 to 19, and release 1.2 of section 12, at 833a8f0, as runs 20 and
21. The clock gates are inferred by synthesis from the registers' load enables, so
they changed no RTL. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and is recorded in a run
record. Coverage is part of CI from this commit on.

11 900 MHz grade
================

The 900 MHz grade is the block of release 1.0 closed with ``clk`` at
1.111 ns. It keeps the frozen RTL, the outline, the pins, the macro places,
the manufacturability rules and the scan chains. Its limits differ from
those of section 8 only in the core clock and in the figures that follow
from it, which are listed below. The grade is built by ``make GRADE=900``
in a build folder of its own, and ``make`` without the setting still builds
the 800 MHz block.

============================  ===============  ==========================
Item                          800 MHz          900 MHz
============================  ===============  ==========================
``clk`` period                1.250 ns         1.111 ns
Command, link ready inputs    500 ps           444.4 ps (40% of period)
Acknowledgment inputs         650 ps           577.7 ps (52%)
Issue, completion outputs     440 ps           391.1 ps (35.2%)
Crossing and reset bound      1.250 ns         1.111 ns
Macro power at full load      1.5, 1.5, 4 mW   1.6875, 1.6875, 4.5 mW
============================  ===============  ==========================

11.1 Paths at 1.111 ns
----------------------

A path between registers loses 139 ps with the period. Because the port
budgets shrink with it, a path from a command or link input loses 83.3 ps,
one from an acknowledgment input 66.6 ps and one to an output 90.1 ps. The
classes below are those whose slack at SS in the sign-off of run 16 is
under that loss, or within 15 ps of it. The last two columns come from
timing the routed layout of run 16 under the grade's constraints with the
layout tool's own parasitics (run 17). That layout meets setup down to a
period of 1.174 ns, and its worst slack at 1.111 ns is -63.4 ps.

===========================================  =====  ========  ========  =========  ========
Class (launch into capture)                  Ends   Run 16    Short by  Run 17     Clock
                                                    slack               slack      skew
===========================================  =====  ========  ========  =========  ========
Bank completion event into                   42     +105.9    33.2      -63.4      -30.3
``u_cpl.stage_info``
Table read into ``g_lane[*].owed``           12     +96.3     42.7      -54.9      -50.8
Table read into ``g_lane[*].pending``        800    +111.6    27.4      -39.5      -60.7
``u_sb.select`` into itself                  20     +135.4    3.6       -17.4      -8.0
``cmd_data`` into ``u_cls.cmd_ready``        1      +75.6     7.7       -11.7      -38.6
Lanes' pick logic (``pick_index``)           7      +150.4    none      -11.6      -0.2
Event counters (``u_regs.*_count``)          7      +142.0    none      -7.4       -7.8
Banks' X stage into the bank clock gate      14     +143.0    none      met        
===========================================  =====  ========  ========  =========  ========

Slacks and skews are in picoseconds at SS. A negative skew means that the
capture clock arrives before the launch clock.

11.2 Closure plan
-----------------

The table read paths lose 51 to 65 ps to clock skew. Each SRAM hangs on a
leaf buffer of its own beside a register leaf, and its clock pin arrives
25 to 35 ps after the flops, so the SRAM sets the block's insertion
(338.2 ps at SS in run 16). For the grade, each SRAM's buffer is driven
from one level higher in the tree (``SRAM_CLOCK_LEVELS``), which brings
its clock about one buffer stage earlier. That time is added to the read
paths and to hold at the SRAM inputs, where the worst hold of release 1.0
lies (+9.1 ps at FF), and taken from setup at the SRAM inputs. At
1.111 ns those have 115 ps (table read enable) and 81 ps (bank write data)
left before the change. Insertion is then set by the flops, and must stay
at most 350 ps with a skew of at most 80 ps.

On the command link, ``cmd_data`` drives an inverter whose output goes
both to the skid register and to the tag-busy decode in front of
``cmd_ready``. The skid register captures straight from the port with a
minimum input delay of 0, so it needs hold delay at FF, and the repair
after the tree put three buffers (71 ps at SS) ahead of the shared
inverter, where they also delay the decode. The grade's tree stage gives
every register that captures from an input port its own buffer on the
shared net before hold is repaired, so that the repair's delay stays on
the register's branch. The decode then gets that time back.

The completion event crosses the die from a bank to ``u_cpl`` through 38
gates, most of them SLVT already at 800 MHz, and loses 30 ps to skew.
Setup repair at the grade's period, on the tree's skew and the gates'
sizes, is the means for it and for the scoreboard selection, the pick
logic, the counters and the X stage. SLVT is used where these paths need
it, never by a blanket swap, and its share (at most 35% of cells) is
counted by the project's own cell count. Each idea is judged at the tree
stage or at global routing before the block is routed and signed off.

If three recorded attempts leave a class failing, it is listed as pending
with its best figure. The RTL is not changed for the grade.

11.3 Result
-----------

The first layout of the grade met every class (run 18), and its whole
sign-off from a clean checkout passed (run 19). Its figures are given
below against those of release 1.0's layout, whose slack at 1.111 ns is
that of run 17 and whose other figures are those of run 16.

===========================================  ==========  ==========
Figure                                       1.0 layout  Run 19
===========================================  ==========  ==========
Worst setup slack, func SS                   -63.4 ps    +38.7 ps
Worst hold slack, func FF                                +10.3 ps
Clock insertion and skew at SS               338.2 ps,   317.1 ps,
                                             67.3 ps     49.9 ps
Hold buffers of the tree stage               5,509       4,663
SLVT share of the routed netlist             2.1%        1.4%
===========================================  ==========  ==========

The worst setup path is still the command port's, from ``cmd_data`` into
``cmd_ready``, now without hold buffers. No class needed SLVT beyond what
setup repair chose, and no RTL change.

12 Release 1.2
==============

Release 1.2 makes both grades ready for a change in metal only and gives
the 800 MHz block the fixes that the 900 MHz grade proved in section 11.
The RTL, the testbench, the outline, the pins, the macro places, the
manufacturability rules and the chains are unchanged, and no limit or
target of sections 8 and 11 is relaxed. It adds the following:

* spare cells in both grades, as section 7.1 plans them;
* each SRAM's clock buffer one tree level higher (``SRAM_CLOCK_LEVELS``)
  and the port-captured registers split off shared nets before hold
  repair (``PORT_CAPTURE_BUFFER``), now at 800 MHz as well;
* a clock tree of SLVT buffers in both grades, which the spares made
  necessary (section 12.2);
* hold repair kept off the nets on paths from the command port into the
  register of ``cmd_ready`` (``HOLD_KEEP_OFF``, section 12.3);
* one set of constraint files per mode, in which each grade's period and
  port budgets are a row of one table, picked by the grade;
* hand-off views that carry the L as their outline.

12.1 Targets
------------

The targets of the release at SS, beyond those of section 8, are listed
below.

==========================================  ==================================
Target                                      Limit
==========================================  ==================================
Clock insertion and skew at 800 MHz         about those of the grade in run 19
                                            (317 ps and 50 ps)
Timing model's rising-edge insertion at     at most 350 ps, in both grades
80 ps of input slew, with a 5% late derate
Hold buffers on the path from ``cmd_data``  none
into the register of ``cmd_ready``
Path classes of section 11.1 at 800 MHz     any move of more than 10 ps
                                            against run 16 named with its
                                            cause in the run record
==========================================  ==================================

12.2 Clock tree with spares
---------------------------

The spare flops add 196 sinks to the tree of ``clk``, many of them in
cover islands in the channels between SRAMs, away from the logic. In the
trial layouts before release 1.2, with LVT clock buffers, insertion at SS
rose from 323.1 ps without spares to 344.4 ps with them, and the timing
model's rising edge at 80 ps of slew would have read about 365 ps with the
derate. The tree is therefore built of SLVT buffers (``CTS_BUFFERS``),
whose share of the routed netlist stays far below the 35% limit, and cover
islands hold no flops, since a flop in a 2 um channel between two SRAMs was
clocked at 357.8 ps. No SRAM hangs on a leaf that drives only spare flops.

12.3 Hold repair off the ``cmd_ready`` path
-------------------------------------------

With the port-capture split alone, the 800 MHz layout of 8a9d002 still
held six hold buffers on paths from ``cmd_data`` into the register of
``cmd_ready``: four on port nets, ahead of both the skid registers and the
tag decode, and two inside the decode. Hold repair may put its delay on
any net of a violating path that has setup slack to spare, and a buffer
on a port net delays every load of the port. Setup repair also mends hold
on the way, and put one of the four there before the split was made. The
skid registers of ``cmd_data[17]`` stood three inverters behind the port,
where the split, which followed two, did not reach them.

The flow therefore marks the nets on paths from the ports of
``PORT_CAPTURE_PORTS`` into the registers of ``HOLD_KEEP_OFF``
(``u_cls.cmd_ready*``) dont_touch while hold is repaired, in the tree and
routing stages, and takes out the hold buffers that setup repair put on
them before that. The split follows chains of buffers and inverters five
deep. Hold repair then delays only the capturing registers' own branches.
The own check ``make port-path-holds`` fails on any hold buffer on those
paths in the routed layout. On the layout of 8a9d002 it fails with the
six.

12.4 Result
-----------

The result is recorded as run 21 (*Run 21: release 1.2*), against
release 1.0 (run 16) for the 800 MHz block and release 1.1 (run 19) for
the grade. The figures at SS are given below.

==========================================  =========  =========  =========  =========
Figure                                      800 MHz,   800 MHz,   900 MHz,   900 MHz,
                                            run 16     run 21     run 19     run 21
==========================================  =========  =========  =========  =========
Clock insertion                             338.2 ps   282.3 ps   317.1 ps   294.5 ps
Clock skew                                  67.3 ps    59.1 ps    49.9 ps    55.1 ps
Model rising edge at 80 ps, times 1.05      358.0 ps   298.0 ps   338.5 ps   308.6 ps
Hold buffers of the tree stage              5,509      4,382      4,663      4,756
Hold buffers on the ``cmd_ready`` path      3          0          0          0
==========================================  =========  =========  =========  =========

Insertion at 800 MHz came out 35 ps below the grade's run 19 figure, with
the SLVT tree, and skew 9 ps above it, set by the free flops of
``u_regs`` at the west edge. Both are inside their limits with 68 ps and
21 ps to spare. The worst setup path of the 800 MHz block is still the
command port's, from ``cmd_data[17]`` into ``cmd_ready``, with +79.4 ps at
SS in sign-off (+75.6 ps in run 16), now with no hold buffer on it.

The path classes of section 11.1 at 800 MHz were timed on the routed
layouts of release 1.0 and release 1.2 in the same way, with the flow's
own extraction, and are listed below with their worst slack at SS. The
run record names the cause of each move of more than 10 ps.

===========================================  ===========  ===========  ========
Class (launch into capture)                  Release 1.0  Release 1.2  Change
===========================================  ===========  ===========  ========
Bank completion event into                   +75.6        +155.7       +80.1
``u_cpl.stage_info``
Table read into ``g_lane[*].owed``           +84.1        +98.3        +14.2
Table read into ``g_lane[*].pending``        +99.5        +138.9       +39.4
``u_sb.select`` into itself                  +121.6       +206.6       +85.0
``cmd_data`` into ``u_cls.cmd_ready``        +71.7        +69.9        -1.8
Lanes' pick logic (``pick_index``)           +127.4       +95.7        -31.7
Event counters (``u_regs.*_count``)          +131.7       +132.7       +1.0
Banks' X stage into the bank clock gate      +141.4       +135.5       -5.9
===========================================  ===========  ===========  ========

Slacks are in picoseconds at SS. The table read classes gained what the
SRAM clock level gave them (13 and 24 ps of skew), the completion event and
the scoreboard selection gained from the smaller tree and shorter paths in
the new placement, and the pick logic lost 32 ps of data delay and keeps
+95.7 ps.

The grade's first sign-off of release 1.2, at fd674ad, failed hold by up
to 4.1 ps at FF on registers that capture from ports, where sign-off read
up to 9.2 ps below the flow's own extraction. The grade's repair on
extracted parasitics therefore keeps the 14 ps hold margin of the tree and
routing stages (``ECO_HOLD_MARGIN``, 833a8f0), and its sign-off passed with
+3.3 ps at SS and +4.3 ps at FF. The 800 MHz block keeps 5 ps, with
+3.8 ps at FF in sign-off.

13 Revision B
=============

Revision B changes two behaviours of release 1.2 and is made in metal only
on both released layouts, with the spare cells of section 7.1. The base
layers of both grades are those of release 1.2, and the changed wiring
stays on M1 to M4 and their vias, so that the masks of M5 to M9 are
reused. The RTL, testbench, constraints and flow scripts of release 1.2 are
kept as they are, so that the flow still rebuilds the release 1.2 database,
and the change is a patch and a scripted stage on that database.

13.1 Changes
------------

The two changes are listed below.

=========================================  ==========================================  ==========================================
Item                                       Release 1.2                                 Revision B
=========================================  ==========================================  ==========================================
Acknowledgment that arrives during the     dropped and counted in ACK_DROP             dropped and not counted, as in reset
counter clear after a core reset
ID register                                ``0x4D4F5501``                              ``0x4D4F5502``
=========================================  ==========================================  ==========================================

Acknowledgments of operations issued before a core reset still arrive
during the clear, so in release 1.2 ACK_DROP is seldom 0 after a reset, and
software cannot use it as a health check. An acknowledgment sampled at
edge 258 after the release or later, when ``init_done`` is high, is counted
as before. One of an operation issued before the reset that arrives after
the clear is still counted, because it cannot be told from a fault.

In the RTL, each acknowledgment lane's drop pulse is qualified by the
global ``init_done``, and the package's ``ID_VALUE`` is changed. The
patches are kept in ``eco/``, and the flow applies them to a copy of the
sources, so the release 1.2 sources stay as they are.

13.2 Netlist change
-------------------

No tool computes a functional patch, so the change is written for the
registers whose next state changes, and is found in each grade's netlist
by function, not by name, because the two grades were synthesized
separately and their gate names differ. Net functions are found by
simulating the combinational logic from the registers' outputs with random
values, and comparing each net's values with the target function.

==========================  ==========================================  ==========================================
Register                    New next state                              Spares
==========================  ==========================================  ==========================================
``g_lane[n].drop_pulse``    old next state AND ``init_done``            one AND2 per lane, nearest to the register
``u_regs.rdata[0]``         old next state XOR ``read_id``              one XOR2
``u_regs.rdata[1]``         old next state OR ``read_id``               one OR2
(new net ``read_id``)       two nets whose AND is an ID read served     one AND2
                            out of reset: ``addr_held`` 0x000, a
                            served request, no write, no core reset
==========================  ==========================================  ==========================================

``read_id`` is high exactly when an ID read loads its data. The release
1.2 ID loads 1 into bit 0 and 0 into bit 1 then, so the XOR clears bit 0
and the OR sets bit 1, and every other load, hold and reset is unchanged.
The script checks both implications on every vector. The two terms of
``read_id`` are found as any pair of nets of the read data cone whose AND
it is, because the 900 MHz netlist has no single net for address 0x000.

A drop pulse's register is not always driven by a net that can be routed
again on M1 to M4, so the cut is made on its D net or on the first net
behind its inverters and buffers that is wired on M1 to M4 alone, or on an
input of the gate that drives that chain. A cut of the pulse's polarity
takes an AND2 with ``init_done``, one of the other polarity an OR2 with its
complement. No local copy of ``init_done`` exists, so each lane taps a
copy of the global net, which is wired up to M7.

Nets are chosen on two sets of 4,096 random vectors, one weighted towards
ID reads and the end of the clear and one uniform, and must match on both.
The choice rests on these vectors alone, so the changed netlist of each
grade is proved equal to the patched RTL before it is signed off.

A spare is free while its inputs are on its own tie net. The change takes
the nearest free spare of the needed function, takes its inputs off the
tie net, removes that net and leaves its tie cell with the output open,
and clears ``dont_touch`` on what it rewires. Only the nets whose pins
change get new wiring, on M2 to M4 with their pins on M1, in a session in
which every other net is held as fixed special wiring. A net that loses a
pin is routed again whole. A net that only gains a pin keeps its wiring,
and a branch is routed from the new pin to the nearest of its segments on
M2 to M4 at least 0.4 um long, which stands in for it as a pin. The new
wiring is then joined to the release 1.2 layout. No cell is added, moved
or resized, and fill stays where it is.

13.3 Timing
-----------

The change is timed on sign-off's own extracted parasitics of the base.
A drop pulse's next state gains an AND2 and the wire to it, on a path
with setup to spare, and only gains hold. The ID read paths are on the
APB crossing, loaded under the synchronized request. Hold cannot be
repaired in metal only, because no buffer can be added, so the change
keeps off the registers that capture from ports, whose hold at FF is thin
(section 12.4).

13.4 Result
-----------

The result is recorded as run 22 (*Run 22: release 1.3*). Each grade
takes seven spares, and sign-off's frozen check finds no change to the base
layers, pins, outline, ports, clock tree or the layers from V4 up. The
figures of sign-off are given below against release 1.2.

=====================================  ============  ============  ============  ============
Figure                                 800 MHz, 1.2  800 MHz, B    900 MHz, 1.2  900 MHz, B
=====================================  ============  ============  ============  ============
Setup slack at SS                      +79.4 ps      +76.4 ps      +96.6 ps      +96.6 ps
Hold slack at FF                       +3.8 ps       +3.8 ps       +4.3 ps       +5.1 ps
Cells added, moved, resized            none          0, 0, 0       none          0, 0, 0
Nets rerouted                          none          24            none          24
New wire on M2 to M4                   none          317 um        none          245 um
=====================================  ============  ============  ============  ============

The first sign-off of each grade failed once, on the fillers' supply pins
at 800 MHz and on the ID read's decode at 900 MHz. Both causes were in the
change's scripts and are mended there (run 22, sections 3 and 4).

14 Release 1.4
==============

Release 1.4 is a full-layer revision that carries revision B in its RTL
and recovers power. Its function at every port and register is that of
release 1.3, and its outline, pins, pin order, reserved tracks and abstract
are those of release 1.3, which the view check compares. It adds the
following:

* every SRAM clock behind a clock gate of its own wrapper (section 6), so
  a macro is clocked only in the cycles that access it;
* a clock plan that sets each SRAM's gates beside its clock pin and hangs
  them on the register tree (section 14.1);
* hold repair that times the ports from each corner's own reference, as
  sign-off does (section 14.3);
* power at the workload of at most 80% of release 1.3's, and hold of at
  least 5 ps at SS and FF, both as goals of sign-off in both grades.

14.1 Clock plan
---------------

The tree builder would give the SRAM gates a tree of their own, clocked
well before the flops, as it did the SRAM pins before. The gates' clock
inputs are therefore taken off the clock before the tree is built, and
each gate is set 3 um beside its SRAM's clock pin, so that the gated net
is a few microns long. After the tree is built, each SRAM's gates get a
leaf buffer of their own, driven one tree level above the net that drives
the nearest register leaf (``SRAM_CLOCK_LEVELS``), as the SRAM pins were
before. The leaf is taken from the free tree only, so no SRAM gate can sit
behind a register group's gate. The synthesized gate gave 199 ps of slew
into the pin's 25 fF at SS and put the SRAM pins 65 ps after the latest
flop (skew 107.6 ps in the first trial layout), so the flow sizes each SRAM
gate to ``ICGx8DC_ASAP7_75t_SL`` (``SRAM_CLOCK_GATE``). The SRAM pins then
arrive within the flops' spread.

14.2 Power
----------

Power is sign-off's figure at the testbench workload, at TT, with the
activity of the workload run on the routed netlist. It includes the power
that the specification states for each macro at full load (38.0 mW at
800 MHz, 42.75 mW at 900 MHz), which no change of the design can move.
``make power-classes`` splits the rest by class from sign-off's instance
report. A macro clock pin costs 1.345 pJ on each edge, so at 800 MHz a
free-running pin costs 2.15 mW and a gated one that share of it that its
macro is accessed.

14.3 Hold on port-captured registers
------------------------------------

Port budgets count from the mean clock arrival, and sign-off times each
corner alone with the register nearest that corner's mean as the ports'
reference, picked on extracted wires. The flow holds one reference for all
its corners, picked when the constraints are read, before any wires. On
release 1.3 this made the flow read hold on port-captured registers up to
13.6 ps above sign-off (900 MHz at SS: +16.9 ps against +3.3 ps on
sign-off's own parasitics). The gap splits into 7.3 ps for one reference
serving both corners, 5.1 ps for the reference picked before the wires,
and 1.2 ps for the two timers' ranking of registers that lie within a
fraction of a picosecond of the mean. Derates, parasitics and clock
reconvergence account for less than 0.2 ps. At 800 MHz at FF the gap was
4.1 ps, all from the reference picked before the wires.

The flow therefore adds, once parasitics are loaded in the tree stage and
in the routed repair, a further hold reference at every corner: the
register with the earliest early arrival among those within 1 ps of that
corner's mean (``PORT_HOLD_PORTS``, ``PORT_HOLD_WINDOW``). Hold then takes
the earliest launch of all references, which is never later than
sign-off's. On the release 1.3 layouts this read 1.2 to 5.2 ps below
sign-off. The routed repair then keeps 8 ps of hold in hand in both grades,
5 ps for the goal and 3 ps for the repair's estimate of rerouted nets.

14.4 Equivalence with release 1.3
---------------------------------

``make rtl-equiv`` proves the RTL of release 1.4 equal to revision B's RTL
of release 1.3. Every SRAM is replaced by its simulation model in both
designs, so that each macro word and read register is a flip-flop paired
by name. Each model changes nothing at a clock edge without its own
enable, and each gate's enable is that same enable, so every clock gate is
proved as the load enable of the flip-flops behind it and the two designs
are compared register by register. Unknown values of the models are fixed
alike in both designs, so the proof covers defined data only. The proof
fails on a candidate whose table write clock is gated by the read enable
(case ``table_write_gate_read_enable``).

14.5 Result
-----------

The result is recorded as run 23 (*Run 23: release 1.4, gated SRAM
clocks*) and is listed below against release 1.3. The 800 MHz block
signed off at 4ab8773, whose layout 16941f8 keeps byte for byte. The
900 MHz grade's sign-off of 4ab8773 failed on two input ports without a
buffer, which 16941f8 mends. Its slack below is that of 4ab8773 and its
clock figures those of 16941f8's own checks;
its sign-off of 16941f8 is still to be made. Power and IR drop rest on the
SRAMs' views and stated power and are estimates.

=====================================  ============  ============  ============  ============
Figure                                 800 MHz, 1.3  800 MHz, 1.4  900 MHz, 1.3  900 MHz, 1.4
=====================================  ============  ============  ============  ============
Sign-off verdict                       PASS          PASS          PASS          open
Power at the workload                  123.85 mW     82.27 mW      139.82 mW     not measured
Setup slack at SS                      +76.4 ps      +87.4 ps      +96.6 ps      +96.7 ps
Hold slack at SS                       +22.1 ps      +30.9 ps      +2.2 ps       +17.2 ps
Hold slack at FF                       +3.8 ps       +12.8 ps      +5.1 ps       +11.6 ps
Clock insertion at SS                  282.3 ps      275.7 ps      294.5 ps      271.2 ps
Clock skew at SS                       59.1 ps       45.4 ps       55.1 ps       52.5 ps
Static IR drop                         1.48%         0.74%         1.67%         not measured
=====================================  ============  ============  ============  ============

15 Ordering repair
==================

The layout of both grades was made once more for the changes below. The
result of run 25 (*Run 25: one-off places, both grades laid out again*)
records it against section 14.5.

15.1 Function
-------------

A forwarded relaxed write is judged by the interface's ordering table
whatever state its entry is in (section 3.3). It issues at once behind a
release head that is waiting, woken or yet to send its CLOSE, and into an
emptied entry that the bank has not yet freed, where an acquire also
issues at once. Both are one-off operations (section 3.3), each waiting
for its update in a place of its own, and issue from their issue-queue
slots. The release 1.4 RTL held such writes as followers, so the function
at the ports differs from release 1.4 in when those writes issue and in
HELD_COUNT, and nowhere else.

15.2 Constraints and layout
---------------------------

The SRAM clock pins carry the clock's setup uncertainty as well as their
own hold uncertainty (section 8). Each scan input has a buffer within
10 um of its pin, synthesis and repair leave out the full adder FAx1,
whose carry-to-sum arc the timing models read differently, and at 800 MHz
a clock leaf's sinks stay within 50 um. The outline, pins and abstract are
those of release 1.3.
