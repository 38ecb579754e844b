.. ============================================================================
.. slice_route.rst  Clock tree, routing and first sign-off of the slice
.. ============================================================================

===========================================
Run 3: Slice clock tree, route and sign-off
===========================================

1. Run
======

``make slice-handoff`` took the placed slice through the clock tree, setup
and hold repair, global route with repair, detailed route with repair on
extracted wires, fill, the final views, the GDS and the hand-off views. The
whole sign-off then ran once with ``signoff run signoff/wcb_slice.toml -j 8``
on that layout (47 minutes, 6.7 GB at most in one process). Later layouts
were judged with ``--only slack,electrical,structure`` (6 minutes).

2. Clock tree
=============

The tree has 14,159 register sinks and 225 clock gates, and is built of
BUFx4 to BUFx12 cells with clock wires estimated on M5. The SRAM clock pins
are taken off the tree while it is built and joined one level above the leaf
of their nearest registers afterwards. The figures below are those of the
sign-off run.

=====================================  ==========  ==========
Figure                                 Measured    Target
=====================================  ==========  ==========
Mean register arrival at SS            277 ps      220 ps (plan)
Mean register arrival at FF            163 ps
Skew over all registers                47.4 ps     100 ps over both levels
Port register skew at SS               29.9 ps     50 ps
Clock pin slew at TT                   30.4 ps     60 ps
=====================================  ==========  ==========

The insertion is 57 ps over the plan's share of 220 ps. The tree has seven
levels, two of them behind the clock gates, and the top's share is reduced
by the same amount to keep within the 600 ps limit.

3. Hold at the ports
====================

Every slice input is registered at its pin, and its minimum input delay of
0 counts from the mean clock arrival. With 5% OCV on 277 ps of insertion and
the port registers 20 to 40 ps later than the mean, each input needs about
70 ps of added delay at SS, and the first repair stopped with thousands of
ends short of hold because the rows along the pin edge were full (RSZ-9481).
Raising the cap on hold buffers from 20% to 40% of the cells closed it, at
the cost of about 14,000 hold buffers, half of them on the scan and port
paths. The SRAM hold (50 ps at every corner) was mostly removed by clocking
the SRAMs one buffer ahead of their neighbours, which their input setup
slack of over 120 ps allows.

The first whole sign-off then failed hold at FF on 21 port paths:

.. code-block:: text

   fail hold/func/FF: -0.005443 ns (at least 0), slice_id[1] to slice_q[1]$_DFF_P_/D;
        21 of 29736 endpoints miss, by 0.02609 ns in all

The flow read the constraints before any parasitics, so its reference
register for the mean arrival and the mean itself differed from those of
sign-off, which reads the extracted parasitics first. The flow's own hold at
FF read +3.0 ps where sign-off read -5.4 ps. Each stage behind the tree now
loads parasitics, then the constraints, then the parasitics again, and the
two agree within 1 ps. The repair on extracted wires keeps a hold margin of
8 ps and gives way on setup margin, because the port paths have windows only
a few ps wide.

4. Structure and ports
======================

Scan stitching had left the tie buffers of the scan outputs in place, still
driving nets named after the ports, so the netlist that sign-off writes gave
each ``scan_out`` bit a second driver. The stage after the tree removes
buffers that drive nothing. It also buffers outputs that come straight from a
register and inputs that reach a gate (``put_grant``, ``scan_out[2]`` and
``scan_out[3]``). The 49 constant outputs and 33 unread inputs are those that
the interface definition leaves zero or ignored, and are listed under
``[[allow]]``.

5. Results
==========

The table gives the worst slack of each stage at SS (setup) and FF (hold),
in ps. Slack before detailed routing is on estimated wires, and after it on
extracted ones.

=====================  =======  ======  ========  =====  ======
Stage                  Setup    Hold    Overflow  DRC    Cells
=====================  =======  ======  ========  =====  ======
Placement (ideal)      +39.9    -16.9   n/a       n/a    38,025
After the tree         -15.0    -8.3    n/a       n/a    51,931
First global route     -27.8    -7.9    7         n/a    51,931
After repair           -7.1     +3.1    9         n/a    53,049
Detailed route         +0.0     +1.8    n/a       0      56,017
Sign-off, first        +8.0     -5.4    n/a       0      56,017
Sign-off, reordered    +3.9     -0.6    n/a       0      56,017
=====================  =======  ======  ========  =====  ======

The global route exceeds the capacity left after the 25% layer reserve by 7
to 9 tracks on as many gcell edges, all at the edges of the directory SRAM,
where M6 is the only horizontal layer and a power strap takes part of it. No
edge is short of real tracks, and the detailed route ends with no violation.

Sign-off of the first layout passed placement, grid, LVS, DRC, routing,
equivalence, RTL, crossings, clocks, the bench, gate simulation and IR drop
(0.44% against 1%). It failed slack (above), structure (section 4),
electrical (``put_grant``), mutants (25 of 30 caught, 83.3% against 85%,
which is the testbench's) and record (no ``runs/signoff.csv`` yet).

6. Second whole run (run 5)
===========================

The layout with both fixes was run whole again with ``signoff run
signoff/wcb_slice.toml -j 8`` (38 minutes, 6.6 GB at most in one process).
It ends ``SIGNOFF OPEN``: 26 checks pass, and mutants and record stay open
as listed in ``signoff/pending``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 296 s
   figures: ... cell_area_um2=9216.9 wire_length_um=5.367e+05 power_mw=47.07 period_ns=1
            setup_slack_ns=0.003571 hold_slack_ns=0.000354 ...
   SIGNOFF OPEN wcb_slice (not signed off): 26 passed; open: mutants, record

The figures of the second run are given below against their targets.

=====================================  ==========  ===================
Figure                                 Measured    Target
=====================================  ==========  ===================
Setup slack, worst mode and corner     +3.6 ps     0
Hold slack, worst mode and corner      +0.4 ps     0
Mean register arrival at SS            272 ps      220 ps (plan share)
Port register skew at SS               30.6 ps     50 ps
Clock pin slew at TT                   31.4 ps     60 ps
Static IR drop, VDD and VSS            0.35%       1%
Power at TT on the workload            47.1 mW     none
Router violations                      0           0
=====================================  ==========  ===================

Both slacks are thin. The setup and hold windows of the port input paths are
only a few ps wide at the worst ends, so a later change at the slice's edge
needs a new sign-off run before the top is rebuilt on it.

