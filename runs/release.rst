.. ============================================================================
.. release.rst  Release 1.0: clean-checkout sign-off of both levels
.. ============================================================================

=====================================
Release 1.0 (run 17)
=====================================

1. Run
======

``make signoff`` ran once from a clean clone of commit b3fb82a, with an empty
HOME and a build folder that started empty, at the pinned thread counts (6
for every layout step, 4 for the ECO stages) and 8 jobs for each sign-off
run. It built both levels from the RTL to GDS and hand-off views, built the
updated kit and applied it by ECO to both routed levels, ran the whole
sign-off of ``wcb_slice``, ``wcb_top``, ``wcb_slice_eco`` and
``wcb_top_eco`` in that order, and then the project's own checks of the
levels before and after the update. It took 207 minutes, from 21:00 to
00:27 UTC the next day. The clone stood beside the project's workspace,
so ``lock`` compared the locked limits this time, and no run recorded its
figures, so ``record`` compared every figure with ``runs/signoff.csv``.

An earlier start at commit 88afca5 stopped 14 minutes in: the ECO stages
listed the updated kit's GDS files, which no rule made in a clean build
(``eco-slice``: no rule to make the kit's ``asap7sc7p5t_28_L_220121a.gds``).
The pre-update builds had passed. Commit b3fb82a makes the kit before any
stage that lists its files, and the run was started again from an empty
build folder.

2. Summary
==========

The summary that ``make signoff`` printed:

.. code-block:: text

   PASS  slice-handoff          HANDOFF PASS wcb_slice: 12 views in build/wcb_slice/handoff
   PASS  top-handoff            HANDOFF PASS wcb_top: 12 views in build/wcb_top/handoff
   PASS  eco-slice              HANDOFF PASS wcb_slice: 12 views in build/wcb_slice_eco/handoff
   PASS  eco-top                HANDOFF PASS wcb_top: 12 views in build/wcb_top_eco/handoff
   PASS  signoff-slice          SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  signoff-top            SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  signoff-slice_eco      SIGNOFF PASS wcb_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  signoff-top_eco        SIGNOFF PASS wcb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  check-flat-timing      FLAT PASS: setup and hold met in 4 sessions
   PASS  check-insertion        INSERTION PASS: latest arrival within 600 ps and spread within 100 ps at SS, FF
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
   PASS  check-insertion-eco    INSERTION PASS: latest arrival within 600 ps and spread within 100 ps at SS, FF
   PASS  check-scan-eco         SCAN PASS: 16 chains shift their pattern after exactly their length
   PASS  check-slvt-eco         SLVT PASS
   PASS  check-reset-x-eco      RESET-X PASS: no unknown control output from core_clk edge 8 to 484 (484.5 ns)

   wcb_slice  SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   wcb_top    SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   wcb_slice_eco SIGNOFF PASS wcb_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   wcb_top_eco SIGNOFF PASS wcb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   All parts passed

3. Layouts
==========

The four routed layouts are byte for byte those of the earlier runs: the
DEF of ``wcb_slice`` and ``wcb_top`` equals run 14's, and the DEF of each
updated level equals the ECO that runs 15 and 16 signed off (MD5 of
``pnr/final.def`` compared for all four). Every figure of the four sign-off
runs lies on its recorded value, and ``record`` passed in each
(18 or 19 figures each, every one equal to its recorded value).

4. Figures
==========

==============================  ==================  ==================  ==================
Figure                          Limit               Before the update   After the update
==============================  ==================  ==================  ==================
Slice setup, SS / hold, FF      no violation        +5.0 / +6.8 ps      +7.2 / +7.5 ps
Top setup, SS / hold, FF        no violation        +47.5 / +8.4 ps     +29.0 / +10.0 ps
Flat setup / hold, both levels  no violation        +39.1 / +6.8 ps     +35.1 / +7.5 ps
``core_clk`` insertion, SS      at most 600 ps      580.5 ps            594.6 ps
``core_clk`` spread, SS         at most 100 ps      49.8 ps             55.1 ps
IR drop, slice, VDD / VSS       at most 1%          0.35% / 0.35%       0.35% / 0.37%
IR drop, top, VDD / VSS         at most 2%          1.71% / 1.63%       1.81% / 1.73%
Power at the workload, TT       none                46.9 / 396.8 mW     47.2 / 400.8 mW
Mutants, slice                  26 of 30, 14 of 20  29 of 30, 18 of 20  29 of 30, 18 of 20
Mutants, top                    26 of 30, 14 of 20  28 of 30, 19 of 20  28 of 30, 19 of 20
==============================  ==================  ==================  ==================

Power is given for one slice and for the top with its eight slices.

These are the figures of the README's targets table, which names runs 14,
15 and 16; this run measured each of them again on the same layouts and
found the same value for every one.

5. Not run or open
==================

The top's DRC ran on a sample of windows that the sign-off command draws
itself (639 of the die's 3,192 in the run of ``wcb_top``); the other windows
were not checked in this run. The ``core_clk`` insertion after the update
keeps 5.4 ps under its limit.
The bench checks that catch the top's three surviving mutants came after
the release commit (``runs/mutants.rst``), so this run's top mutants read
28 of 30 and 19 of 20; the slice's three survivors change nothing at the
ports and stay alive.

``make -k check-cases`` ran afterwards in the same clone, on this build
(4 minutes): each of its 15 bad inputs failed its check for the stated
reason ("CASE OK"), the three new ones included (the FF Liberty holding the
SS delays, the shift SDC sourcing a script, the routed top netlist with
``hrsp_valid``'s driver cut).
