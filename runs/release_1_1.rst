.. ============================================================================
.. release_1_1.rst  Release 1.1: clean-checkout sign-off of both levels
.. ============================================================================

=====================================
Release 1.1 (run 18)
=====================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` ran once from a
clean clone of commit 9ca6003, with an empty HOME and a build folder that
started empty, at the pinned thread counts (6 for every layout step, 4 for
the ECO stages) and 14 jobs for each sign-off run in place of the default
8, which sets how many checks of a run go side by side and changes no
layout (section 5.3). It built both levels from the RTL to GDS and hand-off views,
built the updated kit and applied it by ECO to both routed levels, ran the
whole sign-off of ``wcb_slice``, ``wcb_top``, ``wcb_slice_eco`` and
``wcb_top_eco`` in that order, and then the project's own checks of the
levels before and after the update. It took 236 minutes, from 13:45 to
17:41 UTC. An earlier start of the same command was cut off by a shutdown
of the machine during the top's DRC, and its build folder was lost; this
run started again from a new clone and an empty folder. The clone stood
beside the project's workspace, so ``lock`` compared the locked limits and
the locked testbench. The run recorded its figures, because every layout
and most figures differ from release 1.0's, so ``record`` had nothing to
compare (N/A). The recorded ``runs/signoff.csv`` was committed after the
run.

The four routed layouts are byte for byte those of build E of the recovery
record (``pnr/final.def`` compared for all four levels), whose figures that
record gives.

2. Summary
==========

The summary that ``make signoff`` printed:

.. code-block:: text

   PASS  slice-handoff          HANDOFF PASS wcb_slice: 12 views in build/wcb_slice/handoff
   PASS  top-handoff            HANDOFF PASS wcb_top: 12 views in build/wcb_top/handoff
   PASS  eco-slice              HANDOFF PASS wcb_slice: 12 views in build/wcb_slice_eco/handoff
   PASS  eco-top                HANDOFF PASS wcb_top: 12 views in build/wcb_top_eco/handoff
   PASS  signoff-slice          SIGNOFF PASS wcb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff-top            SIGNOFF PASS wcb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  signoff-slice_eco      SIGNOFF PASS wcb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  signoff-top_eco        SIGNOFF FAIL wcb_top_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record
   PASS  check-flat-timing      FLAT PASS: setup and hold met in 4 sessions
   PASS  check-insertion        INSERTION PASS: latest arrival within 560 ps and spread within 100 ps at SS, FF
   PASS  check-scan-slice       SCAN PASS: 4 chains shift their pattern after exactly their length
   PASS  check-scan-top         SCAN PASS: 16 chains shift their pattern after exactly their length
   PASS  check-slvt             SLVT PASS
   PASS  check-floorplan-slice  CHECK PASS
   PASS  check-floorplan-top    CHECK PASS
   PASS  check-reset-x          RESET-X PASS: no unknown control output from core_clk edge 8 to 484 (484.5 ns)
   PASS  check-reset-x-routed   RESET-X PASS: no unknown control output from core_clk edge 8 to 484 (484.5 ns)
   PASS  check-banned           BANNED PASS
   PASS  check-kept-slice       KEPT PASS: wcb_slice
   PASS  check-kept-top         KEPT PASS: wcb_top
   PASS  check-flat-timing-eco  FLAT PASS: setup and hold met in 4 sessions
   PASS  check-insertion-eco    INSERTION PASS: latest arrival within 560 ps and spread within 100 ps at SS, FF
   PASS  check-scan-eco         SCAN PASS: 16 chains shift their pattern after exactly their length
   PASS  check-slvt-eco         SLVT PASS
   PASS  check-reset-x-eco      RESET-X PASS: no unknown control output from core_clk edge 8 to 484 (484.5 ns)
   PASS  check-recovery         RECOVERY PASS: hold buffers within 30,870, port windows wider than +5.0 ps at SS

   wcb_slice  SIGNOFF PASS wcb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   wcb_top    SIGNOFF PASS wcb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   wcb_slice_eco SIGNOFF PASS wcb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   wcb_top_eco SIGNOFF FAIL wcb_top_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record
   Some parts failed: signoff-top_eco (logs in build/signoff/parts)

3. Figures
==========

The main figures of the four sign-off runs and of the own checks are given
below.

Sign-off figures of each level, from its ``report.json``. Setup is the
worst at SS and hold the worst at FF, in ps; power is at TT on the
workload.

==========================  ============  ============  =============  =======================
Figure                      wcb_slice     wcb_top       wcb_slice_eco  wcb_top_eco
==========================  ============  ============  =============  =======================
Verdict, checks passed      PASS, 28      PASS, 29      PASS, 29       FAIL, 29 (goals failed)
Setup / hold slack          +14.4 / +6.6  +78.4 / +6.2  +25.0 / +7.3   +50.9 / +6.4
Standard cell area, um2     8,134.4       7,233.7       8,617.9        7,779.3
Placed cells                41,752        51,567        41,829         51,948
Power, mW                   46.736        394.188       47.017         397.885
Standard cell power, mW     7.549         20.299        7.821          21.748
Static IR drop, VDD / VSS   0.41 / 0.44%  1.71 / 1.66%  0.37 / 0.48%   1.77 / 1.75%
Mutants, all / control      29/30, 18/20  30/30, 20/20  29/30, 18/20   30/30, 20/20
Line / branch coverage      98.8 / 98.7%  99.1 / 98.8%  98.8 / 98.7%   99.1 / 98.8%
Mean clock arrival, SS, ps  223.0         501.1         230.7          534.4
Port register skew, SS, ps  14.4          11.2          17.1           10.1
DRC windows checked         60 of 300     639 of 3,192  60 of 300      639 of 3,192
Cells added / removed       n/a           n/a           77 / 0         381 / 1
==========================  ============  ============  =============  =======================

The counts after the verdict are the checks that passed. The checks that had
nothing to judge are ``antenna``, ``rebuilt``, ``faults`` and ``record`` at
every level, ``frozen`` before the update, and ``levels`` at the slice.
The SRAM and slice figures rest on typical-only views and are estimates.

The own checks gave the figures below (``build/signoff/parts``).

======================================  =======================  ======================
Own check                               Before the update        After the update
======================================  =======================  ======================
Flat setup / hold, sign-off extraction  +77.3 / +6.3 ps          +50.5 / +6.4 ps
``core_clk`` latest / spread, SS        515.2 / 64.4 ps          552.6 / 75.1 ps
``core_clk`` latest / spread, FF        390.4 / 51.7 ps          420.8 / 60.1 ps
Scan shift, routed netlists             4 slice, 16 top chains   16 top chains
SLVT share, slice / block               2.91% / 3.06%            2.90% / 3.05%
Four-state reset, routed                pass                     pass
Banned cells, kept layout               n/a                      0; both levels kept
Block hold buffers                      n/a                      28,608 (limit 30,870)
Narrowest slice port window, SS         +12.8 in / +10.1 out ps  +23.1 in / +8.9 out ps
======================================  =======================  ======================

The port windows are read on the sign-off runs' SS extraction of the slice
(``make check-recovery``). The narrowest is +8.9 ps, from
``u_put.put_valid_q`` to ``put_valid`` after the update; before it,
+10.1 ps, from ``u_put.put_data_q[278]`` to ``scan_out[2]``, and the
narrowest input window is +12.8 ps, from ``scan_in[1]`` into
``u_in.arrival_data[349]``.

4. Release 1.1 targets
======================

=================================================  ===========================  ===================================  ========================  =======
Figure                                             Release 1.0 (runs 14 to 17)  Release 1.1 (run 18)                 Target                    Status
=================================================  ===========================  ===================================  ========================  =======
Hold buffers of the block after the update         61,745                       28,608 (8 x 2,904 + 5,376)           at most 30,870            met
Standard cell area of the block after the update   80,746 um2                   76,722 um2 (8 x 8,617.9 + 7,779.3)   at most 78,324 um2        met
Standard cell power of the block after the update  87.2 mW                      84.3 mW (8 x 7.821 + 21.748)         lower                     met
``core_clk`` insertion, flat, SS, before / after   580.5 / 594.6 ps             515.2 / 552.6 ps                     at most 560 ps            met
``core_clk`` skew, flat, SS, before / after        49.8 / 55.1 ps               64.4 / 75.1 ps                       at most 100 ps            met
Narrowest slice port setup window, SS              +5.0 ps                      +8.9 ps (+10.1 before the update)    wider than +5.0 ps        met
Sign-off of the four levels                        SIGNOFF PASS at all four     PASS at three; ``wcb_top_eco`` FAIL  SIGNOFF PASS at all four  not met
Own checks                                         all pass                     all pass                             all pass                  met
=================================================  ===========================  ===================================  ========================  =======

The hold buffers of each class are given in the recovery record, section
5.1, and the power and area by class in its section 5.2.

5. Not run or open
==================

5.1 The updated top's goal ``cells_removed``
--------------------------------------------

The whole sign-off of ``wcb_top_eco`` ended ``SIGNOFF FAIL``: 29 checks
passed, and ``goals`` failed on ``cells_removed``, 1 where the project's
configuration allows at most 0 ("The ECO removes no cell"). The frozen
comparison against the pre-update layout passed every item it keeps
(``logic``, ``pins``, ``pin_order``, ``outline``, ``placement``), with the
figures ``cells_added`` 381, ``cells_removed`` 1, ``cells_resized``
30,995 and ``cells_moved`` 10,853. Release 1.0's ECO read 0 there.

The goals of ``wcb_top_eco`` in its ``report.json``:

.. code-block:: text

   bench_ingress_permille pass 1000 (at least 999)
   bench_put_beats_permille pass 1000 (at least 999)
   bench_snoop_latency_cycles pass 9 (at most 9)
   die_area_um2/min pass 3.1612e+05 (at least 3.1612e+05)
   die_area_um2/max pass 3.1612e+05 (at most 3.1612e+05)
   cells_removed fail 1 (at most 0)
   core_area_um2/min pass 3.1351e+05 (at least 3.1351e+05)
   core_area_um2/max pass 3.1351e+05 (at most 3.1351e+05)
   macro_area_um2/min pass 2.1738e+05 (at least 2.1738e+05)
   macro_area_um2/max pass 2.1738e+05 (at most 2.1738e+05)
   cell_area_um2 pass 7779.3 (at most 8300)
   cell_power_mw pass 21.748 (at most 23.4)

What was looked at, and what it showed:

* The ECO's own figures (``build/wcb_top_eco/logs/0_eco.log``) count 381
  cells added and none removed, apart from 313,499 fill cells.
* The instance lists that the sign-off command wrote of the start and
  final layouts (``frozen/start.txt`` and ``final.txt`` in its output) were
  compared by name: every start instance that is missing from the final
  layout is a fill or decap cell (93,807, all named ``FILLER_*``), no
  instance changes between a fill master and a logic master, and the
  logic cells grow by exactly the 381 new names. The same holds for the
  Verilog netlists written beside them.
* Among the new cells is one tie cell, ``u_slice1_32067``, which the
  ECO's repair added to drive ``u_slice1/slice_id[1]``, splitting a tie
  net that held too many pins; the slice's ECO added six tie cells and
  reads 0 removed.
* A run of the frozen check alone with ``netlist`` kept as well (a
  configuration outside the repository) listed 20,780 changed cells, none
  of them removed.
* The frozen check alone on a copy of the final DEF with that tie cell
  renamed (``eco_tie_32067``) still read ``cells_removed`` 1, so its name,
  which begins with a slice's instance name, is not the cause.
* The one flop that the ECO sized from ``SDFHx1`` to ``SDFHx3`` is the only
  resize of its kind at this level; the frozen check alone on a copy of
  the final DEF with every ``SDFHx3`` made ``SDFHx4`` still read 1, so it
  is not the cause either. The slice's ECO, which reads 0, also sized its
  38 ``ICGx1`` clock gates and the top's one to ``ICGx2``.

The cell that the sign-off command counts as removed was therefore not
identified, and no pending row stands for it: it was not shown that the
command is wrong. ``wcb_top_eco`` is not signed off by run 18, and release
1.0 stays the signed-off release.

5.2 DRC windows of the updated top
----------------------------------

Run 18's DRC of the updated top checked 639 of its 3,192 windows, with no
violation. Two further draws, ``--seed 2`` and ``--seed 3``, ran the top's
DRC after the update, each into its own folder, with the commands of
``make drc-seeds`` (4 jobs each, at the lowest priority beside run 18), on
the workspace's build of the same layouts (``pnr/final.def`` compared for
all four levels). Each ran the 258 rules of the deck on 639 windows, and
each passed ``drc`` with no violation (``SIGNOFF PARTIAL``, the other checks
left out by ``--only``); their ``drc`` took 17,586 and 17,572 s, beside run
18 and then a continuous-integration run. The
windows that they checked, told apart by ``make drc-windows``, are given
below.

.. code-block:: text

   run 18, wcb_top_eco: 639 windows, union 639 (20.0% of 3192)
   --seed 2:            639 windows, 354 not in run 18, union 993 (31.1% of 3192)
   --seed 3:            639 windows, 277 not in the runs above, union 1270 (39.8% of 3192)
   DRC WINDOWS 1270 of 3192 checked in 3 runs

The three runs checked 1,270 of the updated top's 3,192 windows, 39.8% of
the die, and found no violation. The draws overlap more than independent
draws of a fifth of the windows would (285 of seed 2's windows were
checked in run 18 too), so the sample does not look uniform over the die;
1,922 windows were checked in none of the three runs.

5.3 Other items
---------------

* The top's port inputs carry 2,580 hold buffers, about 810 of them beyond
  the hold repair's margin (record "Release 1.1 recovery", section 5.1).
* The slice's own tree takes up to 257.6 ps at SS on the router's
  extraction, 38 ps over its 220 ps share of the insertion budget
  (Specification, section 8.1).
* The SRAMs have typical-only timing views; every timing figure through
  them is an estimate.
* Run 18 ran the sign-off at 14 jobs in place of the default 8. The four
  layouts are byte for byte those of build E, and the sign-off slack of
  all four levels equals that of build E's runs at 8 jobs (recovery
  record, section 4); the other figures were not compared.
* ``make -k check-cases`` ran in the release clone after run 18, on its
  build (section 6); the two bad-input cases added after 9ca6003
  (``hold-ports-case``, ``drc-windows-case``) ran in the workspace.

6. Own checks on bad inputs
===========================

``make -k check-cases`` ran in the release clone after run 18, on its
build, and ended with exit 0: every one of its 18 cases failed its check
on the bad input and for the expected reason ("CASE OK"). The cases added
after 9ca6003 ran in the workspace: ``hold-ports-case`` (a port pattern
that matches no port) and ``drc-windows-case`` (a folder without windows)
each failed as expected.
