.. ============================================================================
.. top_route.rst  Clock trunk, routing and sign-off of the top
.. ============================================================================

==========================================
Run 6: Top clock trunk, route and sign-off
==========================================

1. Run
======

``make top-handoff`` rebuilt the top from synthesis on the routed slice's
hand-off views, then took it through the clock tree, repair, global route,
detailed route, fill, the GDS merged with the slice's GDS, and its own
hand-off views. ``make top-bumps`` wrote the supply feed points for the
``[power]`` table. Sign-off ran first with ``--only
slack,electrical,structure,clocks`` (18 minutes, 12 of them in clocks).

2. Clock trunk
==============

The first tree let the tree builder balance the eight slice clock pins
against the spine flops. It put the slices on a macro tree eight levels deep
and delayed the spine flops by eleven more levels to match the slices' own
insertion, with latencies of 455 to 747 ps at SS. Two alternatives were
tried on the placed top and dropped:

===========================================  ==========================================
Tree                                         Result at SS (estimated wires)
===========================================  ==========================================
Slices balanced by the tree builder          slice pins 375 to 428 ps, flops to 747 ps
Slices on a tree of their own                slice pins at 474 ps on that tree, 215 ps
                                             later than the spine flops allow
Slices balanced, BUFx16f and BUFx24 added    slice pins 380 to 392 ps, flops to 699 ps
===========================================  ==========================================

The farthest slice clock pin is about 900 um of wire from the clock pin at
the southwest corner, and a buffered M7 wire costs about 0.4 ps/um at SS, so
the trunk alone takes 300 to 400 ps. With the slice's own 277 ps the
insertion cannot reach the 600 ps target from this corner. The third tree is
kept. Sign-off of the routed top reads a mean arrival of 711 ps at SS (567 ps
at TT, 483 ps at FF) at the top's registers, 42 ps of skew among them, 12 ps
of port register skew and a clock pin slew of 34 ps at TT.

3. Global route
===============

The nets across the spine cuts are counted on the global routes after the
tree and repair, against 2,706 horizontal tracks of M4 and M6 in the spine.

=========================  =====  ======  ====================
Cut                        Nets   Share   Plan
=========================  =====  ======  ====================
Columns 0 and 1 (211 um)   2,069  76%     about 1,630
Columns 1 and 2 (417 um)   2,029  75%
Columns 2 and 3 (622 um)   1,651  61%
=========================  =====  ======  ====================

The first global route exceeds the capacity left after the 25% reserve by 497
tracks, and 3,605 after the repair added 20,000 buffers, with no gcell edge
short of real tracks. The detailed route ends with no violation.

Timing on the global routes read -214.9 ps at SS and -146.4 ps after repair,
far below the result on extracted wires (+3.3 ps in the router's own
extraction), because the estimate prices every long net at the average
signal resistance of 32 ohm/um where the router put them on M6 and M7
(12 ohm/um). The route went ahead on that ground.

4. Results
==========

The worst slack of each stage is given in ps, setup at SS and hold at FF.

=====================  =======  ======  ========  =====  ======
Stage                  Setup    Hold    Overflow  DRC    Cells
=====================  =======  ======  ========  =====  ======
Placement (ideal)      -52.9    -2.9    n/a       n/a    41,347
After the tree         -89.5    +2.7    n/a       n/a    46,999
First global route     -214.9   -9.3    497       n/a    46,999
After repair           -146.4   +5.7    3,605     n/a    67,280
Detailed route         +3.3     +8.0    n/a       0      74,126
Sign-off (subset)      -22.0    +0.3    n/a       n/a    74,126
=====================  =======  ======  ========  =====  ======

The rows after the tree are those of the first route, with a setup margin of
2 ps on extracted wires (section 5).

Sign-off failed setup at SS on six ends, all of one kind:

.. code-block:: text

   fail setup/func/SS: -0.021969 ns (at least 0), u_slice7/rsp_valid to
        u_rsp_merge.merge_data[3][50]$_DFF_P_/D; 6 of 22215 endpoints miss, by 0.093 ns in all

The select of the column 3 response merge crosses the spine to the west end
and back through 21 repeaters, because the same select feeds the FIFO logic
at the west end. The router's extraction read this path 25 ps better than
sign-off. The RTL owners have the change that removes the crossing (a copy
of the select register in each column).

5. Setup margin on extracted wires
==================================

The repair on extracted wires then kept a setup margin at the top, so that
the difference between the two extractions is paid in the layout. The table
gives the router's own slack after that repair and the sign-off slack, in
ps.

======  ===============  =========  =====================================
Margin  Router (setup)   Sign-off   Worst end at sign-off
======  ===============  =========  =====================================
2       +3.3             -22.0      ``u_slice7/rsp_valid`` (6 ends)
30      +32.2            -0.2       ``u_slice7/rsp_data[60]`` (1 end)
45      +52.1            +23.0      none
======  ===============  =========  =====================================

Hold stays at +0.2 to +0.3 ps at FF in sign-off and +8 ps in the router's
extraction, because the repair keeps an 8 ps hold margin. The margin of 45 ps
is kept.

6. Flat timing of both levels
=============================

Both routed netlists were linked with ``link_design -hier`` and timed flat at
SS with each level's own parasitics (``read_spef -path`` for each slice),
outside the flow, to measure the clock targets that sign-off does not judge
across the levels.

=====================================  ===============  ==========
Figure                                 Measured at SS   Target
=====================================  ===============  ==========
Latest register clock arrival          756 ps           600 ps
Earliest register clock arrival        670 ps
Spread of register arrivals            86 ps            100 ps
SRAM clock pins (one buffer early)     from 591 ps
Worst setup slack, flat                +46.6 ps         0
=====================================  ===============  ==========

The insertion misses the target by 156 ps. The top's share is about 430 ps
against the plan's 350 ps, and the slice's own is 272 ps against 220 ps.
