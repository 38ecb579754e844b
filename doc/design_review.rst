.. ============================================================================
.. design_review.rst  Architecture review findings and their cover
.. ============================================================================

==========================
Denebola-WCB Design Review
==========================

1. Review
=========

The architecture of the Denebola-WCB Specification was reviewed against the
block's requirements before design work began, by working concrete cases
through it step by step. The cases covered area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards, and the budgets were recomputed.
Only faults that could be shown with a failing case were kept. The
specification was then fixed. Later work that changes the architecture is
reviewed in the same way, and its findings are added to this table.

Serious findings break a target, the data or the protocol in ordinary
traffic. Minor findings concern an estimate, an unstated assumption or a rare
reset case.

2. Findings
===========

Each finding is listed below with its failing case, its severity, the fix now
in the specification or the Denebola-WCB Interface Definition, and the test or
run that covers it. Bench runs are named by their test.
``make throughput`` runs the interleaved streams at ``COMBINE_GROUPS`` 24 and
32, and ``make model`` runs the Murphi models.

=====  ==============================================  ========  ============================================  ==================================
ID     Failing case                                    Severity  Fix, or reason for none                       Covered by
=====  ==============================================  ========  ============================================  ==================================
DR-1   Two eviction streams 4 KB apart, interleaved    serious   The directory work of a message goes to a     Workload run
       line by line, send 8 consecutive messages to              16-entry queue while its data goes on to      (``ingress_permille``).
       one slice. Each needs a read and a write of               combining at once. The block rate is defined  ``make throughput`` with two and
       the single-ported directory, so the slice                 with addresses interleaved over the slices,   three streams 4 KB apart, checking
       takes one per 2 cycles, its 4 credits run out             and the per-slice rate of 0.5 changes per     rate and data. Snoop latency run,
       and the whole ingress stalls (727 to 800 lines            cycle is stated.                              for the queue bypass.
       per 1,000 cycles against 999).
DR-2   ``EVICT X`` clears the directory and leaves X   serious   A request's lookup matches the group table    Races run, one case for each of
       in open group g. ``SNOOP X`` then finds X                 and the put entries. The group drains at      the three ways. Data property of
       neither owned nor tracked and returns ``CMP``             once, and the ``CMP`` waits for the put's     the message model in
       at once, and the home reads stale memory. The             completion (protocol rule 2).                 ``make model``.
       same happens when the data arrives by a
       crossing ``EVICT`` or a ``SNP_RSP`` with data.
DR-3   After power-up or a scan pattern the directory  serious   Each slice writes its 256 rows invalid after  Four-state reset simulation. Core
       rows hold garbage. Lookups read X in                      reset and returns its credits only then       reset run with a request in the
       simulation, and in silicon about a third of               (``ing_ready`` low for about 260 cycles).     first cycle after ``ing_ready``
       the sets look full and recall lines the host              The project writes plain models of both       rises, then ``REQ_OWN X``,
       never owned. The kit's model ORs writes, so               SRAMs.                                        ``EVICT X``, ``REQ_OWN X``.
       state 01 overwritten by 00 stays 01.
DR-4   16 ``REQ_OWN`` misses into full sets take all   serious   Separate pools of 16 put entries and 8 snoop  Pipeline model in ``make model``
       16 entries of the one tracking pool for their             entries. A request that needs a snoop entry   with one entry of each kind.
       recalls. 33 ``EVICT`` messages at a 2 KB                  parks while none is free.                     Backpressure run with this
       stride fill the 32 groups, no put can start                                                             sequence.
       for want of an entry, and the 33rd ``EVICT``
       blocks the ``SNP_RSP`` messages that would
       free them.
DR-5   Nine requests that each wait on a pending       serious   The limit of 8 outstanding requests is an     Races run that parks 8 requests in
       ``SNP_RSP`` in one slice overflow its 8                   integration rule of the interface definition  one slice and completes them.
       parking entries and stall the input ahead of              and the integration notes. The testbench's    Protocol errors run that breaks
       the ``SNP_RSP`` messages.                                 driver checks it, and the block counts a      the rule and reads the count.
                                                                 breach in ``REQ_LIMIT_ERRORS``.
DR-6   An idle block holds all fabric credits, a core  serious   ``core_rst_n`` is the NIC core reset and      Core reset run in mid-traffic,
       reset zeroes the count, and the fabric never              also resets the link controller and the       with the testbench's link and
       returns them, so no put is granted again. A               fabric port, so both restart their credit     fabric models reset with the
       reset after beat 2 of a put leaves it without             exchange and drop their transfers.            block, and an access in the first
       ``fput_last``. A stale completion can match a                                                           cycle after.
       new put in the same entry and release a
       ``GRANT`` early.
DR-7   With the steering stage at the spine centre,    serious   The steering stage moves to the west end,     The top's first global route, with
       the cut between columns 0 and 1 carries the               and responses merge per column in the spine.  its congestion map and overflow
       ingress bus twice and six slices' responses,              The cut falls to about 1,630 wires, about     recorded in ``runs/``.
       about 2,520 wires. M2 gives only about 1,640              81% of derated M4 and M6. The spine is
       usable tracks because of the rows, and M4 and             widened first if the global route overflows.
       M6 (about 2,020 after derating) cannot hold
       the cut.
DR-8   A group holding only lines 0 and 2 drains as    serious   Two pending writes per bank. The one-bank     Backpressure run with one-bank
       two one-beat puts, both from bank 0, while                stall case is stated in the interface         lines against a draining bank,
       writes to bank 0 arrive. A write then waits               definition, and throughput is defined at the  checking that no data is lost and
       two cycles and the next one stalls the input.             block with interleaved addresses.             recording the stall.
       Lines of one bank sent to a slice that drains
       that bank halve its rate.
DR-9   The core raises its acknowledge with read       minor     The core side's acknowledge and read-data     Core reset run with a register
       data, and a core reset clears both before the             hold registers follow the request and are     read whose acknowledge window
       register side's synchronizer has passed the               not cleared by the core reset.                holds the reset.
       acknowledge. ``reg_ack`` then returns 0 as the
       read data.
DR-10  The top's inventory (about 8,000 flops, four    minor     No design change, because the ceiling of      First synthesis count in
       578-bit merge selects, FIFO selects, counters             34,000 still holds. The estimate is marked    ``runs/``.
       and the register read select) comes to about              low and is replaced at the first synthesis.
       16,750 cells before repeaters and hold
       buffers, so the 17,000 estimate is low.
DR-11  Without combining, each slice sends one-line    minor     The interface definition states the fabric    Workload run with the fabric model
       puts at 1/8 per cycle, so 16 put entries                  completion latency that the design supports   at the stated latency.
       sustain one beat per cycle only if completions            with full puts, and the specification
       return within 128 cycles.                                 derives it for full and for one-line puts.
DR-12  Each evicted line must first be owned, so a     minor     The workload takes ownership of up to 8,192   Workload run.
       stream of ``REQ_OWN`` and ``EVICT`` carries at            lines, then evicts them one per cycle, and
       most half a line of data per cycle and cannot             the figures are measured over the steady
       show the throughput.                                      part of the eviction phase.
=====  ==============================================  ========  ============================================  ==================================

3. Status
=========

No finding is open in the specification. The covering runs have been made
as listed below. Their logs are in the sign-off reports and their figures in
``runs/``.

=======================================  ============================================
Covering test or run                     Result
=======================================  ============================================
Bench runs on the RTL (all ten)          Pass in the sign-off bench and in the
                                         four-state simulator, commit f39f932
``make throughput``                      Pass, run 4 (``runs/throughput.rst``)
``make model``                           Both models pass with the two fixes of the
                                         protocol model document, commit a9e35e5
First synthesis count (DR-10)            ``runs/first_synthesis.rst``
Top's first global route (DR-7)          ``runs/first_placement.rst``
=======================================  ============================================
