..
   ==========================================================================
   integration.rst         Notes for chip integration
   ==========================================================================

==========================================
Memory-Ordering Unit: Integration Notes
==========================================

1 Placement and pins
====================

The block is an L whose bounding rectangle is 1.5 times as wide as it is
high. The north-east quarter of that rectangle is left to the transmit
scheduler and holds no cell or wire of the block on any layer. Pins are
placed by interface, as listed below.

==============================  =========================================
Interface                       Edge
==============================  =========================================
command link (``cmd_*``)        north
issue link (``iss_*``)          notch, west-facing inner edge
completion link (``cpl_*``)     notch, south-facing inner edge
acknowledgments (``ack_*``)     south
``clk``, ``rst_n``              notch, near the inner corner
APB, ``apb_pclk``, scan         west
==============================  =========================================

Signals of the block use M1 to M7. Power is on M8 and M9, with the block's
supply pins on M9. Every fourth M7 track is reserved for the chip's
host-interface buses that cross the block, and carries no shape of the
block.

2 Clocks
========

``clk`` is the 800 MHz core clock. Its insertion delay inside the block is
at most 350 ps, so that the transmit scheduler can balance against it, and
its skew at most 80 ps, SRAM clock pins included. ``apb_pclk`` is the
100 MHz APB clock, asynchronous to ``clk``. In scan shift both clocks run at
100 MHz.

3 Resets and tag reuse
======================

``rst_n`` and ``apb_presetn`` may be asserted and released at any time,
independently, and each must stay low for at least two cycles of its clock.
``clk`` must run during the core reset and for the 256 cycles of the counter
clear after it, during which ``cmd_ready`` is low.

After a core reset the block knows nothing of the operations issued before
it. Upstream must not reuse a tag until the old acknowledgment of that tag
has arrived. An acknowledgment that arrives later for a tag not in flight is
dropped and counted, so it does no harm, but a reused tag in flight would
take it as its own.

4 Quiescence
============

Software that needs the block idle, for example before a core reset, sets
CTRL.STOP and polls STATUS.QUIESCENT. The bit reads 1 only when no
operation, acknowledgment or completion event remains inside the block.
Completion events wait for ``cpl_ready``, so the completion link must be
drained for the bit to rise.

5 Power
=======

The static IR-drop limit of 2.5% per rail applies to the block alone. At
the chip level the drop of the block adds to that of the chip's grid, so the
chip's budget for the block's supply pins must leave room for it.

6 Hand-off views
================

``make views`` writes the views below from the filled layout into
``build/mou/views/``. None of them is kept in the repository.

==========================  ==================================================================
View                        Contents
==========================  ==================================================================
``mou.lef``                 abstract, with every reserved M7 track cut out of the M7
                            obstructions and checked to be clear
``mou_SS.lib`` and others   timing model at SS, TT and FF, each written in a session of its
                            own, from the functional constraints without a driving cell
``mou_SS.spef`` and others  extracted parasitics of each corner
``mou.v``, ``mou.def``      netlist and layout, without fillers and tap cells
``mou_func.sdc``,           constraints of each mode, as read with propagated clocks
``mou_shift.sdc``
==========================  ==================================================================

The timing models leave out exceptions with ``-through`` or ``-to``, so the
crossings between ``clk`` and ``apb_pclk`` must be timed at the top from
the block's own constraints. The abstract's outline is the full rectangle;
the notch shows only as a region without obstructions.
