..
   ==========================================================================
   interface.rst           Ports, words, registers and ordering outcomes
   ==========================================================================

=====================================
Memory-Ordering Unit: Interface
=====================================

1 Overview
==========

The memory-ordering unit (MOU) takes operations from the command processor
on a 128-bit valid/ready link, issues them to the transmit scheduler on a
second 128-bit link, and returns one completion event for every
acknowledgment that it processes. It issues relaxed writes at once, holds a
release until the writes issued before it to the same target have been
acknowledged, and holds every operation behind an acquire to the same target
until the acquire's response has returned. This document gives everything
that is visible at the ports and in the registers, and is the reference for
the testbench.

All link ports are sampled and driven on the rising edge of ``clk``. The APB
port is on ``apb_pclk``, which is asynchronous to ``clk``.

2 Ports
=======

The ports are listed in the table below. Widths are in bits.

=================  =====  =========  ====================================================
Port               Width  Direction  Function
=================  =====  =========  ====================================================
``clk``            1      in         core clock, 800 MHz
``rst_n``          1      in         core reset, active low, asynchronous input
``cmd_valid``      1      in         command link valid
``cmd_data``       128    in         command word (section 3.1)
``cmd_ready``      1      out        command link ready
``iss_valid``      1      out        issue link valid
``iss_data``       128    out        issued word, equal to the accepted command word
``iss_ready``      1      in         issue link ready
``cpl_valid``      1      out        completion event valid
``cpl_data``       64     out        completion event (section 3.3)
``cpl_ready``      1      in         completion link ready
``ack_valid``      4      in         acknowledgment valid, one bit per lane
``ack_tag``        40     in         lane n tag in bits 10n+9 to 10n
``apb_pclk``       1      in         APB clock, 100 MHz
``apb_presetn``    1      in         APB reset, active low, asynchronous input
``apb_psel``       1      in         APB select
``apb_penable``    1      in         APB enable
``apb_pwrite``     1      in         APB write
``apb_paddr``      12     in         APB byte address
``apb_pwdata``     32     in         APB write data
``apb_prdata``     32     out        APB read data
``apb_pready``     1      out        APB ready
``apb_pslverr``    1      out        APB error
``scan_en``        1      in         scan shift enable, 0 in functional operation
``scan_mode``      1      in         scan mode, 0 in functional operation
``scan_in``        8      in         scan chain inputs
``scan_out``       8      out        scan chain outputs
=================  =====  =========  ====================================================

A transfer takes place on a link in every cycle in which valid and ready are
both high. A source never drops valid, and never changes its data, while
valid is high and ready is low. Every output is driven from a register, and
no combinational path runs from an input port to an output port.

3 Word layouts
==============

3.1 Command word
----------------

The command word is laid out as follows.

========  ==========  ==========================================================
Bits      Field       Meaning
========  ==========  ==========================================================
1:0       class       0 relaxed write, 1 release, 2 acquire, 3 illegal
13:2      target      target number, 0 to 4095
23:14     tag         operation tag, 0 to 1023
127:24    payload     carried unchanged to the issued word
========  ==========  ==========================================================

A relaxed write or a release is a write. An acquire is a read whose
response returns as its acknowledgment. The tag is assigned upstream and
must be unique among the operations in flight. A tag is in flight from the
cycle in which its command leaves the skid register until its completion
event has been queued (section 5.4).

3.2 Issued word
---------------

``iss_data`` equals the accepted ``cmd_data`` bit for bit. Every accepted
command with a legal class is issued exactly once.

3.3 Completion event
--------------------

Every acknowledgment that is taken (section 5.3) produces exactly one
completion event, laid out as follows.

========  ==========  ==========================================================
Bits      Field       Meaning
========  ==========  ==========================================================
9:0       tag         operation tag
11:10     class       class of the operation (0, 1 or 2)
23:12     target      target of the operation
24        epoch       epoch in which a write was counted (0 for an acquire)
41:25     latency     cycles of ``clk`` from issue to processing, modulo 2^17
63:42     reserved    0
========  ==========  ==========================================================

The issue cycle is the cycle of the transfer on the issue link. The
processing cycle is the cycle in which the counter bank takes the
acknowledgment, which is the single point at which it is applied. The
latency is their difference modulo 2^17.

3.4 Acknowledgment
------------------

Lane n (0 to 3) carries ``ack_valid[n]`` and the tag in
``ack_tag[10n+9:10n]``. The lanes have no backpressure: the unit samples
every lane in every cycle. An acknowledgment of an acquire is its response.

4 Ordering rules
================

Each target has an open epoch and two counters of outstanding writes, one
for each epoch. A write that is issued is counted in the epoch that is open
when the unit decides to issue it, and its acknowledgment is counted off the
same epoch. A release closes the open epoch and opens the other one. The
rules below apply to each target separately, in the order in which the
commands were accepted.

=============================================  ====================  ==================================  ==========================
State of the target                            Relaxed write         Release                             Acquire
=============================================  ====================  ==================================  ==========================
nothing held, no acquire outstanding           issues                closes the epoch; issues when the   issues; target blocked
                                                                     closed epoch has no outstanding
                                                                     write, else held as the head
head is a closing release with no followers,   issues in the new     held as a follower                  held as a follower
no acquire outstanding                         epoch
head has followers, or an acquire is           held as a follower    held as a follower                  held as a follower
outstanding
=============================================  ====================  ==================================  ==========================

An acquire is outstanding from its issue until its acknowledgment has been
processed. When the held head issues, the first follower becomes the head
and is judged by the same table. A release that becomes the head while an
acquire is outstanding closes the epoch at once, and issues when the
acquire's response has been processed and the closed epoch has no
outstanding write. A release is itself a write, counted in the epoch that
it opened, so a later release waits for its acknowledgment. An acquire does
not wait for earlier writes.

The following outcomes are guaranteed:

* Operations to one target that are held issue in their arrival order.
* A release issues only after the acknowledgments of every write to the
  same target that was accepted before it have been processed.
* An operation accepted after an acquire to the same target issues only
  after the acquire's acknowledgment has been processed.
* A relaxed write accepted after a release to the same target may issue
  before that release, as the second row of the table allows.
* Operations to different targets are in no fixed order with respect to
  each other.

An acknowledgment that allows a held head to issue leads to ``iss_valid``
for that head at most 12 cycles after the cycle in which the acknowledgment
was valid at the port, provided that the following hold in those cycles:

* ``iss_ready`` is high.
* No other acknowledgment arrives, and none that arrived earlier is still
  being processed or has a completion event still to deliver.
* No other held operation is woken, becomes a head, or waits to issue or to
  close its epoch.
* Every other command that arrives, or that arrived earlier and has neither
  issued nor been held, is to a target of another counter bank and issues
  without being held, as an operation to an idle target or a relaxed write
  that passes a held release does.

With nothing else in flight, an operation to an idle target reaches
``iss_valid`` 8 cycles after its transfer on the command link, and a relaxed
write that passes a held release reaches it 10 cycles after its transfer. An
operation that issues at once but was accepted behind held operations waits
until the scoreboard has taken them, and no bound is given for that wait.

5 Link behaviour
================

5.1 Command link
----------------

``cmd_ready`` is low while the core is in reset, during the counter clear of
256 cycles that follows, and while the STOP bit of CTRL is set. A command
that is transferred enters a skid register. It leaves the skid register
when its tag is not in flight, a wakeup entry and enough descriptor slots
are free, the issue queue has room and its counter bank has room. A command
that will wait makes ``cmd_ready`` low from the cycle after its transfer
until it leaves, except that one more command can be taken behind it in the
cycle after the command ahead of it leaves. Both then wait in the skid
register and leave in order. The test for the wakeup entries, descriptor
slots, issue queue and bank credits is made on the state before anything is
returned in that cycle, so the link can close one cycle more than needed
when a resource is nearly used up. Each cycle of
waiting on a tag in flight is counted in TAG_WAIT. With targets spread over the
banks, ``iss_ready`` and ``cpl_ready`` high and tags free, the link takes one
command in every cycle.

A command of class 3 is accepted, counted in ILLEGAL, and dropped. It
leaves the skid register at once, whatever its tag, and adds nothing to
TAG_WAIT. It is not issued, produces no completion event, and does not claim
its tag.

5.2 Issue link
--------------

The issue link carries each accepted legal command once. A held head that
is woken takes the link ahead of every command that issues at once except
those already in the output buffer, which holds two words.
``iss_ready`` low stalls the link and, once the internal queues are full,
the command link.

5.3 Acknowledgments
-------------------

An acknowledgment on lane n is taken only if the lane number equals tag bits
1 to 0 and the tag's operation has been issued and has had no acknowledgment
taken since. Every other acknowledgment is dropped and counted in ACK_DROP:
a tag not in flight, a tag on the wrong lane, a second acknowledgment of an
issued operation, an acknowledgment sampled at the edge of its operation's
issue transfer, and an acknowledgment of an operation that is still held.
A counter bank takes at most one acknowledgment every two cycles, and the
others wait inside the unit.
Acknowledgments that arrive while the core is in reset or during the
counter clear that follows it, up to edge 257 after the release of the
core reset, are dropped and not counted. From edge 258 on they are taken or
dropped and counted as above (section 7.1). No tag is in flight until the
first command accepted after the clear has issued, so every acknowledgment
before that issue is dropped and counted.

5.4 Completion link
-------------------

Each taken acknowledgment produces one completion event. The order in
which the events of different tags are delivered is free: it follows
neither the acknowledgments nor the processing, because the sixteen banks
hand their events to the completion queue one at a time. ``cpl_ready`` low
stalls only the processing of acknowledgments, which wait inside the unit;
no acknowledgment is lost and the command link is not stalled by it. The
tag is freed when its event enters the completion queue, and a command with
that tag is accepted from the cycle after.

6 Registers
===========

The registers are 32 bits wide, at word addresses on the APB port. They
live in the core clock domain. Every access crosses to the core and back, so
``apb_pready`` rises some cycles after the access phase begins. An access to
an address that is not listed, or a write to a read-only register, completes
with ``apb_pslverr`` high and has no effect, and a read of it returns 0. An
access while the core is in reset or in its counter clear completes with
``apb_pslverr`` high and returns 0. Section 7 gives the accesses in
progress when a reset is asserted or released.

==========  ================  ======  ===========================================================
Address     Name              Access  Contents
==========  ================  ======  ===========================================================
0x000       ID                RO      0x4D4F5502 (revision B)
0x004       CTRL              RW      bit 0 STOP: ``cmd_ready`` held low while set; reset 0;
                                      bits 31:1 read 0 and ignore writes
0x008       STATUS            RO      bit 0 QUIESCENT, bit 1 INIT_DONE, bit 2 STOP as set
0x00C       PARAM             RO      bits 7:0 wakeup entries, bits 19:8 descriptor slots (512)
0x010       CMD_COUNT         RO      commands accepted, legal and illegal
0x014       ISS_COUNT         RO      operations issued
0x018       CPL_COUNT         RO      completion events delivered
0x01C       ACK_DROP          RO      acknowledgments dropped and counted
0x020       TAG_WAIT          RO      cycles a command waited in the skid register on a tag in flight
0x024       HELD_COUNT        RO      commands held (head or follower)
0x028       ILLEGAL           RO      commands of class 3
0x02C       OCCUPANCY         RO      bits 7:0 wakeup entries in use, bits 25:16 descriptor slots in use
==========  ================  ======  ===========================================================

The counters are 32 bits, wrap, and are cleared by the core reset alone.
STATUS.QUIESCENT is sampled at one instant of ``clk`` and reads 1 only if at
that instant no tag is in flight, no operation is held, no acknowledgment is
pending, no counter bank holds an update, every pipeline is empty, and the
completion queue and its output register are empty.

7 Resets
========

The core reset ``rst_n`` and the APB reset ``apb_presetn`` are asynchronous
inputs. Each passes two registers in its own clock domain, both when it is
asserted and when it is released. In this section, edge n of a reset is the
nth rising edge of its clock (``clk`` or ``apb_pclk``), counted from the
first edge that samples the reset low. A fall within the setup and hold
window of an edge is sampled at that edge or at the next one.

The reset acts at edge 3. Up to and including edge 3 the ports are sampled
and driven as in operation, so transfers still take place at edges 1 to 3,
and from edge 4 the outputs hold their reset values. The release is counted
in the same way from the first edge that samples the reset high, and edge 3
after the release is the first edge of operation. Each reset must stay low
for at least two cycles of its clock, so that one edge samples it low
cleanly, and its clock must run while it is low. ``clk`` must also run
through the counter clear that follows the core reset. The core does not
need ``apb_pclk``, which can therefore be stopped between APB accesses.

7.1 Core reset
--------------

The ports at a core reset alone are listed below.

================  ==============================================  ==============================================
Ports             Edges 1 to 3                                    From edge 4 to the end of the counter clear
================  ==============================================  ==============================================
Command link      ``cmd_ready`` as in operation. A command        ``cmd_ready`` low
                  transferred is accepted and then lost. It is
                  never issued, gives no completion event and is
                  not counted.
Issue link        as in operation. A transfer is an issue, and    ``iss_valid`` low. Commands not issued by edge
                  the unit then forgets the operation.            3 are lost.
Completion link   as in operation. A transfer delivers its        ``cpl_valid`` low. Events not delivered by
                  event.                                          edge 3 are lost.
Acknowledgments   lost. They give no completion event and are     dropped and not counted. Those sampled from
                  not counted.                                    edge 258 after the release on are taken or
                                                                  counted as in operation.
APB               the core serves accesses as in operation        an access that the core has not served ends
                                                                  with ``apb_pslverr`` high and read data 0
================  ==============================================  ==============================================

An APB access in progress is not held up by a core reset. If its
``apb_pready`` rises after edge 3, its read data are 0, and
``apb_pslverr`` is high unless the core served it before edge 3. Such a
served access can end without an error and with data 0, because the reset
clears the result before the APB side takes it. A write of CTRL that the
core served is undone by the reset. The core holds its side of the crossing
idle until it has seen the APB request low, so no access is replayed.

The counter clear starts at edge 3 after the release, and ``cmd_ready`` is
first high at edge 260, so a command offered then is accepted. All core
state, configuration and counters are then at their reset values. The unit
knows nothing of the operations issued before the reset, those issued at
edges 1 to 3 included, so upstream must not reuse a tag until its old
acknowledgment has arrived. An access in the first APB cycle after the
release falls in the counter clear and ends with ``apb_pslverr`` high.

7.2 APB reset
-------------

The ports at an APB reset alone are listed below.

================  ==============================================  ==============================================
Ports             Edges 1 to 3                                    From edge 4 to edge 2 after the release
================  ==============================================  ==============================================
APB               as in operation, so an access can complete      ``apb_pready`` and ``apb_pslverr`` low,
                                                                  ``apb_prdata`` 0
Links and         untouched                                       untouched
acknowledgments
================  ==============================================  ==============================================

Every access whose access phase began by edge 2 reaches the core and is
carried out, whether it completes or not, so a write of CTRL among them
takes effect. An access that has not completed by edge 3 is abandoned, and
``apb_pready`` does not rise for it. An access whose access phase is at
edge 3 or later is not carried out. Configuration and counters are
untouched. The APB side ignores the core's acknowledge until it has seen it
low, so no access is invented.

After the release the core's ready level passes two registers that the APB
reset cleared. An access whose setup phase is at edge 3 after the release,
the first cycle of operation, therefore ends with ``apb_pslverr`` high and
read data 0 and has no effect. An access whose setup phase is at edge 4 or
later completes normally.

8 Revisions
===========

This document gives revision B of the block, which release 1.3 made as a
change in metal only on the layouts of release 1.2 and which release 1.4
carries in its RTL. Releases 1.3 and 1.4 behave alike at every port and
register, and their ID register reads the same value. Software tells
release 1.2 from the later releases by the ID register. Release 1.2
differs from revision B as listed below.

=========================================  =======================================================
Item                                       Release 1.2
=========================================  =======================================================
ID register                                reads ``0x4D4F5501``
Acknowledgment sampled at edges 3 to 257   dropped and counted in ACK_DROP, so ACK_DROP is
after the release of the core reset        seldom 0 after a core reset
=========================================  =======================================================
