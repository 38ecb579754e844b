.. ============================================================================
.. integration.rst  Notes for integrating the block into the NIC
.. ============================================================================

==============================
Denebola-WCB Integration Notes
==============================

1. Block in the NIC
===================

Denebola-WCB (``wcb_top``) is placed once in the NIC, between the host link
controller and the fabric port. It is a hard block of 833.328 x 379.350 um
that holds its eight ``wcb_slice`` partitions, so the chip integrates
``wcb_top`` alone. It takes host link traffic on its west edge, sends puts to
the fabric on its east edge, and is configured through the register port on
its south edge. Its ports, messages and registers are defined in the
Denebola-WCB Interface Definition, and its design, floorplan and clocking in
the Denebola-WCB Specification.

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

The figures in these notes come from the layouts that the run table in
``runs/`` lists. Run 21 is release 1.2: the databases of both levels
before and after the kit update, built from a clean checkout of commit
6ffc270 with the update applied by the same ECO (record "Release 1.2 (runs
19 to 21)"). Its sign-off passes at all four levels, and section 9 lists
what it leaves open. Runs 14 to 17 are release 1.0 and run 12 an earlier
build; the figures that still come from them say so. Each table names the
layout of each figure.

2. Hand-off views
=================

2.1 Views
---------

Make writes the views of each level into a ``handoff`` folder of the build
tree. The views of one level are listed below, for ``wcb_top`` and in the
same way for ``wcb_slice``.

=====================  =======================  ===================================================
View                   File                     Content
=====================  =======================  ===================================================
GDS                    ``wcb_top.gds``          layout, with the slices' layout merged in
LEF                    ``wcb_top.lef``          abstract with signal pins, power pins and
                                                blockages of every routing layer in use
Liberty                ``wcb_top_SS.lib``,      timing model at each corner, written from the
                       ``_TT.lib``,             routed level with propagated clocks
                       ``_FF.lib``
Netlist                ``wcb_top.v``            routed gate-level Verilog with the scan chains
                                                stitched, without fill and tap cells
SPEF                   ``wcb_top_SS.spef``,     parasitics of each corner
                       ``_TT.spef``,
                       ``_FF.spef``
SDC, functional mode   ``wcb_top.func.sdc``     constraints written after the clock tree
SDC, scan shift mode   ``wcb_top.shift.sdc``    constraints as kept in the repository
=====================  =======================  ===================================================

The top's netlist and SPEF hold the top's own cells and nets, with each slice
as an instance of ``wcb_slice``. A flat netlist or parasitics of the block
therefore take the slice's netlist and SPEF as well, once for each of the
eight instances (``u_slice0`` to ``u_slice7``).

The SPEF files of the three corners are equal. The kit has one set of
extraction rules for every corner, so the router's extraction, which the
views carry, gives one result, and the corners differ in their libraries
only. The sign-off extraction of the same layout reads the clock slightly
slower (section 3.2), and the sign-off figures in these notes come from it.

The functional SDC is written by the router from the repository's
constraints once the clock tree is built. Its clocks are propagated, and
each port delay is referred to the clock pin of the register whose arrival
is nearest the mean arrival of the level's registers over all corners
(``-reference_pin``). It holds no
driving cells, because they were taken out for the timing models. The
shift SDC is written in the same way, in a session of its own at SS, from
the repository's shift constraints with their drivers, so its port delays
are referred to one register's clock pin as well. Neither file sources a
script, and the view check fails on one that does. Port drivers and loads
for both modes are given in section 6.

The Liberty views time the SRAMs from their typical-only models (0.7 V,
25 C, derated by 10% at SS), and the top's views time each slice from the
slice's own Liberty views. Their figures are therefore estimates. The
folder also holds the constraints that the timing models were written with
(``.views.sdc``), which integration does not need. Each corner's Liberty is
written in a session that has only that corner's libraries loaded, since a
view written with several corners loaded can carry the slow corner's
clock-to-output delays in its fast view and hide hold misses at the next
level. The make targets check every clock-to-output table of the three
views for the order SS, TT, FF (``scripts/check_view_corners.py``); on the
views of run 21 the FF delays are 0.606 (slice) and 0.695 (top) of the SS
delays at the median before the update, and 0.612 and 0.698 after it.

2.2 Folders and make targets
----------------------------

The views are built from a clean checkout by the make targets below. The
post-update targets first build the updated kit and the pre-update levels
if they are missing.

=================  ======================================  ==========================
Database           Folder                                  Make target
=================  ======================================  ==========================
Slice, before      ``build/wcb_slice/handoff``             ``make slice-handoff``
Top, before        ``build/wcb_top/handoff``               ``make top-handoff``
Both, before                                               ``make handoff``
Slice, after       ``build/wcb_slice_eco/handoff``         ``make eco-slice``
Top, after         ``build/wcb_top_eco/handoff``           ``make eco-top``
Both, after                                                ``make handoff-update``
=================  ======================================  ==========================

Every target ends with ``scripts/check_handoff.sh``, which fails the target
when a view of the level is missing or empty, or does not name the level in
its header. It prints one line per level, for example ``HANDOFF PASS
wcb_top: 12 views in build/wcb_top/handoff``. The chip integrates the
post-update views of ``wcb_top``.

3. Clocks and resets
====================

3.1 Entry points
----------------

Every clock and reset pin is on the south edge near the southwest corner, on
M5. The positions are those of run 12 and are kept by the update.

==============  ===================  ==========================================
Pin             Position (x, y)      Use
==============  ===================  ==========================================
``core_clk``    13.980, 0 um         1.0 GHz core clock from the NIC clock tile
``core_rst_n``  20.700, 0 um         core reset, active low, asynchronous
``reg_clk``     22.236, 0 um         100 MHz register clock, asynchronous
``reg_rst_n``   23.772, 0 um         register reset, active low, asynchronous
==============  ===================  ==========================================

Both resets are synchronized inside the block, so they can be driven from
any clock or from none. In scan shift both clocks run at 100 MHz with
``scan_en`` at 1, and ``scan_en`` must be 0 in functional mode.

3.2 Core clock insertion
------------------------

The block's ``core_clk`` tree reaches every register and SRAM clock pin of
both levels from the ``core_clk`` pin. The chip's clock tree must balance the
link controller's and the fabric port's registers with the block's port
registers, because the port budgets of section 6 count from the mean clock
arrival at the top's registers. An unbalanced tree takes time from the
neighbour's budget or from the block's. The insertion that the block
presents is given below, measured flat over both levels on the sign-off
extraction, for release 1.2 (run 21) and release 1.0 (runs 14 to 16), each
before / after the update.

====================================  =============  =============  ======
Figure                                Release 1.2    Release 1.0    Limit
====================================  =============  =============  ======
Latest register, SS                   524.5 / 554.0  580.5 / 594.6  600 ps
Spread, SS                            82.9 / 90.9    49.8 / 55.1    100 ps
Latest register, FF                   397.8 / 421.9  419.5 / 427.5
Mean register arrival, top alone, SS  496.7 / 522.7  558.7 / 569.9
Port register skew, SS                6.5 / 8.0      8.8 / 9.7      50 ps
====================================  =============  =============  ======

In release 1.2 the latest register at SS is a directory queue register of
``u_slice0`` (``u_dir.u_queue.g_entry[0]``), before and after the update.
The earliest sink is an SRAM clock pin in a slice. A placed trunk carries
``core_clk`` from the pin to one tap for each column of slices
(Specification, section 8.1), and the eight slices' latest arrivals lie
within 7 ps of each other before the update. The project's own check
holds the latest arrival to 560 ps, 40 ps under the limit, so that a rebuilt
top keeps room; release 1.0's tree had moved by up to 40 ps from one build
of the top to the next.

``reg_clk`` has no insertion limit. Its port budgets count from its arrival
at the register port's flops.

3.3 Power-up
------------

Both resets are asserted at power-up. ``reg_rst_n`` must stay low for at
least 4 ``reg_clk`` edges before ``core_rst_n`` rises, or the register
crossing can perform one phantom access. ``core_rst_n`` must stay low for at
least 8 ``core_clk`` edges, and ``core_clk`` must run while it is low. After
``core_rst_n`` rises, each slice clears its directory, and ``ing_ready``
stays low until all eight have finished (Denebola-WCB Interface Definition,
section 6.1). The ``READY`` bit of ``STATUS`` rises with it. The link
controller needs no special handling, because it waits on ``ing_ready`` as
on any stall.

3.4 Core reset in operation
---------------------------

A core reset in operation is applied to the block, the link controller and
the fabric port together, in the following sequence.

1. ``core_rst_n`` falls. From the eighth ``core_clk`` edge after the fall,
   ``ing_ready``, ``hrsp_valid`` and ``fput_valid`` are low. A put cut short
   is not completed, and the fabric port drops it in its own reset.
2. While the core domain is in reset, credits and completions that reach the
   block are discarded.
3. ``core_rst_n`` rises. The block starts with no fabric credits, and the
   fabric port returns its credits afresh, the first in cycle 16 or later
   (section 7.3).
4. Each slice clears its directory, and ``ing_ready`` rises when all eight
   have finished.

3.5 Register reset
------------------

``reg_rst_n`` resets the register domain alone and leaves traffic running. It
must stay low for at least 3 ``reg_clk`` edges. A register access in
progress is dropped without a late or phantom acknowledge, and ``reg_ack``
stays low while the domain is in reset. An access raised in the first cycle
after the reset ends is performed normally.

4. Power
========

4.1 Power pins
--------------

The block's power pins are its M9 straps, which run north to south over the
whole outline. The two nets alternate, and the chip's bumps land on them.
The pins of the run-12 abstract are given below, and the update keeps them.

=====  =====  ========  ===================  ======
Net    Layer  Width     Pitch of the net     Straps
=====  =====  ========  ===================  ======
VDD    M9     2.0 um    6.0 um               138
VSS    M9     2.0 um    6.0 um               139
=====  =====  ========  ===================  ======

The slices route on M1 to M6 and the top on M1 to M7, and M8 and M9 carry
power only. The abstract blocks M1 to M9 over the whole outline, so no chip
signal is routed over the block.

4.2 Bump model and IR-drop split
--------------------------------

The static IR-drop limit of the Specification is 3% per rail, counted from
the chip's supply bumps to the cells. Because the drops of the two levels
add, the limit is split between them as below.

=============  ======  ==============================================
Level          Share   Sources of the analysis
=============  ======  ==============================================
``wcb_slice``  1%      the slice's M6 power pins
``wcb_top``    2%      the chip's bumps
=============  ======  ==============================================

The top's analysis assumes that the chip's bumps stand over the block on a
square grid of 50 um for each rail, with 16 um pads, and that the VSS grid is
offset from the VDD grid by 25 um in both axes. Each bump feeds every M9
strap of its net under its pad, at three points 6 um apart along the strap.
A chip bump plan that puts fewer bumps over the block than this model
invalidates the top's IR-drop figures. ``make top-bumps`` writes the feed
points of the model for a routed top (``build/wcb_top/reports/bump_sources.toml``).

Each SRAM is counted at 5 mW in the analysis, and the cells' power comes
from the sustained workload. The power at TT on that workload is given
below.

============================  ===========  ======================
Figure                        Power        Source
============================  ===========  ======================
Block                         392.5 mW     run 21 sign-off
Block, after the update       396.5 mW     run 21 sign-off
One slice                     46.6 mW      run 21 sign-off
One slice, after the update   46.9 mW      run 21 sign-off
============================  ===========  ======================

5. Scan
=======

The block has 16 scan chains, each between ``scan_in[i]`` and
``scan_out[i]`` on the south edge, and one ``scan_en`` for all. Chains 0 to
14 hold the ``core_clk`` flops, each a run of top flops and whole slice
chains, and chain 15 holds the 64 ``reg_clk`` flops of the register port. No
chain crosses a clock domain. Shift runs at 100 MHz on both clocks with
``scan_en`` at 1. The chain lengths of run 21 are given below in flops,
and the ECO keeps every scan connection.

=====  ======  ==========  =====  ======  ==========
Chain  Clock   Flops       Chain  Clock   Flops
=====  ======  ==========  =====  ======  ==========
0      core    7,598       8      core    7,655
1      core    7,076       9      core    10,613
2      core    7,357       10     core    7,358
3      core    7,076       11     core    7,945
4      core    9,105       12     core    10,614
5      core    7,076       13     core    7,328
6      core    7,357       14     core    10,613
7      core    7,076       15     reg     64
=====  ======  ==========  =====  ======  ==========

The chains hold 121,911 flops in all. The longest takes 10,614 shift cycles,
or 106.1 us at 100 MHz, for each load. Every chain shifted its pattern after
exactly its length in the project's scan shift simulation of run 21's
routed netlists, before and after the update.

In the functional mode each ``scan_out[i]`` shows the last flop of its
chain, which need not have a reset, so it can stay unknown after reset until
the chain is shifted. Integration reads ``scan_out`` in the shift mode only.
The project's four-state reset simulation of the routed netlists therefore
leaves ``scan_out`` out and judges every other output (``make
check-reset-x-routed``, and ``check-reset-x-eco`` after the update); with
``scan_out`` judged, run 14's routed netlists show it unknown from the first
judged edge.

6. Port budgets
===============

Each port budget is the part of the cycle that the block leaves to its
neighbour, counted from the mean ``core_clk`` arrival at the top's
registers, and the register nearest that mean is the reference pin of every
budget. An input delay is the latest (maximum) or earliest (minimum)
arrival at the block's pin, and an output delay is the time that the
neighbour needs after the pin. The register port and ``scan_in[15]`` and
``scan_out[15]`` count from the mean ``reg_clk`` arrival. The budgets are
given below in ps for the functional mode (1.0 ns ``core_clk``) and the
scan shift mode (10 ns on both clocks).

===================  ==============================================  ===  ========  ========  =======
Interface            Ports                                           Dir  Maximum,  Maximum,  Minimum
                                                                          func      shift
===================  ==============================================  ===  ========  ========  =======
Host ingress         ``ing_valid``, ``ing_hdr``, ``ing_data``,       in   400       400       0
                     ``hrsp_ready``
Host response        ``ing_ready``, ``hrsp_valid``, ``hrsp_data``    out  450       450       0
Fabric completion    ``fput_credit``, ``fcmp_valid``, ``fcmp_data``  in   500       500       0
Fabric put           ``fput_valid``, ``fput_last``, ``fput_hdr``,    out  500       500       0
                     ``fput_data``
Register port        ``reg_req``, ``reg_we``, ``reg_addr``,          in   4000      4000      0
                     ``reg_wdata``
Register port        ``reg_ack``, ``reg_rdata``                      out  4000      4000      0
Scan                 ``scan_in``                                     in   500       4000      0
Scan                 ``scan_out``                                    out  500       4000      0
===================  ==============================================  ===  ========  ========  =======

Every input is assumed to be driven no weaker than ``BUFx4_ASAP7_75t_L``, and
every output to drive at most 10 fF. The resets are asynchronous, so only
their wire to the first synchronizer stage is bounded, to 1000 ps, and hold
does not apply to them. The block meets every budget at SS and FF in both
modes in its sign-off of run 21 (setup +67.3 ps and hold +6.7 ps at worst)
and after the update (+29.3 ps and +7.1 ps).

7. Integration rules
====================

7.1 Rules
---------

The block relies on the integration rules of the Denebola-WCB Interface
Definition, section 5, which the link controller and the fabric port must
keep. They are listed below with the neighbour that keeps each and what
shows a breach.

===============================================  =================  =================================
Rule                                             Kept by            A breach shows as
===============================================  =================  =================================
At most 8 requests (``REQ_OWN``, ``SNOOP``)      link controller    ``REQ_LIMIT_ERRORS`` above 0,
outstanding at the block                                            stalled input
Exactly one completion for each put              fabric port        put entries held, puts stop
Each completion within the latency limit of      fabric port        put rate below one beat per
its put's length                                                    cycle
``core_rst_n`` also resets the link controller   reset control      credits out of step
and the fabric port
At most 255 fabric credits outstanding           fabric port        credits lost
The host answers every ``SNOOP`` without         host               deadlock
waiting for its own outstanding requests
The host sends its ``SNP_RSP`` for a line        host               a parked request
before a new ``REQ_OWN`` for that line
At most one forwarded ``SNOOP`` per line         host               not defined
outstanding
A request held back for the limit holds back     link controller    deadlock
no ``EVICT`` or ``SNP_RSP`` behind it
``reg_rst_n`` low for at least 4 ``reg_clk``     reset control      one phantom register access
edges before ``core_rst_n`` rises at power-up
No ``fput_credit`` before cycle 16 after         fabric port        fewer credits held than granted
``core_rst_n`` rises
Every host response taken within a bounded       link controller    deadlock of both streams
time, whatever ``ing_ready`` does, with room
for 64 ``SNP_RSP`` messages
===============================================  =================  =================================

The sections below say how the main rules are usually kept.

7.2 Request limit
-----------------

A counter in the link controller keeps the request limit. It is raised on
each request accepted, and lowered at the host response handshake of each
``GRANT`` and of each ``CMP`` of kind 1. Note that a ``CMP`` of kind 0
answers an ``EVICT`` and is not counted.

Each slice has 8 parking entries, and a parked request is still outstanding.
The limit is therefore what keeps the block free of deadlock when requests
wait on ``SNP_RSP`` messages from the host. ``STATUS`` shows the number of
requests outstanding, and ``REQ_LIMIT_ERRORS`` counts the requests accepted
beyond the limit.

7.3 Fabric completions and credits
----------------------------------

The fabric port returns one completion for each put, carrying the put tag
(Denebola-WCB Interface Definition, section 3.4), in any order. Each slice
holds 16 put entries until their completions return, and a slice with all
16 held sends no more puts.

With interleaved addresses the block sends one put beat per cycle while
every completion returns within the latency limit of its put's length,
counted from the put's first beat: 480 cycles for 256-byte puts, 224 for
two-line puts and 96 for one-line puts with ``COMBINE_EN`` low
(Denebola-WCB Interface Definition, section 4.3). Longer latency lowers the
put rate and loses no data. The fabric port's credit pool for the block
should not exceed 255 beats.

The fabric port must keep ``fput_credit`` low until cycle 16 after
``core_rst_n`` rises, where cycle 0 is the first cycle with ``core_rst_n``
high, at power-up and after every core reset. The block counts credits from
cycle 6, or cycle 7 when the rise just misses a ``core_clk`` edge. A credit
sent earlier is lost until the next core reset, and a fabric port with a
pool of only a few puts can then hang. ``STATUS`` shows the credits that the
block holds.

7.4 Host responses
------------------

A slice takes its next ingress message only while its response queue has
room, so a link controller that waits for the block to accept an ingress
message before it takes a response can stop both streams for good. Only a
core reset then clears the block. The slices can have 64 ``SNOOP`` messages
outstanding at the host (8 snoop entries in each of 8 slices), so the
controller needs room for 64 ``SNP_RSP`` messages, with their data, that
wait for ``ing_ready``.

7.5 Register port
-----------------

The register port is a four-phase handshake on ``reg_clk`` (Denebola-WCB
Interface Definition, section 2.2). All registers are in the core domain, so
an access crosses to ``core_clk`` and back, and takes a few ``reg_clk``
cycles. An access made while the core domain is in reset is held without
``reg_ack`` until the core domain leaves reset, and is then performed. The
register bus master must therefore wait for ``reg_ack`` for at least the
length of a core reset plus a few cycles. Registers can be read during the
directory clear after a reset, when ``READY`` is still 0.

A message that breaks the host protocol, such as an ``EVICT`` of a line
that is not owned, is counted in the slice's ``PROTO_ERRORS`` counter and
handled as the Denebola-WCB Interface Definition, section 4.2, states.

8. Assumptions about the neighbours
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
Reset control            Holds ``core_rst_n`` low for at least 8 ``core_clk`` edges, raises
                         it after ``reg_rst_n`` at power-up, and applies it to the link
                         controller and fabric port too.
Port drivers and loads   Each input is driven no weaker than ``BUFx4_ASAP7_75t_L``, and
                         each output drives at most 10 fF.
Power                    The chip's bumps feed the block's M9 straps as the bump model of
                         section 4.2 assumes.
Test control             Holds ``scan_en`` at 0 in functional mode and shifts at 100 MHz.
=======================  ====================================================================

9. Misses and thin margins
==========================

Run 21 (record "Release 1.2 (runs 19 to 21)") gives ``SIGNOFF PASS`` at
all four levels, before and after the update, and every own check of
``make signoff`` passes, ``make check-recovery`` included. The items that
integration should know are listed below with run 21's figures, before /
after the update.

==================================  ===========================  ==================================  ========
Item                                Source                       Figure                              Limit
==================================  ===========================  ==================================  ========
``core_clk`` insertion, latest, SS  run 21, sign-off extraction  524.5 / 554.0 ps                    600 ps
``core_clk`` skew, SS               run 21, sign-off extraction  82.9 / 90.9 ps                      100 ps
Narrowest slice port setup window   run 21, sign-off extraction  +13.0 / +10.8 ps                    0
Snoop to host response              run 21 sign-off bench        9 cycles                            9 cycles
Longest top scan chain              run 21                       10,614 flops, 106.1 us
Static IR drop, top                 run 21 sign-off              1.66 / 1.68% VDD, 1.66 / 1.74% VSS  2%
Static IR drop, slice               run 21 sign-off              0.51 / 0.63% VDD, 0.59 / 0.59% VSS  1%
Setup and hold, top                 run 21 sign-off              +67.3, +6.7 / +29.3, +7.1 ps        0
Setup and hold, slice               run 21 sign-off              +24.7, +5.9 / +19.3, +6.1 ps        0
Flat setup and hold, both levels    run 21, sign-off extraction  +28.0, +0.9 / +14.8, +3.9 ps        0
SRAM timing views                   every run                    typical only                        SS and FF
==================================  ===========================  ==================================  ========

The ``core_clk`` insertion keeps 46.0 ps under its limit after the update,
where release 1.0 kept 5.4 ps, and the spread keeps 9.1 ps under its limit.
A placed trunk of ``BUFx12f`` carries the clock from the pin to one tap for
each column of slices, on M6 and M7 at 0.12 um spacing (Specification,
section 8.1), and the project's own check holds the latest arrival to
560 ps, so that a rebuilt top keeps room. The slice's own tree takes up to
254.5 ps of the insertion at SS on the router's extraction, 34.5 ps over its
220 ps share, and the top's part is shorter than its share by more than
that. A rebuilt top must still be measured again before its views are
integrated.

The slice output ``scan_out[1]``, driven from ``u_put.put_len_q[1]``, has
the narrowest setup window of either level. The slice's flow gives a
``BUFx6f_ASAP7_75t_L`` port buffer to every output whose setup at SS stays
under 8 ps after the routed repair, and in run 21 this output is the only
one to take it. The project's window check (``make check-recovery``) reads
its window at +13.0 ps before the update and +10.8 ps after it, at SS on the
sign-off extraction, so it meets the project's own target of a window wider
than +5.0 ps. The narrowest input window is that of ``scan_in[0]``, +24.6
and +20.1 ps. The slice's sign-off times the same output path at +39.0 and
+37.3 ps, and the flat timing of both levels, which times the whole hop,
meets setup by +28.0 and +14.8 ps. The window lies inside the block and
needs nothing of the chip, but a rebuilt top must keep the slice's port
budgets (Specification, section 3.3).

A ``SNOOP`` that is forwarded to the host, or that finds its line neither
owned nor in the block, is answered within the Specification's bound of 9
cycles, with no cycle to spare when it misses its response slot.

The top's inputs carry 1,291 hold buffers, some of which pad their ends
beyond the margin that the hold repair aims at. With every corner and mode
still at 3 ps or more of hold, 120 of the buffers on their worst paths could
go on the placement estimate that the repair worked on, and 198 on the
routed extraction (``make hold-classes`` and ``make hold-ports-top``, read on
run 21's layouts). They cost area and power, not timing, and a later
release may take them out.

The SRAMs have typical-only timing models, so every timing figure that passes
through an SRAM, and the Liberty views that contain them, are estimates.
