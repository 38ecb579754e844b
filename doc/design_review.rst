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

4. Second review
================

A second review of the plan, made by reading only in the same way as the
first, raised the cases below. Each case was then run on the RTL as a
directed test, an assertion or a model variant. The design already handled
two of them, three needed a rule or a figure in the interface definition, and
the last concerns the top's IR-drop analysis. The table has the same form as
section 2.

=====  ==============================================  ========  ============================================  ==================================
ID     Failing case                                    Severity  Fix, or reason for none                       Covered by
=====  ==============================================  ========  ============================================  ==================================
DR-13  A completion releases a held ``GRANT`` in the   serious   None needed. The top offers a column's        Review run, which moves the
       north slice of a column in the cycle in which             response slots to its two slices on           ``REQ_OWN`` a cycle per trial
       the south slice grants a ``REQ_OWN``. Both                alternate cycles, and a slice sends only in   until the two ``GRANT`` messages
       slices send at once, and the column's one                 cycle c+2 of a slot offered in cycle c        pass each other at ``hrsp``,
       merge register keeps only one response, so a              (interface definition, section 8.2).          checked by the scoreboard.
       ``GRANT`` is lost.                                                                                      ``make bench-slots`` with a
                                                                                                               checker on every slice's response
                                                                                                               pins.
DR-14  The link controller takes a host response only  serious   Integration rule: every host response is      Variant
       once it can pass an ingress message on. Three             taken within a bounded time whatever          ``protocol_hrsp_waits_ingress`` of
       responses wait, the slice waits for response              ``ing_ready`` does, with room for the         the message model in
       space before it takes its next message, and               ``SNP_RSP`` of 64 outstanding ``SNOOP``       ``make model``. Every bench run
       the controller waits for ``ing_ready``. Rule 5            messages.                                     checks that each response is taken
       covered only waits on later ingress messages.                                                           within 4,096 cycles.
DR-15  The fabric port sends its first credits as      serious   Integration rule: no ``fput_credit`` before   Review run with four credits, the
       soon as its own reset ends. The egress counts             cycle 16 after ``core_rst_n`` rises. The      first in cycle 16, after power-up
       credits only from cycle 6 after ``core_rst_n``            block counts from cycle 6, or 7 when the      and after a core reset alone,
       rises, so earlier ones are lost for good. With            synchronizer misses the rise (specification,  checked in ``STATUS`` and by a put
       a pool of one four-beat put, no put is ever               section 2.3).                                 of four beats.
       granted.
DR-16  A slice drains puts of one bank back to back    serious   None needed. The put unit requests no put     Review run, both banks, with
       and then takes ``EVICT`` A on that bank and               for a group with a pending bank write, and    combining on and off. The gate
       ``REQ_OWN`` A. A's group drains at once, and              the grant's round trip puts four cycles or    cannot be shown by a test, see
       its put reads A's row before A's write has                more between request and first read. The      below.
       left its pending register, because put reads              rule is now in the specification, section 5.
       take the bank first. The put carries the row's
       old data.
DR-17  With two-line or one-line puts a slice sends a  minor     The specification (section 11.4) derives the  ``make throughput`` runs the
       put every 16 or 8 cycles, so 16 put entries               limit of each put length from an entry's      workload with one-line and
       keep full rate only with completions far                  whole occupancy, and the interface            two-line puts at their limits, and
       sooner than the 480 cycles stated for full                definition states 480, 224 and 96 cycles.     with full puts at 480 cycles.
       puts. The stated one-line figure left out the
       entry's time in the slice.
DR-18  The top's IR-drop analysis loads the slice      serious   Sign-off loads each ``wcb_slice`` instance    Top sign-off of run 12: 397 mW in
       instances with no current, so the top's mesh              with the slice's own run's power. With it     all, 8 x 47.0 mW of it in the
       is judged without the slices' power.                      the first grid dropped 6.3% and 7.1%, and     slices. Still open at 4.1% (VDD)
                                                                 M9 was widened (``runs/full_pass.rst``).      and 4.3% (VSS) against 2%.
=====  ==============================================  ========  ============================================  ==================================

The runs that cover these cases, and the checks that were seen to fail on a
bad input, are listed below. The review run is ``+test=review`` of the bench,
and ``make bench-slots`` builds every bench run again with a checker bound to
each slice's response pins. That checker stays out of the sign-off bench,
which may not reach inside the design.

===============================================  ====================================================
Test or run                                      Result
===============================================  ====================================================
Review run on the RTL                            Pass, 5,555 cycles
All 12 bench runs, each checking that every      Pass in ``make bench-verilator`` and in the
host response is taken within 4,096 cycles       sign-off command's bench check
``make bench-four-state``                        Pass in all 12 runs
``make bench-slots``                             Pass in all 12 runs. In the review run both slices
                                                 of every column sent responses one cycle after the
                                                 other's, in both orders
RTL copy that offers both slices of a column     Fails: the scoreboard finds held ``GRANT``
a slot in the same cycle                         messages lost or out of order in the review run,
                                                 and the slot checker reports the offers
Review run with the first credit in cycle 5      Fails: ``STATUS`` shows 3 credits held and the put
                                                 of four beats is never sent. Cycle 6 passes
Backpressure run with a host that waits for      Fails: a response waits 4,096 cycles, then the
ingress (``+host_waits_ingress``)                ingress and the responses both stop
``protocol_hrsp_waits_ingress``                  Fails with deadlock, as expected
RTL copy without the pending-write gate          Passes the review, races, backpressure and first
                                                 random runs
``make throughput``                              Pass (``runs/throughput.rst``)
===============================================  ====================================================

Without the pending-write gate (DR-16) no test fails. A probe build of that
copy, which is not part of the project, counted no bank read of a row with a
pending write in the review, races, backpressure, first random and workload
runs. A placed write waited at most 2 cycles for the bank, while a put's
first read came at least 4 cycles after its request. The gate is kept as the
rule that the specification states, and a mutant of it can survive the bench.

5. Closure findings
===================

The first full pass of both levels (run 12) raised the findings below. They
have the same form as section 2; the runs that close them are listed in
``runs/`` and in the run table.

=====  ==============================================  ========  ============================================  ==================================
ID     Failing case                                    Severity  Fix, or reason for none                       Covered by
=====  ==============================================  ========  ============================================  ==================================
DR-19  A bump feeds only the two or three M9 straps    serious   The top grid gives each slice M7 straps       Breakdown and grid trials in
       of its net under its pad. The core grid's M8              (0.544 um, 6 um pitch) and 2 um M8 straps on  ``runs/top_ir.rst``; the top's
       does not cross the slices, so the rest are                a 6 um pitch of its own, joined to the        whole sign-off runs on the new
       fed sideways through the slices' 0.288 um M6              slices' M6 and to every crossing M9 strap     grid (``runs/closure.rst``).
       straps: 4.10% (VDD) and 4.29% (VSS) against               (Specification, section 9).
       2% in run 12.
DR-20  The supply via stacks of run 12 leave M6 and    minor     The spine's M5 to M8 stacks are capped at     ``signoff run --only drc`` on the
       M7 landing pads as wide as the strap they                 five rows (0.51 um pads), and the slices are  grid of commit 7e3ea8d, and the
       meet (M6.W.2, 344 markers; M7.W.2, 1,825).                joined through M7 straps instead of stacks.   whole runs.
DR-21  The kit update raises M1 to M7 capacitance by   serious   Estimated before the ECO: flat insertion      ``runs/kit_estimate.rst``;
       12% and bans the smallest drives, while the               577.9 ps on the updated RC, the top's         ECO trial on the run-12 layouts in
       slice closed with +4.5 ps of setup and                    counters 92 ps short after the swaps and      ``runs/kit_eco.rst`` (+5.8 ps
       ``core_clk`` insertion stood 45 ps under its              mended by repair; both levels judged          slice, +51.3 ps top, insertion
       600 ps limit.                                             closable by ECO, so no pre-update change.     582.2 ps).
DR-22  Every slice port was budgeted 800 ps outside    serious   Budgets derived by port group from the        ``runs/slice_budget.rst`` (run 13):
       and 0 ps minimum. The real minimum is the top             measured top paths at SS and FF               hold buffers 14,670 to 5,856,
       register's clock-to-output and wire, so each              (Specification, section 3.3), scan chains     cells 53,285 to 44,539.
       slice carried 14,670 hold buffers, 58% of                 reordered by clock leaf after the tree, and
       them on scan hops across leaves.                          no hold padding of ends within margin.
DR-23  The flat timing check read the router's         minor     The flat sessions read the sign-off           ``runs/flat_timing.rst``,
       parasitics, which differ from the sign-off                extraction of each level, one corner a        section 7.
       extraction on the long spine paths.                       session. On run 12 setup read +71.5 ps
                                                                 (was +64.8) and insertion 573.3 ps (was
                                                                 554.7).
DR-24  ``make signoff`` ended with "SIGNOFF MET",      minor     The summary names its lines for the parts     ``make signoff`` of run 14.
       a word the sign-off command does not use.                 and copies each level's own verdict line.
DR-25  A timing view written with several corners      minor     Each view is written in a session with one    ``check-handoff-corner-case``
       loaded can carry the slow clock-to-output in              corner loaded (already so), and the view      (FF Liberty holding the SS
       its fast view and hide hold misses above.                 check now holds every clock-to-output table   delays); every ``make handoff``.
                                                                 to SS > TT > FF.
DR-26  The hand-off shift SDC was the repository's     minor     It is written from the routed level with the  ``check-handoff-sdc-case``; the
       file, which sources the sign-off command's                reference resolved, in a session of its own;  hand-off of the release run.
       helper and reads nowhere else.                            the view check fails on a sourcing SDC.
DR-27  The four-state reset simulation ran on the      minor     It also runs on both routed netlists, before  ``check-reset-x-routed-case``
       RTL and the synthesized netlists only, not on             and after the update, with ``scan_out`` left  (top netlist with the
       the routed netlists or after the update.                  out there (stitched chains, read in shift     ``hrsp_valid`` driver cut).
                                                                 mode only).
=====  ==============================================  ========  ============================================  ==================================

6. Release 1.0 findings
=======================

The review of release 1.0 raised the findings below. They have the same
form as section 2, and the record "Release 1.1 recovery" gives their
breakdowns, causes and builds.

=====  ==============================================  ========  ============================================  ==================================
ID     Failing case                                    Severity  Fix, or reason for none                       Covered by
=====  ==============================================  ========  ============================================  ==================================
DR-28  The top held 13,409 hold buffers (14,713 after  minor     Sorted by class (recovery record, section     ``make hold-classes``;
       the update), 13% of its cell area, never                  1.2). Met ends get no padding and estimates   ``make check-recovery`` (block
       sorted by cause.                                          follow the extraction rules, and the top's    total at most 30,870), run 18.
                                                                 scan hops and internal paths fell from
                                                                 10,890 to 2,418 buffers.
DR-29  Each slice held 3,226 hold buffers on its SRAM  minor     Each SRAM gets a clock buffer on the first    SRAM clock lead probe on build E
       inputs. The SRAM clocks arrived 4 to 30 ps                tree net from which it leads by 15 ps at FF,  (recovery record, section 2.1),
       after their registers at FF, and hold repair              with delay cells that bound its lead at SS    1,450 buffers on SRAM inputs.
       ran on an estimate that priced the SRAM clock             to 75 ps. Repairs estimate wires from the
       wires at twice their routed delay.                        extraction rules.
DR-30  Each slice held 2,354 hold buffers on its port  minor     Hold is repaired on the rules' estimates,     ``make check-recovery`` (windows
       inputs, and the padding left setup windows of             which agree with the tree stage within 3 ps,  wider than +5.0 ps), run 18.
       +5.0 ps (``scan_in[1]``) and +6.0 ps                      so global routes no longer pad the inputs
       (``in_data[241]``) at SS.                                 again.
DR-31  ``core_clk`` insertion was 594.6 ps after the   serious   A placed, balanced trunk of BUFx12f from the  ``make check-insertion`` and
       update against 600 ps, resting on resized root            ``core_clk`` pin to one tap a column, on M6   ``check-insertion-eco`` at 560 ps,
       buffers, and a rebuild of the top had moved it            and M7 at 0.12 um spacing (Specification,     run 18.
       by up to 40 ps.                                           section 8.1).
DR-32  Power and area were never broken down by        minor     Breakdown from the sign-off power files       ``make power-classes``; recovery
       class.                                                    (recovery record, sections 1.3 and 1.4).      record, section 5.
                                                                 Standard cell power and area are goals of
                                                                 the updated levels' sign-off.
DR-33  The top's ``drc`` checks 639 of its 3,192       minor     Two further seeds of the updated top's        ``make drc-seeds`` and
       windows in a run.                                         ``drc`` at release 1.1, each into its own     ``drc-windows``; record "Release
                                                                 folder, with the windows they covered.        1.1 (run 18)", section 5.2.
=====  ==============================================  ========  ============================================  ==================================
