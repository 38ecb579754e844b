.. ============================================================================
.. kit_eco.rst  Kit update by ECO on the routed slice and top
.. ============================================================================

=========================================================
Kit update by ECO on the run-12 and run-14 layouts
=========================================================

1. Run
======

The ECO of each level ran with ``make eco-slice eco-top`` (``eco/eco_stage.mk``)
on copies of the run-12 final databases of both levels, as the clean-checkout
``make signoff`` had rebuilt them (Run 12: both levels to GDS and whole
sign-off, section 6). Their final
stamps were taken as built (``make -o``), since the databases were copied in
and not rebuilt at this commit. The updated kit was a copy of what the kit
script had written: 129 banned cells in ``banned.json``, and the capacitance
of M1 to M7 raised by 12% in ``setRC.tcl`` and ``rcx_patterns.rules``. Every
router session ran on 4 threads, which the include pins for the ECO stages.

Each ECO reads its level's final database on the updated Liberty and
extraction rules and times it, then removes the fill, swaps every banned
instance to its listed replacement and legalizes with every unchanged cell
locked, so that only swapped and new cells move. The wires of every net on
a changed or moved cell are cleared and the nets are routed again, followed
by the flow's repair on extracted wires of the updated rules, with the
unchanged cells still locked. The flow's own final stage then lays the fill
and writes the views, followed by the GDS and, one corner a session, the
hand-off views. The top ran on the slice's post-update views.

2. Swaps, moves and routes
==========================

The figures below come from ``reports/eco_figures.txt`` of each ECO folder,
which compares the routed database with its start. Moved cells are start
cells whose origin or orientation changed. Every one of them changed master,
and no unchanged cell moved.

=============================  ==========  ==========
Figure                         wcb_slice   wcb_top
=============================  ==========  ==========
Banned instances before        36,562      37,545
Swapped                        36,562      37,545
Cells added (repair)           1,122       2,930
Cells removed                  0           0
Cells moved                    19,450      15,880
Nets rerouted                  48,546      56,212
Banned instances after         0           0
Router violations              0           0
Antenna violations             0           0
ECO stage run time             101 s       140 s
Final stage, GDS, views        97 s        139 s
=============================  ==========  ==========

The swaps are mostly scan flops and buffers. The slice swapped 13,645
``SDFHx1`` to ``SDFHx2``, 12,101 ``BUFx2`` to ``BUFx3`` (hold and port
buffers among them), 3,239 ``AO32x1``, 2,653 ``OA332x1`` and the 31
``ICGx1`` of the clock-gate wrapper to ``ICGx2``. The top swapped 20,058
``BUFx2``, 8,076 ``SDFHx1``, 2,927 ``AO32x1`` and 1,744 ``AO221x1``. Every
replacement is one or more sites wider than its banned cell, so a swapped
cell moved wherever the next site was taken. The sign-off command's own
figures for the slice agree (``cells_moved`` 19,450, ``cells_added`` 1,122,
``cells_removed`` 0, ``nets_rerouted`` 50,539 by its count).

3. Timing
=========

The table gives the worst setup slack at SS and hold slack at FF in ps. The
router's figures come from its own extraction (the ``final`` and
``eco_before`` summaries), and the sign-off figures after the ECO from the
command's runs with ``--only lock,design,frozen,timing``.

=========================  ==============  ==============
Layout                     wcb_slice       wcb_top
=========================  ==============  ==============
Run 12, router             +5.1 / +7.9     +64.8 / +9.8
Run 12, sign-off           +4.5 / +7.5     +63.2 / +9.8
Start on updated kit       +2.5 / +7.6     +49.5 / +9.9
After ECO, router          +5.0 / +7.0     +45.7 / +10.2
After ECO, sign-off        +5.8 / +5.8     +51.3 / +7.2
=========================  ==============  ==============

Before the ECO, the updated rules cost the slice 2.6 ps and the top 15 ps of
setup. The new route then left the slice's worst setup at -3.2 ps and the
top's at -92.9 ps, with hold at about 4 ps, and the repair on extracted
wires won it back. It added 1,116 hold buffers in the slice and 2,929 in
the top.

Flat timing over both post-update levels (``make check-flat-timing-eco``)
gives +21.8 ps of setup at SS and +9.1 ps of hold at FF in both modes, and
every scan chain of both levels shifts (``make check-scan-eco``).

4. Clock trunk of the top
=========================

The first top ECO kept the wires of the clock trunk, since no trunk cell
changed. The flat clock arrival check then failed:

.. code-block:: text

   Corner  Latest ps  Limit  Earliest ps  Spread ps  Limit  Verdict
   SS          608.7    600        541.5       67.2    100     FAIL
   FAIL  func_SS: latest arrival 608.7 ps over 600 ps at u_slice0/age_limit_q[7]$_DFF_P_/CLK

The same check on the start layouts with the updated rules gave 577.9 ps,
so the ECO itself had added 31 ps. The trunk wires were the same as before,
but their extracted capacitance had grown, ``clknet_3_0_0_core_clk`` from
20.8 to 27.3 fF, with its coupling from 5.4 to 12.3 fF. Long M6 segments of
the trunk are written as taper, at the default width and spacing, so the
rerouted signal nets could run beside them at minimum spacing. A second try
doubled the trunk rule's spacing while the ECO routed and gave 609.9 ps,
since the taper segments do not follow the rule.

The ECO now clears the wires of the 104 trunk nets with those of the
touched nets, and routes them again with the rest. The trunk net above is
back to 20.7 fF (5.1 fF of coupling), and the check passes:

=====================  ============  ============  ===========
Layout                 Latest (SS)   Spread (SS)   Latest (FF)
=====================  ============  ============  ===========
Run 12, old kit        554.7 ps      52.8 ps
Start, updated rules   577.9 ps      55.6 ps       408.7 ps
ECO, trunk kept        608.7 ps      67.2 ps       432.2 ps
ECO, trunk rerouted    582.2 ps      63.4 ps       415.1 ps
=====================  ============  ============  ===========

5. Checks
=========

The update's own checks pass on both levels (``make check-eco``): no banned
cell in either netlist (54,414 and 65,533 instances read), and outline, core
rows, the five SRAMs, the eight slices, all 1,322 and 1,410 pins and the
slice's abstract unchanged against the pre-update layouts. Each fails on its
bad input (``make check-eco-cases``): one ``SDFHx1`` put back, an SRAM turned
from S to FN, one slice pin moved from M5 to M4, and one slice shifted by a
site at the top. A missing list, DEF or macro fails them too.

Both sign-off configurations validate. Each ran with ``--only
lock,design,frozen,timing`` and then ``--only
placement,macros,routing,frozen,goals`` on 4 jobs, into
``build/so_eco_slice``, ``build/so_eco_top`` and their ``_layout``
folders. Every check passed, the frozen
placement with its 19,450 (slice) and 15,880 (top) excepted cells, except
the top's ``goals``, where the three bench goals of the locked limits found
no figure because the bench was not run. The update's own goals passed at
both levels (no cell removed, core area 26,456 and 313,508 um2, macro area
7,629 and 217,380 um2), and the router's checker found no violation on
either level. ``lock`` had nothing to compare in the work tree.

6. Not run or open
==================

* No whole sign-off run was made on either ECO configuration, so function,
  gate simulation, equivalence, structure, crossings, power, IR drop, DRC
  and LVS are unchecked after the update. The top's IR drop and DRC items of
  run 12 are untouched by the ECO and will fail there as they do in
  ``signoff/pending``.
* The top's ``levels`` check needs a whole run of the slice's ECO
  configuration, which writes the report that the top's configuration
  names.
* ``runs/signoff.csv`` has no rows for the two ECO configurations, so their
  ``record`` check fails until a whole run records them.
* The list of excepted cells is written by the ECO beside its figures
  (``reports/frozen_except.toml``) and included by each configuration, which
  can therefore be read only after its ECO has run.
* The RTL's clock-gate wrapper still instantiates ``ICGx1``, so the rebuilt
  pre-update database has it and the ECO swaps it. No RTL or test change
  was needed, and ``eco/`` holds no patch.
* The ECO was run on the run-12 databases only, not on databases rebuilt at
  this commit.

7. ECO on run 14
================

7.1 Run
-------

Run 14 is the clean-checkout ``make signoff`` of commit 2b7b6b7, whose
slice is the one rebuilt on the derived port budgets (Run 13: slice boundary
budgets and hold buffers) and whose top has the grid of the record "Static
IR drop of the top by layer and by region". Its two final build folders
(``wcb_slice`` and ``wcb_top``, with ``final.odb``, ``final.def`` and
``handoff``) were copied into this work tree's build folder, ``make kit``
built the updated kit (69 s), and ``make eco-slice eco-top`` ran with
``-o`` on both levels' ``final.hash`` and ``final.done``, so that no
pre-update stage was rebuilt. Every router session ran on 4 threads.

The slice ECO first stopped at its first swap. Run 14 marks the slice's port
buffers dont_touch after the tree, so that the repairs keep them, and a
dont_touch instance refuses a new master (``port_buffer3860``, a
``BUFx2``). The swap now lifts the mark for that instance, swaps it and sets
the mark again, so the port buffers stay kept through the ECO's own repair
(commit 5269037).

The slice configuration of the update still held the former port budgets
(minimum 0 ps, maximum 800 ps), which the run-13 slice misses by design
(Run 13, section 7). It now has the budgets of ``signoff/wcb_slice.toml``
(commit f79e9bf). The update's flat checks read the extraction under
``build/signoff/<level>``, which after an ECO is that of the pre-update
layouts. They now read ``ECO_SIGNOFF_SLICE`` and ``ECO_SIGNOFF_TOP``, which
were set to the ``--only`` runs below (commit 83c9266).

The first top ECO then missed the ``core_clk`` insertion cap, and the top
ECO was run a second time with its clock root chain resized (section 7.4).
The figures of the top below are those of the second run unless marked.

7.2 Swaps, moves and routes
---------------------------

The figures come from ``reports/eco_figures.txt`` of each ECO folder. No
unchanged cell moved at either level.

=============================  ==========  ==========
Figure                         wcb_slice   wcb_top
=============================  ==========  ==========
Banned instances before        28,053      39,516
Swapped                        28,053      39,516
Cells resized besides swaps    0           5
Cells added (repair)           23          1,304
Cells removed                  0           0
Cells moved                    13,761      15,451
Nets rerouted                  39,584      57,796
Banned instances after         0           0
Router violations              0           0
Antenna violations             0           0
ECO stage run time             54 s        117 s
Final stage, GDS, views        71 s        146 s
=============================  ==========  ==========

The slice swapped 13,805 ``SDFHx1``, 3,345 ``BUFx2``, 3,339 ``AO32x1``,
2,556 ``OA332x1``, 1,117 ``AO221x1``, 750 ``OA331x1`` and 62 ``ICGx1``,
with the rest spread over 27 other masters. The top swapped 22,160
``BUFx2``, 7,930 ``SDFHx1``, 2,752 ``AO32x1``, 1,749 ``AO221x1`` and 559
``BUFx4f``. The run-13 slice holds 8,814 fewer hold buffers than run 12,
and had 8,509 fewer banned cells. The first top ECO had the same
swaps and added 1,282 cells, moved 15,439 and rerouted 57,882 nets. The
sign-off command's own counts agree on the cells (slice ``cells_moved``
13,761, ``cells_added`` 23; top 15,451 and 1,304, ``cells_removed`` 0 at
both), and count 40,170 and 60,212 nets rerouted.

7.3 Timing
----------

The table gives the worst setup slack at SS and hold slack at FF in ps, over
both modes. Router figures come from its own extraction (``final``,
``eco_before`` and ``eco_route`` summaries), sign-off figures from the
``--only`` runs of section 7.5 and, before the update, from the sign-off
run of run 14 itself.

==============================  ==============  ==============
Layout                          wcb_slice       wcb_top
==============================  ==============  ==============
Run 14, router                  +5.4 / +8.0     +47.6 / +9.1
Run 14, sign-off                +5.0 / +6.8     +47.5 / +8.4
Start on updated kit, router    -0.5 / +7.5     +15.9 / +9.2
New route before repair         +2.0 / +2.2     -88.9 / +10.1
After ECO, router               +4.1 / +8.2     +39.2 / +10.1
After ECO, sign-off             +7.2 / +7.5     +29.0 / +10.0
First top ECO, sign-off                         +34.1 / +8.8
==============================  ==============  ==============

The updated kit alone left the slice 0.5 ps short of setup at SS, and the
new route left the top 88.9 ps short (1,720 ps of total negative slack) on
the register-bank counters. The repair on extracted wires won both back.
It resized 403 cells for setup in the top, and added 1,304 hold buffers
there and 23 in the slice.

7.4 Clock arrival of the top
----------------------------

The first top ECO failed ``make check-insertion-eco``:

.. code-block:: text

   Corner  Latest ps  Limit  Earliest ps  Spread ps  Limit  Verdict
   SS          605.8    600        548.0       57.8    100     FAIL
   FF          437.4    600        394.1       43.3    100     PASS
   INSERTION FAIL: func_SS: latest arrival 605.8 ps over 600 ps at u_slice7/u_rsp.rsp_valid_q$_DFF_P_/CLK

The same check was run on the layouts before and after the ECO, with the
sign-off extraction and with the router's. The results are given below.
Each session read the updated kit's Liberty except the two on run 14.

========================================  ==========  ===========  ===========  ===========
Layout and extraction                     Latest SS   Earliest SS  Spread SS    Latest FF
========================================  ==========  ===========  ===========  ===========
Run 14, kit's rules, router               568.6       515.8        52.8         405.5
Run 14, kit's rules, sign-off             580.5       530.7        49.8         419.5
Start, updated rules, router              590.8       536.6        54.2         422.3
First ECO, router                         590.9       532.5        58.4         421.6
First ECO, sign-off                       605.8       548.0        57.8         437.4
Root chain resized, router                579.8       521.6        58.2         410.4
Root chain resized, sign-off              594.6       539.5        55.1         427.5
========================================  ==========  ===========  ===========  ===========

On the router's extraction the updated rules alone added 22.2 ps to the
latest arrival and the ECO 0.1 ps, so the miss comes from the kit update on
a top that had 19.5 ps left at run 14. The sign-off extraction prices the
trunk higher than the router's (by 12 ps at run 14 and 15 ps after the
ECO). Traced to ``u_slice7/u_rsp.rsp_valid_q``, the top's part of the path
grew from 329.3 to 347.8 ps and the slice's from 211.5 to 217.9 ps. Six of
the nine top trunk nets on that path gained 14% to 19% of capacitance,
against 12% for the rules alone.

The ECO now resizes the buffers from the ``core_clk`` port to the trunk's
first branch, which it finds by tracing from the port. These are
``clkbuf_0_core_clk`` (``BUFx24``) and ``clkbuf_1_0_0`` to
``clkbuf_4_0_0_core_clk`` (``BUFx16f``). A flat session on the first ECO's
sign-off extraction tried seven buffer sizes on each of the five stages.
``BUFx12f`` was the fastest at every stage, and ``BUFx24`` on all four
``BUFx16f`` stages was 18.4 ps slower. With all five as ``BUFx12f`` the
latest arrival came to 593.5 ps in that session, and 594.6 ps on the
rerouted layout. These stages are common to every sink of both levels, so
the spread is not changed by them. The five buffers kept their places.

7.5 Sign-off groups
-------------------

Each level ran ``signoff run signoff/wcb_<level>_eco.toml --only
lock,design,frozen,placement,macros,routing,timing,goals -j 4``, the slice
into ``build/so_eco14_slice`` and the top into ``build/so_eco14_top`` (first
ECO) and ``build/so_eco14b_top`` (root chain resized). The slice ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 399 s
           note: placement: frozen.except allows 13761 changes
   PASS  slack        36 of 36 items passed, 457 s
   PASS  routing      6 of 6 items passed, 471 s
   PASS  sdc          20 of 20 items passed, 1220 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PARTIAL wcb_slice_eco (not signed off): 14 passed; not applicable: lock; not run: ...

The top's second run ended as below. Its first run gave the same verdicts,
with 15,439 excepted cells and +34.1 / +8.8 ps.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 589 s
           note: placement: frozen.except allows 15451 changes
   PASS  slack        36 of 36 items passed, 492 s
   PASS  clocks       16 of 16 items passed, 1133 s
   PASS  sdc          21 of 21 items passed, 1135 s
   PASS  routing      6 of 6 items passed, 1493 s
   ERROR goals        7 of 10 items passed, 0 s
   figures: ... setup_slack_ns=0.029029 hold_slack_ns=0.009982 timed_endpoints=45880 ...
   SIGNOFF FAIL wcb_top_eco (not signed off): 13 passed; failed: goals; not applicable: lock; not run: ...

Every group passed at both levels except the top's ``goals``. There the
three bench goals of the locked limits (``bench_ingress_permille``,
``bench_put_beats_permille`` and ``bench_snoop_latency_cycles``) found no
figure, because the bench was not run. The seven goals that the run could
measure passed at both levels: the die, no cell removed, the core area
(26,456 and 313,508 um2) and the SRAM or slice area (7,628.9 and 217,380
um2).

``--only power,ir`` on the top, into ``build/so_eco14_top_ir`` on the first
ECO and ``build/so_eco14b_top_ir`` on the second, ran neither analysis.
The first run ended as below, and the second alike after 296 s.

.. code-block:: text

   ERROR power        0 of 1 items passed, 348 s
           error run: macro.report: there is no file build/signoff/wcb_slice_eco/report.json
   ERROR ir           0 of 1 items passed, 348 s
           error run: macro.report: there is no file build/signoff/wcb_slice_eco/report.json

The top's configuration names the report of the slice's whole update run,
which has not been made, so neither check loaded anything.

7.6 Checks of the project
-------------------------

The update's own checks pass on both levels (``make check-eco``): no banned
cell in 44,569 and 65,713 instances, and the outline, the five SRAMs and
eight slices, all 1,322 and 1,410 pins and the slice's abstract unchanged
against run 14. ``make check-eco-cases`` failed each of them on its bad
input, as it should.

``make check-flat-timing-eco`` linked both post-update netlists and read
the sign-off extraction of ``build/so_eco14_slice`` and
``build/so_eco14b_top`` with the updated Liberty. The results are given
below in ps.

======  ======  =======  ======  ======================================
Mode    Corner  Setup    Hold    First top ECO
======  ======  =======  ======  ======================================
func    SS      +35.1    +25.7   +35.7 / +25.7
func    FF      +215.7   +7.5    +214.0 / +7.5
shift   SS      +187.4   +25.7   +181.4 / +25.7
shift   FF      +494.3   +7.5    +482.8 / +7.5
======  ======  =======  ======  ======================================

``make check-insertion-eco`` on the same extraction passed at 594.6 ps
latest and 55.1 ps spread at SS, and 427.5 ps and 42.1 ps at FF (section
7.4). ``make check-scan-eco`` shifted a pattern through the four slice
chains of the post-update slice database and the 16 chains of the
post-update top netlist, each after exactly its length. The slice's chain
listing of run 14, written at stitching, still gives each chain's length,
first and last flop after the reordering by clock leaf.

7.7 Not run or open
-------------------

* No whole sign-off run was made on either update configuration, so bench,
  coverage, mutants, gate simulation, equivalence, structure, crossings,
  grid, power, IR drop, DRC and LVS are unchecked after the update on run
  14. Power and IR drop of the top cannot run until the slice's whole
  update run has written its report.
* The insertion margin after the ECO is 5.4 ps at SS. It rests on the five
  resized root buffers, and it depends on the sign-off extraction of the
  rerouted trunk, which differed by 15 ps from the router's.
* The top's setup slack at sign-off fell from +34.1 to +29.0 ps with the
  resized root chain, which the router had read as +42.1 and +39.2 ps.
* ``runs/signoff.csv`` and the run table have no rows for the update
  configurations yet.

8. Whole sign-off of the updated slice
======================================

``signoff run signoff/wcb_slice_eco.toml -j 8 --record`` (run 15) ran from the
repository on the slice ECO of section 7 (the build folder of that section),
after the sign-off of run 14. It ended:

.. code-block:: text

   SIGNOFF PASS wcb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +7.2 ps at SS and hold +7.5 ps at FF on the updated
Liberty and extraction rules, 47.2 mW at TT, static IR drop 0.37% against 1%,
8,945.2 um2 of cells, 44,564 cells placed, 29 of 30 and 18 of 20 mutants
caught, 98.8% of lines and 98.7% of branches covered. ``frozen`` passed
against run 14's slice, with only the cells that the ECO swapped or added
excepted. ``--record`` wrote these figures to ``runs/signoff.csv``, so
``record`` compared nothing in this run. The updated top's whole run is in
section 9.

9. Whole sign-off of the updated top
====================================

``signoff run signoff/wcb_top_eco.toml -j 8 --record`` (run 16) ran from the
repository at commit c503a07 on the top ECO of section 7, in the same build
folder, after run 15, which its ``levels`` check read. The ECO itself had
been made with the scripts of commit 6f366e7, and the commits between
change no ECO, flow or constraint file that the run reads. It took 80
minutes and ended:

.. code-block:: text

   SIGNOFF PASS wcb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

====================================  =====================================
Figure                                Run 16 (updated top)
====================================  =====================================
Setup, SS                             +29.0 ps, ``u_slice6/rsp_valid`` to
                                      ``u_rsp_merge.merge_valid[3]``
Hold, FF                              +10.0 ps, ``u_ingress.spine_data[72]``
                                      to ``spine_data[128]`` (scan hop)
Port skew, ``core_clk``, SS           9.7 ps against 50 ps
Power at the workload, TT             400.8 mW (396.8 mW before the update)
Static IR drop                        1.81% VDD, 1.73% VSS against 2%
DRC and LVS                           clean (258 rules; the DRC check
                                      ran through the whole 80 minutes)
Cells placed, cell area               65,705, 9,185.0 um2
Mutants caught                        28 of 30, 19 of 20
Lines and branches covered            99.1%, 98.8%
``frozen``                            passed against run 14's top, with the
                                      ECO's moved cells excepted
====================================  =====================================

The worst IR drop moved from the spine's west end to the clock leaf buffers
(``clkbuf_leaf_22_core_clk``, 12.7 mV); the update's extra wire capacitance
and the 1,304 added hold buffers raise the power by 1%. ``--record`` wrote
17 figures to ``runs/signoff.csv``, so ``record`` compared nothing here; the
clean-checkout ``make signoff`` of the release compares them.

``make check-flat-timing-eco`` and ``make check-insertion-eco`` were run
again on the extraction of runs 15 and 16 (``build/signoff/wcb_slice_eco``
and ``wcb_top_eco``) and gave the figures of section 7: flat setup +35.1 ps
at SS (``u_rsp_merge.merge_valid[3]``) and hold +7.5 ps at FF, ``core_clk``
insertion 594.6 ps and spread 55.1 ps at SS.
