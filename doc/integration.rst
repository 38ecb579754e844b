.. ============================================================================
.. integration.rst  Notes for integrating the block into the NIC
.. ============================================================================

==============================
Denebola-WCB Integration Notes
==============================

1. Block in the NIC
===================

Denebola-WCB (``wcb_top``) is placed once in the NIC, between the host link
controller and the fabric port. It takes host link traffic on its west edge,
sends puts to the fabric on its east edge, and is configured through the
register port on its south edge. Its ports, messages and registers are
defined in the Denebola-WCB Interface Definition, and its design, floorplan
and clocking in the Denebola-WCB Specification.

The block's neighbours are listed below by edge.

==========  ============================  ==========================================
Edge        Neighbour                     Interfaces
==========  ============================  ==========================================
West        host link controller          host ingress, host response
East        fabric port                   fabric put, fabric completion
South       NIC register bus, reset and   register port, ``core_rst_n``,
            test control                  ``reg_rst_n``, scan
Southwest   NIC clock tile                ``core_clk``
==========  ============================  ==========================================

2. Integration rules
====================

The block relies on the rules of the Denebola-WCB Interface Definition,
section 5, which the link controller and the fabric port must keep. The notes
below say how each rule is usually kept and how a breach shows.

2.1 Request limit
-----------------

The link controller must keep at most 8 requests (``REQ_OWN`` and ``SNOOP``)
outstanding at the block. A counter in the link controller keeps the rule.
It is raised on each request accepted, and lowered at the host response
handshake of each ``GRANT`` and of each ``CMP`` of kind 1. Note that a ``CMP`` of kind 0
answers an ``EVICT`` and is not counted.

Each slice has 8 parking entries, and a parked request is still outstanding.
The limit is therefore what keeps the block free of deadlock when requests
wait on ``SNP_RSP`` messages from the host. ``STATUS`` shows the number of
requests outstanding, and ``REQ_LIMIT_ERRORS`` counts requests accepted while
8 were outstanding. A nonzero ``REQ_LIMIT_ERRORS`` means the link controller
has broken the rule, and the block can then stall its input.

2.2 Fabric completions
----------------------

The fabric port must return exactly one completion for each put, carrying the
put tag (Denebola-WCB Interface Definition, section 3.4), in any order. Each
slice holds 16 put entries until their completions return. A missing
completion holds its entry for good, and a slice with all 16 entries held
sends no more puts.

The block sends one put beat per cycle while every completion returns within
the latency limit of its put's length, counted from the put's first beat at
``fput_*``: 480 cycles for full 256-byte puts, 224 for two-line puts and 96
for one-line puts (Denebola-WCB Interface Definition, section 4.3). Traffic
that leaves lines uncombined, such as random lines or ``COMBINE_EN`` low,
produces one-line puts. Longer latency lowers the put rate and loses no data.

The block holds at most 255 fabric credits, so the fabric port's credit pool
for the block should not exceed 255 beats.

2.3 Common core reset
---------------------

``core_rst_n`` is the NIC core reset and must also reset the link controller
and the fabric port. The block drops its credits, its puts in flight and its
open transactions in a core reset, and the neighbours must do the same so
that both sides of each credit interface start afresh together.

The fabric port must keep ``fput_credit`` low until cycle 16 after
``core_rst_n`` rises, where cycle 0 is the first cycle with ``core_rst_n``
high. This holds at power-up and after every core reset. The block's credit
count leaves reset through the reset synchronizer and the reset pipeline, and
counts credits from cycle 6, or cycle 7 when the rise just misses a
``core_clk`` edge. A credit sent earlier is lost, and the block then holds
fewer credits than the fabric port has granted until the next core reset. A
fabric port with a pool of only a few puts can then hang. ``STATUS`` shows the
credits that the block holds.

2.4 Host responses
------------------

The link controller must take every host response within a bounded time,
whatever ``ing_ready`` does. A slice takes its next ingress message only
while its response queue has room, so a controller that waits for the block
to accept an ingress message before it takes a response can stop both
streams for good. Only a core reset then clears the block. The slices can
have 64 ``SNOOP`` messages outstanding at the host (8 snoop entries in each
of 8 slices), so the controller needs room for 64 ``SNP_RSP`` messages, with
their data, that wait for ``ing_ready``.

3. Reset sequencing
===================

3.1 Power-up
------------

Both resets are asserted at power-up. They may be released in either order,
because the register crossing returns to idle from a reset of either side.
``core_rst_n`` must be low for at least three ``core_clk`` edges, and
``core_clk`` must run while it is low. After ``core_rst_n`` rises, each slice
clears its directory, and ``ing_ready`` stays low for about 260 cycles. The
``READY`` bit of ``STATUS`` rises with it. The link controller needs no
special handling, because it waits on ``ing_ready`` as on any stall.

3.2 Core reset in operation
---------------------------

A core reset in operation is applied to the block, the link controller and the
fabric port together. The sequence is as follows.

1. ``core_rst_n`` falls. Within the synchronizer's delay the block lowers
   ``ing_ready``, ``hrsp_valid`` and ``fput_valid``. A put cut short is not
   completed, and the fabric port drops it in its own reset.
2. While the core domain is in reset, credits and completions that reach the
   block are discarded.
3. ``core_rst_n`` rises. The block starts with no fabric credits, and the
   fabric port returns its credits afresh.
4. Each slice clears its directory, and ``ing_ready`` rises when all eight
   have finished.

The block leaves reset a few cycles after ``core_rst_n`` rises, because the
reset passes a synchronizer and the reset pipeline along the spine. The
fabric port therefore sends its first credit in cycle 16 or later, as
section 2.3 states.

3.3 Register reset
------------------

``reg_rst_n`` resets the register domain alone and leaves traffic running. A
register access in progress is dropped without a late or phantom
acknowledge, and ``reg_ack`` stays low while the domain is in reset. An access
raised in the first cycle after the reset ends is performed normally.

4. Clocking
===========

``core_clk`` enters the block at the southwest corner, from the NIC clock tile.
The block's insertion delay from its ``core_clk`` pin to its registers is at
most 600 ps, and its planned figure is 570 ps (an estimate until the clock
tree is built). The chip's clock tree must balance the link controller's and
the fabric port's registers at the block's ports with the block's own
registers. The port budgets count from the mean clock arrival at the port
registers, so an unbalanced tree takes time from the neighbour's budget or
from the block's. The measured insertion is recorded in ``runs/`` once the
clock tree is built.

``reg_clk`` is a 100 MHz clock, asynchronous to ``core_clk``. It has no
insertion limit, and its port budgets count from its arrival at the register
port's flops.

In scan shift both clocks run at 100 MHz with ``scan_en`` at 1. ``scan_en``
must be 0 in functional mode.

5. Register port
================

The register port is a four-phase handshake on ``reg_clk`` (Denebola-WCB
Interface Definition, section 2.2). All registers are in the core domain, so
an access crosses to ``core_clk`` and back, and takes a few ``reg_clk``
cycles.

An access made while the core domain is in reset is held without
``reg_ack`` until the core domain leaves reset, and is then performed. The
register bus master must therefore wait for ``reg_ack`` for at least the
length of a core reset plus a few cycles, and must not time out earlier. An
access acknowledged before a core reset completes with its read data.
Registers can be read during the directory clear after a reset, when
``READY`` is still 0.

6. Hand-off views
=================

The views below are delivered for ``wcb_top`` and for ``wcb_slice``, from
the database before the kit update and from the database after it, together
with the ECO script. Make builds them from a clean checkout, and none had
been built when these notes were written. The chip integrates the
post-update views of ``wcb_top``.

============  ================================================================
View          Content
============  ================================================================
GDS           layout of each level, with the slices merged into the top
LEF           abstract with pins, blockages and power pins
Liberty       timing model of each level at SS, TT and FF
Netlist       gate-level Verilog after routing, with scan stitched
SPEF          extracted parasitics of each level
SDC           constraints of each level, by mode (``func`` and ``shift``)
============  ================================================================

Figures in these views that rest on the SRAMs' typical-only timing model are
estimates.

7. Assumptions about the neighbours
===================================

The block assumes the following of its neighbours.

=======================  ====================================================================
Neighbour                Assumption
=======================  ====================================================================
Host link controller     Holds ``ing_valid`` and its payload until accepted. Keeps at most 8
                         requests outstanding. Takes every host response within a bounded
                         time, whatever ``ing_ready`` does. Sends ``SNP_RSP`` only for a
                         ``SNOOP`` that the block sent, and ``EVICT`` only for owned lines.
                         Resets with ``core_rst_n``.
Fabric port              Returns one completion for each put, within the latency limit of
                         its length for full rate. Grants at most 255 beats of credit, the
                         first in cycle 16 after ``core_rst_n`` rises. Resets with
                         ``core_rst_n`` and drops a put cut short by it.
NIC clock tile           Delivers ``core_clk`` at 1.0 GHz at the southwest corner, balanced
                         with the neighbours' port registers.
Register bus             Keeps the four-phase handshake on ``reg_clk`` at 100 MHz and waits
                         for ``reg_ack`` through a core reset.
Reset control            Holds ``core_rst_n`` low for at least three ``core_clk`` edges and
                         applies it to the link controller and fabric port too.
Port drivers and loads   Each input is driven no weaker than ``BUFx4_ASAP7_75t_L``, and
                         each output drives at most 10 fF.
Power                    The chip's bumps feed the block's M8 and M9 mesh as the top's
                         IR-drop analysis models them. The block's 3% drop per rail is
                         counted from the bumps.
Test control             Holds ``scan_en`` at 0 in functional mode and shifts at 100 MHz.
=======================  ====================================================================

A message that breaks the host protocol, such as an ``EVICT`` of a line
that is not owned, is counted in the slice's ``PROTO_ERRORS`` counter and
handled as stated in the Denebola-WCB Interface Definition, section 4.2.
