.. ============================================================================
.. first_placement.rst  First placement of both levels at 1.0 GHz
.. ============================================================================

===========================
Run 2: First placement
===========================

1. Run
======

``make place`` and ``make top-groute`` with the flow of commit 5d80db7 on
the RTL of commit 1d75012: floorplan from synthesis at 54% utilization, power
grid, scan flop swap, global placement, scan stitching, detailed placement,
repair and setup repair, then one global route of the top. Timing is at SS
with 5% OCV, 30 ps setup uncertainty, ideal clocks and placement parasitics.
Hold waits for the clock tree.

2. Result
=========

The placed timing of both levels is given below.

============  ========  =======  ===============  ======================================
Level         WNS (ps)  TNS      Hold at FF (ps)  Worst path
============  ========  =======  ===============  ======================================
wcb_slice     +46.2     0        -17.1            ``u_in`` to ``scan_out[0]``
wcb_top       +21.6     0        -3.0             ``u_regs`` counter carry chain
============  ========  =======  ===============  ======================================

The directory lookup (``u_dir.u_sram`` to ``u_dir.d_match``) has +512 ps.
The longest spine hops are ``u_slice7/rsp_valid`` to the column 3 merge
register (+31.0 ps over 204 um) and the ingress steering bus to ``u_slice7``
(+45.6 ps over 811 um). Both levels are inside the target of 5% of the period
(WNS at least -50 ps).

The outlines derived by the floorplan script are 193.536 x 140.400 um for the
slice (1.38:1) and 833.328 x 379.350 um for the top (2.20:1), with 11.664 um
channels and a 74.25 um spine.

3. Top global route
===================

The first global route of the top ends with 440 tracks of overflow on 427
gcell edges and no edge short of tracks. The nets across the spine cuts are
counted below against 2,706 tracks of M4 and M6.

=========================  =====  ======
Cut                        Nets   Share
=========================  =====  ======
Columns 0 and 1 (211 um)   1,877  69%
Columns 1 and 2 (417 um)   2,006  74%
Columns 2 and 3 (622 um)   1,622  60%
=========================  =====  ======

The plan estimated about 1,630 wires at the first cut. The measured count is
higher because the scan, configuration and event wiring and the grant delay
registers spread along the spine, but the cut stays well under the router's
derated capacity, so the spine was not widened. An earlier run with a 60 um
ingress region at the west end overflowed by about 700,000 tracks, which is
why the west-end units now spread over the whole of column 0.
