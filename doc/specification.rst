.. ============================================================================
.. specification.rst  Block specification, floorplan and clocking
.. ============================================================================

===========================
Denebola-WCB Specification
===========================

1. Design
=========

Denebola-WCB (``wcb_top``) is the remote-store write-combining and ownership
unit of the scale-up NIC, and there is one in each NIC. The NIC is home agent
for a window of remote memory that the host caches over the coherent host
link. The block grants the host ownership of 64-byte lines, collects dirty
evictions and snoop data, combines them into puts of up to 256 bytes toward
the fabric, and settles races per line.

The block is built in ASAP7 at 1.0 GHz as a top level that holds eight
placements of one hardened partition (``wcb_slice``). A slice owns the lines
whose line-address bits [4:2] equal its index, so the four lines of an aligned
256-byte block always land in one slice. The line address is 40 bits. The
block holds 40 SRAMs and, as routed in run 12, 488,835 standard cells, or
500,693 after the kit update in its ECO trial, where about 225,000
instances were planned. Hold buffers and repeaters make up most of the
difference (section 11.1).

At 1.0 GHz one 64-byte line per cycle matches the host link's 64 GB/s per
direction. The block takes one line per cycle from the host link and sends
one put beat per cycle to the fabric when addresses are interleaved over the
slices (consecutive 256-byte blocks on consecutive slices). Section 11.4
gives the fabric completion latency that each put length needs. A
slice takes lines at up to one per cycle in bursts but makes only 0.5
ownership changes per cycle, because each change is a read and a write of its
single-ported directory SRAM. Its directory work therefore waits in a
16-entry queue while the line data goes on to the combining buffer at once.

Ports, message formats, registers and the slice port contract are defined in
the Denebola-WCB Interface Definition. This specification describes how the
block meets them.

2. Levels, clocks, modes and resets
===================================

2.1 Names
---------

The names below are used by the RTL, the constraints and the sign-off limits,
and are fixed.

=====================  ====================  ==============================================
Item                   Name                  Value
=====================  ====================  ==============================================
Top level              ``wcb_top``           own cells of section 11.1, slices
                                             ``u_slice0`` to ``u_slice7``
Partition              ``wcb_slice``         cells of section 11.1, 5 SRAMs
Core clock             ``core_clk``          1.0 ns, enters at the southwest corner
Register clock         ``reg_clk``           10 ns, asynchronous to ``core_clk``
Modes                  ``func``, ``shift``   ``shift`` runs both clocks at 10 ns with
                                             ``scan_en`` at 1
Resets                 ``core_rst_n``,       active low, asynchronous inputs,
                       ``reg_rst_n``         synchronized in the top
Slice reset            ``rst_n``             synchronous to ``core_clk``, from the top's
                                             reset pipeline
Sizing parameter       ``COMBINE_GROUPS``    combining groups per slice, 32 planned,
                                             24 to 32 accepted
=====================  ====================  ==============================================

2.2 Clocks and modes
--------------------

``core_clk`` clocks both levels and all interfaces except the register port.
``reg_clk`` clocks only the register port's side of the register crossing
(``wcb_reg_port``). The two clocks are asynchronous, and the only path between
them is the four-phase crossing of section 6.5.

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode both clocks run at 10 ns
with ``scan_en`` at 1.

2.3 Resets
----------

Both resets are active low and asynchronous at the pins. Each is synchronized
to its own clock in ``wcb_reset``. The synchronized core reset reaches the
slices as ``rst_n`` through a reset pipeline with one stage per column in the
spine, so it is synchronous at the slice pins. Flip-flops have a synchronous
reset or none, because the kit's scan flip-flops have no asynchronous reset. A
flop behind a clock gate that must reset has the reset in its gate's enable.

No port accepts a transfer while the logic behind it is in reset. While the
core domain is in reset, ``ing_ready``, ``hrsp_valid`` and ``fput_valid`` are
low, and fabric credits and completions that arrive are discarded. While the
register domain is in reset, ``reg_ack`` is low.

``core_rst_n`` is the NIC core reset, which also resets the link controller
and the fabric port. Both neighbours therefore drop their outstanding
transfers and restart the credit exchange with the block.

The fabric credit count leaves reset later than ``core_rst_n`` rises,
because the reset passes the two synchronizer stages and the four stages of
the reset pipeline to the east end, and the credit input register follows.
Counting the first cycle with ``core_rst_n`` high as cycle 0, the first credit
that is counted is the one high in cycle 6. When the rise comes too close to
a ``core_clk`` edge for the synchronizer, it is cycle 7. A credit before then
is lost, and the block holds fewer credits than the fabric port has granted
until the next core reset. The Denebola-WCB Interface Definition, section 5,
therefore keeps the fabric port's first credit to cycle 16 or later, which
leaves 9 cycles for a longer reset path.

A reset of the core domain alone clears the core logic of both levels and
leaves the register port idle. Combining groups, put, snoop and parking
entries, queues, credits, counters and registers are cleared. The directory
SRAM keeps its rows through a reset, so after the reset each slice writes its
256 directory rows invalid and only then returns its input credits.
``ing_ready`` stays low until all eight slices have finished. A register
access made during a core reset is held without ``reg_ack`` until the core
domain leaves reset. The core side's acknowledge and read-data hold
registers follow the request and are not cleared by the core reset, so an
access acknowledged before the reset completes with its data.

A reset of the register domain alone leaves traffic running. The crossing is a
four-phase level handshake and its synchronizers have no reset, so a reset of
either side alone returns both sides to idle without a phantom access.

The behaviour seen at the ports is given in the Denebola-WCB Interface
Definition, section 6.

3. Units
========

3.1 Top-level units
-------------------

The top-level units sit in the spine between the two rows of slices.

==================  ==========================================================  ===============================
Unit                Function                                                    Main storage
==================  ==========================================================  ===============================
``wcb_ingress``     port register and skid buffer, steering by address bits     3 x 577 flops
                    [4:2] at the west end, 4 credits per slice
``wcb_egress``      fabric credit count, round-robin over slices with whole     5 x 578 flops
                    puts, equal-latency grants, column merge stages,
                    completion routing
``wcb_rsp_merge``   2:1 merge register per column in the spine, per-column      4 x 97 + 4 x 4 x 97 flops
                    FIFOs (4 deep, credit based, bypassed when empty) at the
                    west end, round-robin, output skid buffer
``wcb_regs``        control, status and per-slice event counters in the core    about 1,600 flops
                    domain
``wcb_reg_port``    ``reg_clk`` handshake and the four-phase crossing           about 120 flops
``wcb_reset``       reset synchronizers and the core reset pipeline to the      a few flops
                    slices
==================  ==========================================================  ===============================

3.2 Slice units
---------------

Each slice contains the units below. The directory and the race table are the
hardest units, and the protocol models of section 4.3 check their rules.

==================  ==========================================================  ===============================
Unit                Function                                                    Main storage
==================  ==========================================================  ===============================
``wcb_slice_in``    input register, 4-entry input queue, decode, credit         5 x 577 flops
                    return
``wcb_dir``         ownership directory, 16-entry work queue, one-cycle         one 256x128 SRAM, about 900
                    lookup, tree pseudo-LRU, victim choice, read-modify-write   flops
                    with same-set bypass, clear after reset
``wcb_combine``     group table, match and allocate back to back, ageing and    32 x 52 + 4 x 520 flops,
                    drain choice, two data banks with two pending writes per    four 64x256 SRAMs
                    bank
``wcb_race``        16 put entries, 8 snoop entries, 8 parking entries          about 2,000 flops
``wcb_put``         splits groups into contiguous runs, put header, request     about 1,200 flops
                    and grant, SRAM reads, output stage
``wcb_slice_rsp``   response assembly and credit-based output                   about 500 flops
==================  ==========================================================  ===============================

3.3 Slice boundary
------------------

The slice ports and their timing are given in the Denebola-WCB Interface
Definition, section 8. Each slice port is registered inside the slice next to
its pin, so each path across the boundary is one flop-to-flop hop, split
between the two levels by the slice constraints. ``slice_id`` is static and
tied at the top.

Each budget is the top's part of the hop, counted from the mean arrival of
``core_clk`` at the slice registers. For an input it is the arrival at the
slice pin, the latest at SS for the maximum and the earliest at FF for the
minimum. For an output it is the time from the slice pin to the top's capture
register, with that register's setup or hold time and its clock arrival.
Each value was measured on the top of run 12 with the slice's timing views
and the sign-off extraction, as the slack that the top reads at the slice pin
less the slack that the slice alone reads with budgets of 800 ps and 0 ps.
The slice's own path and its hold cells are in both slacks and cancel.

The budgets follow from the measured values by two rules:

* The maximum is the latest value of the group plus at least 40 ps, rounded
  up to 100 ps.
* The minimum is the earliest value of the group less 5 ps, rounded down to
  5 ps.

The 5 ps covers a rebuild of the top that moves its clock or wires by that
much. The views are already the cautious side there, because a flat session
of both routed netlists read the earliest arrival at the binding pin of each
input group but the scan inputs 0.5 to 5 ps later than the views. The 40 ps
covers the spine paths at SS, where flat timing and the views differed by up
to 29 ps. Hold binds at FF, so the minimums are taken there. At SS the
outputs' values are up to 13 ps lower, which the slice's outputs cover with
the hold slack that they keep at that corner.

The measured values of run 12 and the budgets of the functional mode are
given below in ps. ``slice_id`` has no path at the top and takes the control
budget.

=====================  ===================================  ====  ========  ======  ========  ======
Group                  Ports                                Dir   Max, SS   Budget  Min, FF   Budget
=====================  ===================================  ====  ========  ======  ========  ======
Ingress valid          ``in_valid``                         in    609.3     700     94.5      85
Ingress message        ``in_hdr``, ``in_data``              in    716.8     800     30.7      25
Put grant              ``put_grant``                        in    645.5     700     49.8      40
Completion             ``cmp_valid``, ``cmp_data``          in    618.5     700     41.6      35
Response credit        ``rsp_credit``                       in    579.2     700     76.6      70
Control                ``rst_n``, ``slice_id``, ``cfg_*``   in    652.1     700     72.2      65
Scan                   ``scan_in``                          in    754.1     800     29.2      20
Ingress credit         ``in_credit``                        out   677.6     800     8.5       0
Put request            ``put_req``, ``put_len``,            out   749.3     800     1.0       -5
                       ``put_valid``
Put beat               ``put_last``, ``put_hdr``,           out   221.2     300     -15.7     -25
                       ``put_data``
Response valid         ``rsp_valid``                        out   412.5     500     -19.1     -25
Response data          ``rsp_data``                         out   226.7     300     -22.3     -30
Counter events         ``evt_*``                            out   659.4     700     -19.1     -25
Scan                   ``scan_out``                         out   691.1     800     5.1       0
=====================  ===================================  ====  ========  ======  ========  ======

The put beat and the response data go to the top's egress and merge
registers beside the slice, so they need a third of the time that the spine
paths take. The negative minimums of the outputs come from the top's capture
registers, which are clocked later than the slice registers. In ``shift``
mode the functional ports keep these budgets. The top's own scan ports take
4000 ps of the 10 ns cycle, and its wires to the slice scan pins up to 254 ps
more, so the slice's scan ports take 4500 ps as their maximum in that mode,
with the minimums above.

The top's side of each budget is held by the top's own sign-off, which times
the slice through its views.

4. Transaction handling
=======================

4.1 Normal operation
--------------------

An ``EVICT`` or a ``SNP_RSP`` with data carries a line into the slice. The
line data goes on to the combining buffer at once, and the message's
directory work enters the directory queue. A line joins the open group of its
aligned block, or opens a new group. A group drains as one put for each
contiguous run of its lines, and the put entry that carries it is held until
its fabric completion returns. The ``CMP`` of an ``EVICT`` follows that
completion.

A ``REQ_OWN`` or a ``SNOOP`` is a request. Its lookup reads the directory set
and, in the same cycles, matches the group table and the race table's
entries. The slice therefore knows at once whether the line is owned, whether
its data is in the block and whether a transaction is open for it. The
outcome of each message is given in the Denebola-WCB Interface Definition,
section 4.2.

4.2 Protocol rules
------------------

The rules below keep ownership and data correct when messages for one line
meet. The race table (``wcb_race``) holds the state that they need.

1. Each line has at most one open transaction in its slice. A request for a
   line with an open transaction waits in a parking entry and is replayed in
   arrival order when the transaction ends.
2. A ``GRANT`` or a recall's ``CMP`` for a line whose data is in the block is
   held until the completion of the put that carries the data. Data is in the
   block while it sits in a combining group or in a put in flight, and from
   the handshake of a crossing ``EVICT`` or of a ``SNP_RSP`` with data. The
   group that holds the line drains at once.
3. An ``EVICT`` that crosses a ``SNOOP`` sent to the host for the same line
   supplies the line's data. The later ``SNP_RSP`` without data then closes
   the snoop.
4. A directory victim leaves the directory at once. Its recall is tracked in
   a snoop entry, and the new line takes its way.
5. A slice does not stall its input waiting for a later ingress message.
   Snoop entries (freed by a ``SNP_RSP``) and put entries (freed by a fabric
   completion) are separate pools. ``EVICT`` and ``SNP_RSP`` wait only for
   combining groups, put entries, directory queue slots and bank write slots,
   which free without further ingress. A request that waits on a ``SNP_RSP``
   or on a free snoop entry is parked.

Rule 5 holds only while the link controller keeps at most 8 requests
outstanding at the block, counted until their ``GRANT`` or ``CMP``. This is
the integration rule of the Denebola-WCB Interface Definition, section 5. The
testbench's driver checks it, and the block counts a request accepted beyond
it as a protocol error. Section 11.4 shows why 8 parking entries then suffice.

Rule 5 also needs the link controller to take host responses without waiting
for ``ing_ready``. A slice takes its next message only while its response
queue has room, so a controller that holds ``hrsp_ready`` low until the block
takes an ingress message can stop both streams. The interface definition's
integration rules state this, with room at the controller for the
``SNP_RSP`` of the 64 ``SNOOP`` messages that the slices' snoop entries allow
at the host.

4.3 Model checking
------------------

The rules of section 4.2 are model-checked in Murphi at the smallest size at
which requests collide. One model covers the messages, and a message that a
state does not expect is an error in it. The other follows the slice pipeline cycle by cycle with all its
tables, and with only the stalls and bypasses that this specification states.
Both check ownership, data, order and deadlock, and ``make model`` runs them
outside CI. Each counterexample becomes a bench test.

No model result is recorded in this revision. The decisions that the models
force, and what each model leaves out, are added to this section when they
have run.

5. Memories
===========

Each slice holds five single-ported SRAMs, listed below. Each SRAM is
instantiated through a wrapper, as are clock gates (``wcb_clock_gate``, on the
kit's ICG with its test enable on ``scan_en``) and synchronizers
(``wcb_sync``).

============  ===================  ============  =========  ==================  ==========================================
Memory        Macro                Size (um)     Per slice  Wrapper             Use
============  ===================  ============  =========  ==================  ==========================================
Directory     ``fakeram_256x128``  16.72 x 84.0  1          ``wcb_sram_dir``    256 sets, each row four ways of 29-bit
                                                                                tag and 2-bit state plus 3 LRU bits
Line data     ``fakeram7_64x256``  33.25 x 46.8  4          ``wcb_sram_data``   two banks, each of two macros holding the
                                                                                low and high 32 bytes of a line
============  ===================  ============  =========  ==================  ==========================================

The directory's set index and tag are given in the Denebola-WCB Interface
Definition, section 4.1. The index takes address bits [1:0] as its low bits,
so the four lines of a block fall in four sets. A directory row uses 127 of
its 128 bits.

The data bank is line-address bit 0, and the data row is {group, line-address
bit 1}, so 32 groups would fill the 64 rows and the 24 of this build use 48. Consecutive lines of a block alternate
banks. A put read takes priority over an ingress write, because the egress
fixes when each beat leaves. A write that loses waits in one of its bank's two
pending registers. The put unit requests no put for a group while one of the
group's lines still waits in a pending register, so a put never reads a row
before its write. The grant's round trip also puts at least four cycles
between a put's request and its first read. A slice fed only lines of one
bank while it drains that bank can stall its input (Denebola-WCB Interface
Definition, section 4.5).

The kit ships no model for ``fakeram7_64x256``, and its model of
``fakeram_256x128`` ORs each write into the old row. The project's
simulations therefore use plain models of both. The kit's timing views of
both macros are typical only (0.7 V, 25 C), with a 218 ps read. Timing at SS
derates them by 10%, and any figure that rests on them is an estimate.

6. Pipelines
============

6.1 Ingress
-----------

A message accepted at the host ingress port passes the port register at the
west edge and the steering stage at the west end of the spine. The steering
stage sends it to its slice against one of that slice's 4 credits. The slice
registers it next to its pin, queues it in its 4-entry input queue and decodes
it. Line data goes on to combining at once, and directory work enters the
16-entry directory queue. The slice returns a credit with ``in_credit`` for
each queue entry that it frees. Both queues are bypassed when empty.

6.2 Directory lookup
--------------------

The directory lookup is fixed at one cycle. It holds the SRAM read, the read
data's wire to the compare logic, a 4-way tag compare and the hit and state
select. A lookup of a set whose write is still pending takes the new row from
the same-set bypass, not from the SRAM. The path budget at SS is estimated in
the table below.

=================================================  ==========
Item                                               Time (ps)
=================================================  ==========
Clock period                                       1,000
Setup uncertainty                                  -30
SRAM read, 218 ps with its 10% derate              -240
Left for wire, compare, select and capture setup   about 730
=================================================  ==========

The remaining time also carries the 5% late derate of the cells and wires.
The kit update of section 12 raises wire capacitance by 12% and takes its
delay from this margin. The directory SRAM is therefore placed upright at the
slice centre, with its read pins toward the compare logic.

6.3 Snoop latency
-----------------

A ``SNOOP`` that is forwarded to the host, or that finds its line neither
owned nor in the block, must give its response on ``hrsp_valid`` within 9
cycles of its ingress handshake when nothing else is queued ahead of it.
Cycle 0 is the cycle of the handshake. The table lists the register that
holds the message in each later cycle.

=====  ===========================================================================  =====
Cycle  Register                                                                     Level
=====  ===========================================================================  =====
1      ingress port register at the west edge                                       top
2      steering stage in the spine                                                  top
3      slice input register                                                         slice
4      directory SRAM has sampled the set index                                     slice
5      hit, way and state after the 218 ps read and the 4-way compare               slice
6      response register (race table and group table matched in cycles 4 and 5)     slice
7      column merge register in the spine                                           top
8      host response port register at the west edge (column FIFO bypassed),         top
       ``hrsp_valid`` high
=====  ===========================================================================  =====

The top offers the two slices of a column response slots on alternate cycles
(Denebola-WCB Interface Definition, section 8.2). A response that misses its
slot waits one cycle, so the bound is met in 8 or 9 cycles. The snoop latency
run measures both slot phases. A recall whose data is in the block completes
when its put does (rule 2 of section 4.2) and is outside the bound.

6.4 Egress
----------

Puts are scheduled at equal latency. The arbiter at the east edge grants a
whole put to the next requesting slice in round-robin order when the fabric
credits cover its length. The grant path to each column carries delay
registers, so that grant plus data latency is the same for all slices. Puts
from different slices therefore never meet at a merge stage, and the port
sends one beat per cycle. The data path is a chain of one merge register per
column, west to east, followed by the put port register at the east edge.
Fabric completions are registered at the east edge and routed to the slice
named in their tag.

6.5 Responses and registers
---------------------------

A slice sends a response in a slot that the top offers with ``rsp_credit``.
The column merge register takes the two slices of its column on alternate
cycles. At the west end each column has a 4-deep FIFO, bypassed when empty,
and a round-robin choice over the columns feeds the output skid buffer and
the host response port register.

The register port's ``reg_clk`` side (``wcb_reg_port``) passes each access to
``wcb_regs`` in the core domain through the four-phase crossing, with request
and acknowledge each synchronized by ``wcb_sync``.

7. Floorplan
============

7.1 Data flow and pin edges
---------------------------

The floorplan follows the data flow. Ingress arrives on the west edge and fans
out along a horizontal spine between two rows of four slices. Puts converge on
the east edge, and responses return west. The top's pins are placed by
interface as below.

=============================================  ==========================================
Interface                                      Edge
=============================================  ==========================================
Host ingress and host response                 west, facing the host link controller
Fabric put and fabric completion               east, facing the fabric port
Register port, scan, resets and ``reg_clk``    south
``core_clk``                                   southwest corner, from the NIC clock tile
=============================================  ==========================================

7.2 Partition outline
---------------------

The partition outline is derived from its area at 54% utilization, SRAMs
included, at about 1.4:1 with the long edge on the spine. The figures are
estimates, and the outline is set from the first synthesis and fixed at RTL
freeze.

===========================================  ===============
Quantity                                     Value
===========================================  ===============
Standard cells (26,000 instances, estimate)  about 5,500 um2
SRAMs, 16.72 x 84.0 + 4 x 33.25 x 46.8       7,629 um2
Area at 54% utilization                      about 24,300 um2
Outline at 1.4:1                             184 x 132 um
===========================================  ===============

A slice has about 1,320 pins, all on its spine edge on M5 (M3 where
needed), with its port registers in a band along that edge. Data bank 0 and
bank 1 are placed at the west and east edges, each as two SRAMs stacked with
their pins facing inward. The directory SRAM stands upright at the centre,
with the group table and the race table beside it. The macros' pins are all
on one long edge on M4, and the macros block M1 to M4 only, so M5 and M6 pass
over them.

7.3 Top outline and spine
-------------------------

The top holds four columns of slices, with 12 um channels between columns and
12 um margins at the edges. The south row is mirrored (MX), so each slice's
pin edge faces the spine. The spine holds the top's logic and is not a plain
channel. Its width follows from the 2.2:1 outline, as the table shows.

=========================================  ==========================
Quantity                                   Value
=========================================  ==========================
Width, 4 x 184 + 3 x 12 + 2 x 12           796 um
Height at 2.2:1                            about 362 um
Spine, 362 - 2 x 132 - 2 x 12              74 um
Top outline                                796 x 362 um
=========================================  ==========================

The top's cells take well under a tenth of the spine's area (estimate), so
the spine's width is set by its wiring, which section 7.5 checks.

7.4 Placement regions
---------------------

The top's logic is placed by region as follows.

==========================  ======================================================================
Region                      Content
==========================  ======================================================================
Spine, west end             ingress port registers and steering stage, response FIFOs and port
                            register, register block
Spine, each column          egress merge stage, response merge register, reset pipeline stage
Spine, east end             put arbiter, fabric credit count, put port register, completion port
                            register
==========================  ======================================================================

7.5 Routing layers and the spine cut
------------------------------------

Slices route on M1 to M6 and the top on M1 to M7, with M8 and M9 carrying
power. The top crosses the slices on M7 only, so all east-west top wiring runs
in the spine. The steering stage sits at the west end, so the ingress bus
crosses each cut of the spine once. The worst cut lies between columns 0 and
1, and the wires that cross it are counted below.

==================================================  =============
Wires                                               Count
==================================================  =============
Ingress bus                                         577
Egress merge chain                                  578
Merged responses of columns 1 to 3                  291
Completions                                         33
Grants, credits, configuration, events and scan     about 150
Total                                               about 1,630
==================================================  =============

The cut is carried by the horizontal layers M4 and M6, whose tracks in the
74 um spine are counted below.

=====================================  =========  ==========
Layer                                  Pitch      Tracks
=====================================  =========  ==========
M4                                     48 nm      1,541
M6                                     64 nm      1,156
Total                                             2,697
After the router's 25% derating                   about 2,020
=====================================  =========  ==========

The cut therefore fills about 81% of the derated tracks. M2 is not counted,
because the spine's rows use it for local wiring and its resistance is more
than twice that of M4. If the top's first global route overflows in the
spine, the spine is widened before anything else is changed.

7.6 Outlines at RTL freeze
--------------------------

The RTL is frozen at the commit that declares it in the README. Both outlines
are fixed from that point, and a later RTL change needs a reason from a
report, a review or a failing test. The frozen outlines are listed below.

==========  =======================  ============  ===========  ==============
Level       Outline                  Aspect        Die area     Utilization
==========  =======================  ============  ===========  ==============
wcb_slice   193.536 x 140.400 um     1.38:1        27,172 um2   54% at start
wcb_top     833.328 x 379.350 um     2.20:1        316,123 um2  spine logic
==========  =======================  ============  ===========  ==============

The slice outline was set from the first synthesis (35,296 cells at
``COMBINE_GROUPS`` = 24) at 54% starting utilization with its SRAMs. The top
outline follows from four columns of slices, 11.664 um channels, 12.096 um
margins and a 74.25 um spine.

8. Clocking
===========

8.1 Core clock
--------------

``core_clk`` enters at the southwest corner. A placed trunk of ``BUFx12f``
cells runs from the pin along the margin below the south row of slices and
branches as a balanced tree to one tap for each column of slices, on the
spine midway between the column's two slice clock pins, with a repeater
every 300 um. Its nets keep to M6 and M7 at 0.12 um spacing. Below the taps
the tree builder feeds the eight slice clock pins, at the middle of each
slice's pin edge, and the spine flops, which it balances against the
insertion inside the slices, so that the ``core_clk`` registers of both
levels see about the same arrival. In each slice every SRAM has a clock
buffer of its own, hung so that the SRAM leads its launching registers by
up to 15 ps at FF and 75 ps at SS when the tree is built. The insertion
budget is split as below.

=====================================================  ==========
Segment                                                Budget
=====================================================  ==========
Top trunk and tree, clock pin to slice clock pins      350 ps
Slice tree, clock pin to registers and SRAMs           220 ps
Total                                                  570 ps
Insertion limit                                        600 ps
=====================================================  ==========

In run 21 the latest flat arrival is 524.5 ps at SS before the update and
554.0 ps after it, on the sign-off extraction. The slice's own tree takes up
to 254.5 ps of it at SS on the router's extraction, 34.5 ps over its share,
and the top's part is shorter than its share by more than that.

Skew is at most 100 ps over all ``core_clk`` registers of both levels, and is
measured flat across the hierarchy. The insertion limit balances the block
with the link controller and the fabric port, whose registers are clocked
from the same tile. Port budgets count from the mean clock arrival at the
top's registers.

8.2 Register clock and shift
----------------------------

``reg_clk`` drives a small tree over the ``wcb_reg_port`` flops. It
has no insertion limit because no path leaves its domain except through the
synchronizers. In ``shift`` mode both trees run at 10 ns.

9. Power grid and IR drop
=========================

The partition grid uses M1 and M2 rails and M5 and M6 straps, and its M6
straps are the block power pins. The top grid is an M8 and M9 mesh with via
stacks down to the spine's rows; over each slice it adds M7 and dense M8
straps, which join the slices' M6 straps at every crossing. The spine's
stacks from M5 to M8 are capped at five rows of cuts, which keeps their M6
and M7 pads under the 0.64 um width rule. The SRAMs'
supply rails on M4 are reached from the M5 straps above them.

The static IR-drop limit of 3% per rail is split between the levels, because
their drops add. The split is given below.

=============  ========  ===========================================
Level          Share     Sources of the analysis
=============  ========  ===========================================
``wcb_slice``  1%        the slice's M6 power pins
``wcb_top``    2%        the chip's bumps, not the whole top straps
Total          3%
=============  ========  ===========================================

Each SRAM counts 5 mW in the analysis, which is 25 mW per slice and 200 mW for
the block. The cells' power comes from the activity of the sustained workload.

The top's analysis is fed at the chip's supply bumps, which stand over the
block on a square grid of 50 um for each rail, with 16 um pads. The VSS grid
is offset from the VDD grid by 25 um in both axes. Each bump feeds every M9
strap of its net under its pad, at three points 6 um apart along the strap.
The straps of both levels are listed below.

=========  ======  =========  ==========  ===========================================
Layer      Level   Width      Pitch       Purpose
=========  ======  =========  ==========  ===========================================
M1, M2     both    0.018 um   row         cell rails
M5         slice   0.12 um    5.4 um      rails to M6, SRAM supply pins below
M6         slice   0.288 um   5.4 um      block power pins
M5         top     0.12 um    10.8 um     spine rails to M8
M8         top     1.6 um     21.6 um     horizontal mesh over spine and
                                          channels, sparse to spare the spine's
                                          M6 and M7 tracks
M7         top     0.544 um   6.0 um      over the slices only, down to every
                                          crossing slice M6 strap
M8         top     2.0 um     6.0 um      over the slices only, sideways
                                          between the M9 straps
M9         top     2.0 um     6.0 um      vertical mesh under the bumps
=========  ======  =========  ==========  ===========================================

The pitch is that of each net, and the two nets' straps alternate.

10. Scan and clock gating
=========================

Every flip-flop is a scan flip-flop. A slice has 4 chains. The top has 16 scan
ports, and no chain crosses a clock domain. One port carries a chain of the
``reg_clk`` flops alone. The other 15 carry the 32 slice chains and the top's
``core_clk`` flops, stitched by location into chains of near equal length
without splitting a slice chain. At the flop counts of section 11.2 a slice
chain holds about 2,800 flops. Because 32 slice chains do not fit two to a
port, at least one top chain holds three of them, about 8,400 flops or 84 us
of shift at 100 MHz (estimate).

Clock gates cover the group table, the input queue, the race table entries,
the put output stage, the response FIFOs and the counters. Each gate's test
enable is on ``scan_en``.

11. Sizes and margins
=====================

11.1 Cell counts
----------------

The plan estimated about 26,000 instances for a slice and 17,000 for the
top's own logic, or about 225,000 for the block with its 40 SRAMs. The
counts measured at synthesis, after placement, after routing and after the
kit update are given below. They count standard cells, without SRAMs,
slices, tap and fill cells. The synthesis count is that of the synthesis
report less its SRAMs or slices, the placed count is that of the placement
report after timing repair, and the routed and updated counts are those of
the flow's final summary, which leaves out the tie cells (2 in the slice and
40 at the top in run 12).

=====================  =========  ========  ========  ============  ======
Level and run          Synthesis  Placed    Routed    After update  Limits
=====================  =========  ========  ========  ============  ======
``wcb_slice``, run 12  35,239     38,025    53,285    54,401        52,000
``wcb_slice``, run 13  not kept   not kept  44,539    not built     52,000
``wcb_slice``, run 14  35,233     37,920    44,539    44,562        52,000
``wcb_top``, run 12    26,453     38,074    62,555    65,485        34,000
``wcb_top``, run 14    26,245     38,065    64,361    65,665        34,000
``wcb_slice``, run 21  36,165     38,525    41,891    42,207        52,000
``wcb_top``, run 21    26,232     37,587    49,693    50,149        34,000
Block, run 12          308,365    342,274   488,835   500,693
Block, run 14          308,109    341,425   420,673   422,161
Block, run 21          315,552    345,787   384,821   387,805
=====================  =========  ========  ========  ============  ======

The block row counts eight slices and the top's own cells. The counts after
the update are those of the ECO on each run's layouts: on run 12 the ECO
trial (record "Kit update by ECO on the run-12 and run-14 layouts",
sections 1 to 6), on run 14 the ECO that
the update's sign-off runs judge (same record, section 7), counted in each
ECO's final summary. Run 13 rebuilt the slice alone, and
its build folder was not kept, so only its routed count is recorded (record
of run 13, section 6); run 14 built the same slice again from a clean
checkout, with the same layout, and the top on it (record of run 14). Run 21
is the clean-checkout build of release 1.2 (record "Release 1.2 (runs 19
to 21)"), whose top is synthesized against its own slice's timing views.
The limits files hold 52,000 and 34,000 cells, twice
the first estimates, and sign-off judges the synthesized netlist against
them.

The cells of each netlist are sorted by origin below with
``scripts/cell_classes.py``, on the run-12 netlists and those of the ECO
trial. Registers include the clock gates. Repeaters are the buffers that the
router's repair puts on long or heavily loaded nets. These totals include
the tie cells.

===========================  =========  ======  ======  =========  ======  ======
Class                        Slice,     Slice,  Slice,  Top,       Top,    Top,
                             synthesis  routed  update  synthesis  routed  update
===========================  =========  ======  ======  =========  ======  ======
Registers                    14,384     14,384  14,384  8,768      8,768   8,768
Inverters after registers    3,918      3,814   3,808   5,864      3,265   3,222
Other logic                  16,936     16,964  16,970  11,819     14,427  14,470
Tie cells                    1          2       8       2          40      40
Repeaters                    0          2,734   2,734   0          19,243  19,244
Port buffers                 0          14      14      0          582     582
Clock tree buffers           0          705     705     0          548     548
Hold buffers                 0          14,670  15,786  0          15,722  18,651
Total                        35,239     53,287  54,409  26,453     62,595  65,525
===========================  =========  ======  ======  =========  ======  ======

The synthesized netlists exceed the estimates for three reasons. The slice
holds 14,159 flops and 225 clock gates, where the inventory of section 11.2
counted about 11,200 flops, and the top holds 8,703 flops and 65 gates
against about 8,300. The kit's flip-flops have only an inverted output, and
3,918 inverters in the slice and 5,864 at the top take a flop's output
directly. At the top, the 48 event counters of ``wcb_regs`` with their
incrementers come to about 11,400 cells (record of run 1, section 3).

The layout flow then adds 18,048 cells to the slice and 36,142 to the top,
and hold buffers are the largest share at both levels. In the slice of run 12 they served scan shift
hops between clock leaves (8,548), the SRAM inputs (3,430) and the port
inputs (2,638). Run 13 orders each scan chain by clock leaf and takes the
port budgets of section 3.3, which leaves 5,856 hold buffers and 44,539
cells (record of run 13, sections 2 and 6). The top's repeaters drive the
spine's long buses, and 18,904 of its 19,243 stand in the spine.

Sorted by class with ``make hold-classes``, run 21's layouts hold 2,209
hold buffers in the slice and 5,400 at the top, and 2,525 and 5,839 after
the update. In the slice 414 serve the SRAM inputs, whose clock leads its
registers by no more than 75 ps at SS, 770 the port inputs and 808 the port
outputs. At the top 1,291 serve the port inputs, 1,673 the
scan hops and 2,436 the internal paths. Repeaters and port buffers make up
17,695 of the top's cells in run 21 (``scripts/cell_classes.py``).

The update swaps cells one for one, so it adds only what its repair needs.
On run 12 that was 1,116 hold buffers and 6 tie cells in the slice, and
2,929 hold buffers and one repeater at the top. On run 14, whose slice has
the derived port budgets, the ECO added 23 cells to the slice and 1,304 to
the top, and on run 21 it added 316 and 456.

Some of these cells were added against timing views that are not
signed-off models, so their counts are estimates. The slice's hold buffers
at the SRAM inputs answer the 50 ps of hold that the SRAMs' typical-only
views ask at every corner. The top's repair timed each slice through the
slice's Liberty views, so the top's hold buffers and repeaters follow those
views.

11.2 Flop counts
----------------

The flop counts per unit follow from the storage columns of section 3.

==================  ================  ==================  ================
Top unit            Flops             Slice unit          Flops
==================  ================  ==================  ================
``wcb_ingress``     1,731             ``wcb_slice_in``    2,885
``wcb_egress``      2,890             ``wcb_dir``         about 900
``wcb_rsp_merge``   1,940             ``wcb_combine``     3,744
``wcb_regs``        about 1,600       ``wcb_race``        about 2,000
``wcb_reg_port``    about 120         ``wcb_put``         about 1,200
``wcb_reset``       a few             ``wcb_slice_rsp``   about 500
Total               about 8,300       Total               about 11,200
==================  ================  ==================  ================

11.3 Combining groups
---------------------

``COMBINE_GROUPS`` was planned at 32 and may be set from 24 to 32. The first
synthesis gave 38,450 cells at 32 groups and 35,296 at 24, so it is set to
24, the value nearest 26,000 instances. Each group removed saves its 52 flops, its address comparator and
its share of the allocate and age logic. The data SRAMs keep their 64 rows,
of which 24 groups use 48.

Throughput holds across the range. With interleaved addresses a slice
receives a whole block in four cycles once in 32 cycles, and its group is
freed when the put has read the lines out, within about one round of the
arbiter. A slice then holds about two groups (estimate). ``make throughput``
runs the sustained workload at 24 and at 32 groups, and both gave 1000 lines
and put beats per 1,000 cycles.

11.4 Credits and entries
------------------------

The counts of the slice's queues and entries are summarized below and derived
after the table.

==========================  ======  =================================================
Item                        Count   Bound that it meets
==========================  ======  =================================================
Input credits per slice     4       one aligned block at one line per cycle
Directory queue entries     16      a run of 32 lines into one slice at 0.5 changes
                                    per cycle
Put entries                 16      fabric completion latency of each put length
Snoop entries               8       forwarded recalls within the 8-request rule
Parking entries             8       the 8-request rule
Pending writes per bank     2       a read burst of two cycles on one bank
==========================  ======  =================================================

Input credits. A block's four lines land in one slice on consecutive cycles,
and 4 credits let them pass without a stall. A slice frees an input queue
entry as soon as its line goes on to combining. A longer run of lines into
one slice continues at one line per cycle only if the credit loop, from a
credit's use at the steering stage to its return there, is at most 4 cycles.
Otherwise such a run proceeds at 4 lines per loop. The loop is set by the RTL
pipeline, and ``make throughput`` measures the rate with two and three
interleaved streams 4 KB apart.

Directory queue. A slice takes up to one line per cycle and makes 0.5
ownership changes per cycle, so a run of n ownership changes into one slice
leaves about n/2 of them queued at its end. The 16 entries absorb a run of 32,
which is eight interleaved streams whose blocks fall in one slice. Two and
three such streams leave 4 and 6. With addresses interleaved over the slices
a slice sees 4 lines in 32 cycles, or 0.125 changes per cycle. A slice fed
above 0.5 changes per cycle on average fills the queue and stalls its input.

Put entries. An entry is taken when the put unit requests the put and is
free again in the cycle after the slice has answered the put's completion
with one ``CMP`` per line. With interleaved addresses each slice receives one
line in 8 cycles, so a slice whose puts carry n lines sends one put in 8n
cycles. Its 16 entries keep up while an entry's whole occupancy is at most
16 x 8n = 128n cycles. The occupancy is the fabric latency, from the put's
first beat at ``fput_*`` to its ``fcmp_valid``, plus the slice's own share.
That share is 12 cycles for the request, the grant, the bank read, the merge
chain and the free cycle, and 5 + n cycles or more from the completion at the
port to the release. The ``CMP`` generator runs only in cycles without a
directory decision and with room in the response queue, so the second part
grows when requests and responses share the slice. The latency limits of the
Denebola-WCB Interface Definition, section 4.3, allow 32 cycles for the
slice's share, as the table shows.

==========  ================  ===============  =====================  ===============
Put length  Puts of a slice   Occupancy bound  Limit, 32-cycle share  Measured limit
==========  ================  ===============  =====================  ===============
One line    every 8 cycles    128 cycles       96 cycles              110 cycles
Two lines   every 16 cycles   256 cycles       224 cycles             237 cycles
Four lines  every 32 cycles   512 cycles       480 cycles             489 cycles
==========  ================  ===============  =====================  ===============

The measured limit is the longest fabric latency at which the sustained
workload still sends at least 999 beats per 1,000 cycles, recorded with the
throughput runs in ``runs/``. The slice's share there was 18, 19 and 23
cycles. Longer latency lowers the put rate and loses no data. The one-line
limit applies with ``COMBINE_EN`` low and interleaved addresses, where every
put carries one line.

Snoop entries. A forwarded ``SNOOP`` that finds its line owned holds a snoop
entry and stays outstanding until its ``CMP``, which follows the entry's
close. The 8-request rule therefore bounds forwarded recalls at 8, and 8
entries hold them at once while no victim recall is open. A victim recall's
entry outlives its ``REQ_OWN``, whose ``GRANT`` is not held by the recall. A
request that finds all 8 entries in use is parked, and each entry frees on a
``SNP_RSP``, which is never parked.

Parking entries. A parked request has had no ``GRANT`` or ``CMP``, so it is
still outstanding. The 8-request rule bounds the parked requests of a slice
at 8, and the input does not stall for want of a parking entry. A ninth
request, which breaks the rule, can stall the input and deadlock the slice.

Pending writes. Consecutive lines alternate banks, so a bank receives an
ingress write at most once in two cycles while traffic is interleaved. Put
reads hold one bank for at most two consecutive cycles, when a group holding
only lines 0 and 2 drains as two one-beat puts. A write then waits up to two
cycles, and two pending registers per bank hold it without stalling the
input. Lines of only one bank sent to a slice that drains that bank exceed
this, and stall the input as stated in section 5.

11.5 Timing margins and threshold voltages
------------------------------------------

Placed timing at SS must be within 5% of the period before the first full
pass of the flow. Flip-flops, latches and clock gates are LVT from the first
synthesis. SLVT is allowed for combinational cells up to 25% of the cells of
each level, and LVT is unrestricted.

12. Kit update and ECO
======================

The kit update bans all SLVT sequential cells, and the smallest drive of each
logic function that the kit offers in more than one drive. It also raises
wire capacitance per unit length by 12% on M1 to M7, in both the placement RC
and the extraction. A script applies both changes to a copy of the kit under
the build folder, and derives the banned list from the Liberty files.

The ECO runs on each closed routed database, partitions first and then the
top. It swaps each banned cell to the next drive or to its LVT twin, retimes
with the new RC, repairs setup and hold by sizing and buffering, and reroutes
incrementally. SRAM placements, partition outlines and all pins stay
unchanged. The frozen design's RTL and scripts stay as they are, so that make
rebuilds the frozen database. Any RTL or test change is a patch in ``eco/``
that make applies to a copy.

Because flip-flops, latches and clock gates are LVT, no SLVT sequential cell
is present before the update. The smallest drives are in use, however. The
clock-gate wrapper instantiates ``ICGx1_ASAP7_75t_L``, which is the smallest
of the kit's ICG drives and falls under the ban, so the ECO swaps the clock
gates to the next drive as well.

The directory lookup of section 6.2 and the long spine wires of the ingress
and egress are the paths most exposed to the capacitance rise.

Each level's ECO is signed off under a separate configuration with the same
locked limits, a ``[frozen]`` table of the SRAM placements, the partition
outlines and the pins, and the extracted capacitance raised by 12%.

12.1 Updated kit
----------------

``make kit`` writes the updated kit to ``build/kit`` with ``eco/kit.py``. The
folder holds copies of the platform files that the flow and sign-off read,
at their usual paths, so that a flow can take it as ``PLATFORM_DIR`` and a
sign-off corner can name its Liberty and rules (``corner[].lib``,
``corner[].rcx``). These are the NLDM Liberty files of the SEQ, INVBUF,
SIMPLE, AO and OA families in LVT and SLVT at SS, TT and FF, the SRAM views,
the technology and cell LEF and GDS files, the layer and track files,
``setRC.tcl`` and ``rcx_patterns.rules``. No file of the kit is committed.

The banned cells are derived from the SS Liberty files of each threshold
voltage. The cells of one flavour are grouped by function, which is the truth
table of every output function together with the pin names and directions,
and for a sequential cell also its ff, latch or statetable group and its
clock-gating type. The drive is read from the cell name, so that xp33 ranks
below xp5, xp67, x1 and x2. In a group with more than one drive, the cells of
the smallest drive are banned. Every SLVT flip-flop, latch and clock gate is
banned as well. Where the rule leaves a choice, the stricter reading is
taken:

* HB cells have the function of BUF and join its group. All four have the
  smallest drive of that group (xp67) and are banned.
* A cell is also banned when it has the smallest drive of its name family,
  the cells of its group with the same stem and suffix. This adds BUFx2,
  BUFx4f (smallest of the f buffers), CKINVDCx5p33 and ICGx2p67DC.
* A fractional drive ranks with its whole number, so x1p5 would be banned
  together with x1 where x1 is the smallest. No group of the kit has this
  case, so the reading adds no cell.

The counts per flavour are given below.

========  =====  ======  ======  ===============  ===========  =========
Flavour   Cells  Groups  Banned  SLVT sequential  By function  By family
========  =====  ======  ======  ===============  ===========  =========
LVT       202    89      52      0                48           4
SLVT      202    89      77      33               41           3
========  =====  ======  ======  ===============  ===========  =========

A banned cell is replaced by the next larger allowed drive of its name
family, or where the family has none, by the next larger allowed drive of its
function (HB cells by BUFx3). An SLVT sequential cell is replaced by its LVT
twin. No replacement has a lower output ``max_capacitance`` than the cell
that it replaces, which confirms the order read from the names. The list with
each cell's reason and replacement is written to ``build/kit/banned.txt`` and
``build/kit/banned.json``. ``build/kit/dont_use.tcl`` sets ``kit(dont_use)``
and ``kit(replacement)`` for the ECO scripts, and every banned cell carries
``dont_use : true`` in the copied Liberty files.

In ``setRC.tcl`` the capacitance of ``set_layer_rc`` on M1 to M7 and of both
average wires (``set_wire_rc -signal`` and ``-clock``) is raised by 12%. In
``rcx_patterns.rules`` the coupling and fringe columns of every OVER, UNDER,
DIAGUNDER and OVER/UNDER table of Metal 1 to 7 are raised by 12%, in 2,005
rows. Distances, resistances, the RESOVER tables and the tables of M8 to M10
are unchanged. The script stops without writing the kit on a Liberty group
or rules line that it cannot read, and where a table or ``set_layer_rc``
line of M1 to M7 is missing. Extraction of the run 12 layouts with both rules
gave 1.12 times the capacitance on every net of both levels (Kit update
estimate on the layouts of run 12, section 2). No signal net of either level
is routed on M8 or M9.

13. Targets
===========

The block's targets are listed below with the check that measures each. Timing
targets hold at SS (0.63 V, 100 C) with 5% OCV, and hold is also checked at
FF. Figures marked in section 11 as estimates are replaced by measured ones in
``runs/``.

==========================================  ====================================  ==========================================
Target                                      Value                                 Measured by
==========================================  ====================================  ==========================================
Core clock period                           1.0 ns (``core_clk``)                 sign-off slack, both levels, SS and FF
Register clock period                       10 ns (``reg_clk``), asynchronous     sign-off slack and crossings, top
Scan shift                                  10 ns on both clocks                  sign-off slack in ``shift``, scan shift
                                                                                  simulation through each chain
On-chip variation                           5%, early and late                    sign-off sdc
Setup uncertainty                           30 ps                                 sign-off sdc
Hold uncertainty                            10 ps                                 sign-off sdc
Input delay, host ingress                   400 ps                                sign-off sdc and slack, top
Input delay, fabric completion              500 ps                                sign-off sdc and slack, top
Input delay, register port                  4 ns                                  sign-off sdc and slack, top
Output delay, host response                 450 ps                                sign-off sdc and slack, top
Output delay, fabric put                    500 ps                                sign-off sdc and slack, top
Output delay, register port                 4 ns                                  sign-off sdc and slack, top
Partition starting utilization              54%                                   floorplan check in CI
Plain top-level channels                    at most 12 um wide                    floorplan check in CI
Top outline                                 about 2.2:1, two rows of four         floorplan check in CI
Partition outline                           about 1.4:1, fixed at RTL freeze      floorplan check in CI
Pin edges                                   host west, fabric east, register      floorplan check in CI
                                            port south
Clock entry                                 southwest corner                      floorplan check in CI
Routing layers                              slices M1 to M6, top M1 to M7, M8     sign-off routing, floorplan check in CI
                                            and M9 for power
``core_clk`` insertion delay                at most 600 ps                        flat clock check over both levels
``core_clk`` skew                           at most 100 ps                        flat clock check, sign-off clocks at
                                                                                  port registers
SLVT share                                  at most 25% of cells                  threshold-voltage count of each level's
                                                                                  final netlist
Static IR drop                              at most 3% per rail, 5 mW per SRAM    sign-off ir (1% slice, 2% top)
Ingress throughput                          one line per cycle, interleaved       ``FIGURE ingress_permille``, sign-off
                                                                                  goals
Put throughput                              one put beat per cycle                ``FIGURE put_beats_permille``, sign-off
                                                                                  goals
Combining groups                            24 to 32, throughput held             ``make throughput`` at 24 and 32
Snoop latency                               at most 9 cycles, no contention       ``FIGURE snoop_latency_cycles``,
                                                                                  sign-off goals
Ports during reset                          no transfer while the logic behind    core reset and register reset bench runs
                                            is in reset
Control outputs after reset                 none unknown                          four-state reset simulation
Full scan and clock gating                  all flops on chains, gates on         scan check in CI, scan shift simulation
                                            ``scan_en``
Size                                        about 225,000 instances, 40 SRAMs     first synthesis count, sign-off size
Banned cells after the ECO                  none at any level                     banned-cell check of each ECO netlist
Frozen items after the ECO                  SRAM placements, partition            ECO sign-off frozen check
                                            outlines, all pins
==========================================  ====================================  ==========================================

14. Sign-off names
==================

Each level has a locked limits file, ``signoff/wcb_slice.limits.toml`` and
``signoff/wcb_top.limits.toml``. The top's limits hold three goals on
testbench figures. The testbench prints them as ``FIGURE`` lines, which the
sign-off command reads under the names of the table.

====================================  ==================  ==============================  ============
Line printed                          Bench run           Goal                            Bound
====================================  ==================  ==============================  ============
``FIGURE ingress_permille N``         workload            ``bench_ingress_permille``      at least 999
``FIGURE put_beats_permille N``       workload            ``bench_put_beats_permille``    at least 999
``FIGURE snoop_latency_cycles N``     snoop latency       ``bench_snoop_latency_cycles``  at most 9
====================================  ==================  ==============================  ============

``ingress_permille`` is the number of lines accepted per 1,000 cycles, and
``put_beats_permille`` the number of put beats sent per 1,000 cycles, both
rounded. ``snoop_latency_cycles`` is the largest latency measured without
contention. The sign-off command takes a figure from the workload run when
that run prints it, so the snoop latency figure is printed by the snoop
latency run alone.

The sustained workload first takes ownership of up to 8,192 lines, then
evicts them one per cycle with addresses interleaved over the slices, while
the fabric model returns completions at the latency of section 11.4. When the
8,192 lines are consecutive, each slice gets 1,024 of them spread evenly over
its 256 sets, so the directories fill without a victim. Both throughput
figures are measured over the steady part of the eviction phase. The
workload's activity also drives the power and IR-drop analysis.
