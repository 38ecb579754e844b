.. ============================================================================
.. full_pass.rst  Run 12, both levels to GDS and whole sign-off
.. ============================================================================

==================================================
Run 12: both levels to GDS and whole sign-off
==================================================

1. Run
======

Both levels were rebuilt from synthesis to their hand-off views with ``make
slice-handoff top-handoff`` at commit 5e7e291 on the default 6 threads, and
the pictures and bump feed points with ``make slice-picture top-picture
top-bumps``. This build carries four changes against the layouts of the flat
timing record (commit 4d9e53c): the SLVT clock trees and the column regions
of the response merge (runs 9 to 11), the SLVT swap of hold buffers on tight
slice port ends after routing, and the top's denser M9 mesh. The sign-off
command then ran whole on the slice with ``--record`` (commit 2d30061), and
whole on the top with ``--record`` after it, since the top's run reads the
slice's.

2. Layout
=========

The router's own figures of the final views are given below in ps, setup at
SS and hold at FF.

=========  =======  ======  ==================  ========  ======  ============
Level      Setup    Hold    Overflow (groute)   Routing   Cells   Cell area
=========  =======  ======  ==================  ========  ======  ============
wcb_slice  +5.1     +7.9    6, 5 after repair   clean     53,285  9,124 um2
wcb_top    +64.8    +9.8    492, 491            clean     62,555  8,234 um2
=========  =======  ======  ==================  ========  ======  ============

The swap step of the slice's final stage made 89 swaps of a hold buffer for
its SLVT twin on 88 port input ends (75 of them on the input registers of
``u_in``, the rest on completion, configuration, slice number and reset
inputs), which took the slice's worst setup from about 0 to +5.1 ps at SS for
about 1 ps of hold at FF.

3. Power grid of the top
========================

The first whole top sign-off of the day, on the layout of commit 4d9e53c
with M8 and M9 straps of 1.6 um on a 21.6 um pitch, failed static IR drop
with the slices' power loaded:

.. code-block:: text

   FAIL  ir  0 of 2 items passed
         fail drop/VDD: 6.3231 % (at most 2), 44.3 mV at u_slice4 (519.264, 296.277)
         fail drop/VSS: 7.0946 % (at most 2), 49.7 mV at u_slice3 (314.064, 83.457)

The segment currents of that run put most of the loss in the slices' M6
straps (15.5 mW of 20 mW dissipated in the grid, segments of 20.6 um carrying
up to 2.5 mA) between the M9 stacks, which stood 21.6 um apart, and the rest
in the M9 straps that the bumps feed. The table lists the grids that were
tried.

==========================  ============  ==============================  =====================
M8                          M9            Result                          Kept
==========================  ============  ==============================  =====================
1.6 um, 21.6 pitch          1.6, 21.6     6.3% VDD, 7.1% VSS              no
4.0 um, 10.8 pitch          4.0, 10.8     stopped: M8 is at most 2 um     no
2.0 um, 5.6 pitch           2.0, 5.6      overflow after repair 6,244     no
1.6 um, 21.6 pitch          2.0, 5.6      295 M9 spacing markers          no
1.6 um, 21.6 pitch          2.0, 6.0      routed clean                    yes
==========================  ============  ==============================  =====================

A dense M8 fills the spine's M6 and M7 with the stacks down to its M5 straps,
so only M9 was widened. The wide-metal rule asks 1 um between M9 straps of
1 um and more. Each bump now feeds every M9 strap of its net under its pad,
two or three (966 VDD and 882 VSS points).

4. Own checks
=============

The project's checks of routed levels were run on this build. All pass.

=============================  ==============================================================
Check                          Result
=============================  ==============================================================
``check-flat-timing``          func SS +64.8 / +15.9 ps, func FF +236.0 / +7.9 ps,
                               shift SS +125.1 / +15.9 ps, shift FF +507.0 / +7.9 ps
``check-insertion``            SS latest 554.7 ps, spread 52.8 ps; FF 392.3 ps, 37.6 ps
``check-scan``                 4 slice chains and 16 top chains shift exactly their length
``check-slvt``                 slice 5.57%, top 2.92%, block 5.23% (limit 25%)
``check-floorplan-*``          both levels pass
``check-placed-*``             both levels pass
``check-reset-x``              no unknown control output from edge 8 to 484
``check-cases``                each of the six checks fails on its bad input
=============================  ==============================================================

5. Sign-off
===========

The slice's whole run at commit 2d30061 (``signoff run
signoff/wcb_slice.toml -j 8 --record``, 36 minutes) passed every check and
wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... cell_area_um2=9123.7 wire_length_um=5.3106e+05 power_mw=47.001
            period_ns=1 setup_slack_ns=0.004528 hold_slack_ns=0.007522 ...
   SIGNOFF PASS wcb_slice: 26 passed; not applicable: lock, frozen, antenna,
            rebuilt, levels, goals, faults, record

Its main figures are given below against their targets.

=====================================  ==========  ===================
Figure                                 Measured    Target
=====================================  ==========  ===================
Setup slack, worst mode and corner     +4.5 ps     0
Hold slack, worst mode and corner      +7.5 ps     0
Mean register arrival at SS            206 ps      220 ps (plan share)
Clock skew                             40 ps       100 ps
Static IR drop, worst rail             0.62%       1%
Lines and branches reached             98.8%       90%
                                       98.7%
Mutants caught                         29 of 30    26 of 30
                                       18 of 20    14 of 20
Power at TT on the workload            47.0 mW     none
DRC markers outside stock classes      0           0
=====================================  ==========  ===================

The run took ``lock`` as not applicable, because it ran in a checkout with no
lock folder beside it. The limits files are unchanged since the first whole
runs of the day in the main checkout, where ``lock`` passed.

The top's whole run followed at commit 2d30061 (``signoff run
signoff/wcb_top.toml -j 8 --record``, 83 minutes, most of it in drc). It ends
``SIGNOFF FAIL`` with 24 checks passed and wrote its figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   ERROR equiv        error run: [[inserted]] ports: u_slice*/scan_in* matches no port of the final netlist
   ERROR rtl          (the same)
   FAIL  ir           fail drop/VDD: 4.1021 % (at most 2), 28.7 mV at u_slice0 (108.864, 296.277)
                      fail drop/VSS: 4.2884 % (at most 2), 30 mV at u_slice4 (519.264, 295.893)
   FAIL  drc          fail rule/M6.W.2: 344 of 'Max. vertical width of M6 : 640nm' ...
                      fail rule/M7.W.2: 1825 of 'Max. horizontal width of M7 : 640nm' ...
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL wcb_top (not signed off): 24 passed; failed: equiv, rtl, ir, drc

Its main figures are given below against their targets.

=====================================  ==========  ===================
Figure                                 Measured    Target
=====================================  ==========  ===================
Setup slack, worst mode and corner     +63.2 ps    0
Hold slack, worst mode and corner      +9.8 ps     0
Mean register arrival at SS            549 ps      600 ps
Clock skew                             30 ps       100 ps
Port register skew                     12.7 ps     50 ps
Static IR drop, worst rail             4.29%       2%
Lines and branches reached             99.1%       90%
                                       98.8%
Mutants caught                         28 of 30    26 of 30
                                       19 of 20    14 of 20
Power at TT on the workload            397.5 mW    none
of which the eight slices              376.0 mW
=====================================  ==========  ===================

The four misses have three causes.

* ``equiv`` and ``rtl`` could not start, because an ``[[inserted]]`` port
  pattern named the slices' scan input pins, which are instance pins and no
  port. The slices' ``scan_in`` pins are tied low in the RTL and driven by
  the top's chains in the layout, and the slice reads them only while
  ``scan_en`` is high. Holding them at 0 beside ``scan_en`` instead
  (commit 9599352) passes both checks on the same layout with ``--only
  equiv,rtl`` (6 of 6 each). The whole run has not been repeated.
* ``ir`` is a real miss. The worst points are the slices' centres, where the
  analysis loads each slice's current onto its M6 supply pins, about 16 to
  19 um from the nearest bump column of the rail. Most of the loss is in the
  slices' 0.288 um M6 straps and in the M9 straps between bump columns. The
  next change is in the partition's own grid.
* ``drc`` is a real miss in the supply via stacks. Where a stack runs from
  the spine's M5 straps to the 1.6 um M8 straps, its M6 pad is as tall as the
  M8 strap is wide, and where it runs from a slice's M6 strap to a 2 um M9
  strap, its M7 pad is 2 um wide. Both layers allow 640 nm across. The via
  arrays need a cap on their rows and columns (``add_pdn_connect -max_rows``
  and ``-max_columns``), and the fewer cuts then count in IR drop. A trial
  of the top's grid stage with 2 rows on the M5 to M8 stacks and 2 columns
  on the M6 to M9 stacks left no M6 or M7 pad wider than 0.628 um across,
  where the run 12 grid had 1,870 M6 and 26,572 M7 pads over 0.64 um (an
  own count over the supply vias' shapes, not the deck). That trial was not
  routed or signed off.

Both misses stand in ``signoff/pending``.

6. Clean checkout
=================

``make signoff`` was started in a fresh clone of commit 2dda269 with an empty
HOME. It rebuilt both levels on 6 threads to layouts equal to those above
(the top's final DEF byte for byte, both final reports identical), and its
slice run ended ``SIGNOFF PASS wcb_slice: 27 passed``, with the record
compared this time. Its summary, after 124 minutes, follows.

.. code-block:: text

   PASS  slice-handoff          see build/signoff/parts/slice-handoff.log
   PASS  top-handoff            see build/signoff/parts/top-handoff.log
   PASS  signoff-slice          SIGNOFF PASS wcb_slice: 27 passed; ...
   FAIL  signoff-top            SIGNOFF FAIL wcb_top (not signed off): 24 passed;
                                failed: equiv, rtl, ir, drc, record; ...
   PASS  check-flat-timing      FLAT PASS: setup and hold met in 4 sessions
   PASS  check-insertion        INSERTION PASS: latest arrival within 600 ps and spread within 100 ps at SS, FF
   PASS  check-scan-slice       SCAN PASS: 4 chains shift their pattern after exactly their length
   PASS  check-scan-top         SCAN PASS: 16 chains shift their pattern after exactly their length
   PASS  check-slvt             SLVT PASS
   PASS  check-floorplan-slice  CHECK PASS
   PASS  check-floorplan-top    CHECK PASS
   PASS  check-reset-x          RESET-X PASS: no unknown control output from core_clk edge 8 to 484 (484.5 ns)
   SIGNOFF NOT MET: see build/signoff/parts

The top's run there failed as the main run did, and also on ``record``,
because that commit's ``runs/signoff.csv`` had no row of the top yet (the
main run wrote it afterwards). Its ``equiv`` and ``rtl`` stopped on the
configuration error that commit 9599352 corrects.
