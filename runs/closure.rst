.. ============================================================================
.. closure.rst  Run 14: closure of both levels from a clean checkout
.. ============================================================================

=====================================================
Run 14: closure of both levels from a clean checkout
=====================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
2b7b6b7 with an empty HOME, at the pinned 6 threads for every layout step and
8 jobs for each sign-off run. It built both levels from the RTL (the slice
to GDS and hand-off views, then the top on them), ran the whole sign-off of
the slice and then of the top, and then the project's own checks of both
levels. ``--record`` wrote each run's figures to ``runs/signoff.csv`` of the
clone, which was then copied into the repository, so the ``record`` check
of this run compared nothing. The clone stood outside the project's
workspace, with no lock folder beside it, so ``lock`` had nothing to compare
there; it passed in the repository's own sign-off runs of the same day.

The run closed the items of the closure work on run 12:

=========================================  =====================================================
Item                                       Change, and where it is recorded
=========================================  =====================================================
Top static IR drop (DR-19)                 Slice grid of M7 and dense M8 straps at the top;
                                           ``runs/top_ir.rst``
Top DRC on the supply stacks (DR-20)       Spine stacks capped at five rows; the slices joined
                                           through M7 straps instead of stacks
Slice port budgets and hold buffers        Budgets derived from the top's paths, scan chains
(DR-22)                                    reordered by clock leaf; ``runs/slice_budget.rst``
Whole top run with the corrected scan      ``[[inserted]]`` holds the slices' scan inputs at 0
entry                                      (commit 9599352)
Flat timing on sign-off extraction         ``runs/flat_timing.rst``, section 7
(DR-23)
Summary of ``make signoff`` (DR-24)        Lines named for the parts, and each level's own
                                           verdict line
=========================================  =====================================================

2. Sign-off
===========

Both runs ended ``SIGNOFF PASS``. The summary that ``make signoff`` printed:

.. code-block:: text

   PASS  slice-handoff          see build/signoff/parts/slice-handoff.log
   PASS  top-handoff            see build/signoff/parts/top-handoff.log
   PASS  signoff-slice          SIGNOFF PASS wcb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff-top            SIGNOFF PASS wcb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  check-flat-timing      FLAT PASS: setup and hold met in 4 sessions
   PASS  check-insertion        INSERTION PASS: latest arrival within 600 ps and spread within 100 ps at SS, FF
   PASS  check-scan-slice       SCAN PASS: 4 chains shift their pattern after exactly their length
   PASS  check-scan-top         SCAN PASS: 16 chains shift their pattern after exactly their length
   PASS  check-slvt             SLVT PASS
   PASS  check-floorplan-slice  CHECK PASS
   PASS  check-floorplan-top    CHECK PASS
   PASS  check-reset-x          RESET-X PASS: no unknown control output from core_clk edge 8 to 484 (484.5 ns)

   wcb_slice  SIGNOFF PASS wcb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   wcb_top    SIGNOFF PASS wcb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   All parts passed

The whole command took 124 minutes. The top's lines of the two former
misses:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1398 s
         drop/VDD: 1.7116 % (at most 2), 12 mV at clkbuf_leaf_22_core_clk (50.733, 155.79)
         drop/VSS: 1.628 % (at most 2), 11.4 mV at clkbuf_leaf_181_core_clk (168.237, 221.94)
   PASS  drc          3 of 3 items passed, 4768 s
         note: the deck ran on 639 of the die's 3192 windows; --seed draws others
         note: 246262 markers lie in 14 rules that stock blocks break too, and are not judged

3. Before and after
===================

=================================  ====================  ====================
Figure                             Run 12                Run 14
=================================  ====================  ====================
Slice setup / hold, sign-off       +4.5 / +7.5 ps        +5.0 / +6.8 ps
Slice cells, routed                53,285                44,539
Slice hold buffers                 14,670                5,856
Slice cell area                    9,123.7 um2           8,470.6 um2
Slice power, TT                    47.0 mW               46.9 mW
Slice IR drop                      0.62%                 0.35%
Top setup / hold, sign-off         +63.2 / +9.8 ps       +47.5 / +8.4 ps
Top IR drop, VDD / VSS             4.10% / 4.29%         1.71% / 1.63%
Top DRC (judged rules)             2,169 markers         0
Top cells, routed                  62,555                64,361
Top power with the slices, TT      397.5 mW              396.8 mW
Cells over both levels (sign-off)  307,915               307,659
Flat setup / hold                  +71.5 / +7.5 ps       +39.1 / +6.8 ps
``core_clk`` insertion, flat, SS   573.3 ps              580.5 ps
``core_clk`` skew, flat, SS        54.1 ps               49.8 ps
Top verdict                        SIGNOFF FAIL          SIGNOFF PASS
=================================  ====================  ====================

The run-12 flat figures are those on the sign-off extraction
(``runs/flat_timing.rst``, section 7), which this run's checks read too. The
flat setup fell from +71.5 to +39.1 ps on the output ``hrsp_data[37]``,
whose budget is the top's own and which the top's sign-off run times at
+94.2 ps against its port budget. The cause of the 55 ps between the two
figures of this path was not analysed. The
``core_clk`` insertion rose by 7.2 ps and keeps 19.5 ps under the limit.

4. What went unchecked
======================

``record`` compared nothing in this run, as its figures became the
reference, and ``lock`` found no lock folder beside the clone; both checks
were judged in the repository's runs of the same day. The top's whole run on
the slice of run 12 (commit 6cdfeeb), which reached ir (1.78% and 1.70%),
was stopped before drc and mutants to leave the machine to this run. The kit
update's ECO has not been run whole on these layouts.
