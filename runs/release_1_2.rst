.. ============================================================================
.. release_1_2.rst  Release 1.2: the group table mend, rebuilt and signed off
.. ============================================================================

=====================================
Release 1.2 (runs 19 to 21)
=====================================

1. Changes since release 1.1
============================

Release 1.2 rebuilds both levels from RTL whose combining group table
(``rtl/wcb_combine.v``) was mended for two faults, and applies the kit
update by the same ECO:

* A line could join two open groups of one block, when ``CONTROL.COMBINE_EN``
  rose while groups opened with it low were still open. The line's data went
  to one group's bank row while both groups' masks and tags took it, so one
  group put another line's old data and the line was put twice. Each group
  now has a joinable bit: only groups opened with ``COMBINE_EN`` high take
  further lines, and the others close at once.
* Group exhaustion could drain a group that was not the oldest, and close a
  second one. The oldest open group is now found by a comparison of all ages
  in one cycle (ties to the lower index), and a request to close it stands
  for one cycle and is not repeated in the next two.

The testbench gained the run ``+test=groups`` (``tb/wcb_seq_groups.svh``),
the twelfth run of the sign-off bench at both levels, with ``make
bench-groups`` at 24 and 32 groups (section 6). The slice's outline is now
given in ``flow/wcb_slice.tcl`` as 193.536 x 140.400 um, since sizing it from
the mended RTL's synthesized area grew it; with it, the die, the five SRAM
places and the 1,322 pins equal release 1.1's. The static crossing entries
of both tops' configurations list the 49 tied bits of each slice by name.

2. Run 19
=========

2.1 Run
-------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` ran once from a clean
clone of commit 900dae7 with an empty HOME and an empty build folder, at the
pinned thread counts (6 for the layout, 4 for the ECO stages), from 07:05 to
about 09:50 UTC. Its recorded figures were committed as ``runs/signoff.csv``
in commit fc442e0, with the misses below in ``signoff/pending``. The build
folder was lost with the machine afterwards, so its databases were not read
again.

2.2 Result
----------

=================  ============================================================  ==============
Level              Verdict                                                       Setup / hold
=================  ============================================================  ==============
``wcb_slice``      ``SIGNOFF FAIL``: 27 passed; ``electrical`` failed            +15.45 / +6.08
``wcb_top``        ``SIGNOFF FAIL``: ``levels`` failed (the slice is not signed  +94.3 / +6.6
                   off); ``crossings`` passed
``wcb_slice_eco``  ``SIGNOFF FAIL``: ``electrical`` and ``clocks`` failed        +10.06 / +6.79
``wcb_top_eco``    ``SIGNOFF FAIL``: ``levels`` failed; 29 passed, ``goals``     +51.6 / +4.3
                   (``cells_removed`` 0, 230 added) and ``frozen`` among them
=================  ============================================================  ==============

Setup is the worst at SS and hold the worst at FF, in ps, from each level's
``report.json``. The misses and their causes:

* ``electrical``, port buffers, at ``wcb_slice`` and ``wcb_slice_eco``: the
  input ``cfg_combine_en`` reached an OR2 (``_18360_``) with no buffer
  between. At the post-tree port buffering (``flow/post_cts.tcl``) the port
  fed only a buffer, so it got no port buffer of its own, and a later setup
  repair removed that buffer.
* ``clocks``, slew at TT, at ``wcb_slice_eco``: 61.293 ps where 60 is the
  limit, at 6 of 14,151 clock pins, the flops ``u_dir.u_queue.g_entry[9]``.
  The ECO repaired no clock net.
* ``levels`` at both tops, from the slices' verdicts.
* Release 1.1's target of at most 30,870 hold buffers in the updated block:
  31,900 (8 x 3,373 + 4,916), from ``make check-recovery``. Every other own
  check passed.

Other figures of run 19: slice area 8,198.2 um2 and power 46.647 mW before
the update, 8,748.3 um2 and 47.020 mW after it (the goal is at most
8,750 um2); top 393.116 mW before and 397.591 mW after; static IR drop 0.61%
(slice) and 1.66% (top); bench mutants 93.3% and 90% (slice) and 96.7% and
100% (top); 36,165 slice and 26,159 top cells after synthesis.

3. Mends after run 19
=====================

* ``flow/post_cts.tcl`` marks dont_touch every buffer or inverter that
  already stands alone at a port and so gets no port buffer, as it marks
  the port buffers, so that no later repair leaves a port at logic (687
  cells in the rebuild of the slice). Commit a5af544.
* ``flow/clock_split.tcl``: on the rebuild, the same six flops of
  ``u_dir.u_queue.g_entry[9]`` lay 56 um from their leaf buffer
  (``clkbuf_leaf_1_u_dir_u_queue__0014_``, a BUFx16f), whose routed net gave
  them 68.2 ps of clock slew at SS and 64.5 ps at TT, so the level failed
  ``clocks`` before the update too (``signoff run ... --only
  slack,electrical,clocks``). The slew there is set by the wire: SS reads
  only 6% over TT. A larger driver therefore does not mend it; a copy of the
  leaf buffer among the far sinks, fed from the net that feeds the leaf
  buffer, does. The flow now moves every register clock pin whose slew on
  the extraction after detailed routing lies over 57 ps at SS to such a copy
  and routes the changed nets again before the timing repair; the slice's
  ECO does the same after its swaps. Commit b69dfe3.

On that rebuild (build folder in the workspace, commit b69dfe3) the
``--only`` runs passed ``slack``, ``electrical`` and ``clocks`` at
``wcb_slice`` (+24.2 / +5.9 ps) and ``wcb_slice_eco`` (+15.7 / +6.6 ps), and
``make hold-classes`` gave 2,446 hold buffers in the updated slice and 5,289
in the updated top, 24,857 in the block. Run 19's slice databases were lost,
so the drop from its 3,373 was not sorted by class.

4. Run 20
=========

4.1 Run
-------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` ran once from a clean
clone of commit 17e49e5 with an empty HOME and a build folder that started
empty, at the same pinned thread counts, from 15:23 to 17:20 UTC. The clone
stood beside the project's workspace, so ``lock`` compared the locked
limits. Its recorded ``runs/signoff.csv`` is committed after the run. The
four final DEFs of the clone equal, byte for byte, those of the workspace
build of the same commit, on which the pictures, the hold classes and the
what-if of section 7 were read.

``make -k check-cases`` ran in the clone after the run, on its build, and
ended with exit 0: each of its 20 cases failed its check on the bad input
and for the expected reason ("CASE OK").

4.2 Summary
-----------

The summary that ``make signoff`` printed, which ended with exit 2:

.. code-block:: text

   PASS  slice-handoff          HANDOFF PASS wcb_slice: 12 views in build/wcb_slice/handoff
   PASS  top-handoff            HANDOFF PASS wcb_top: 12 views in build/wcb_top/handoff
   PASS  eco-slice              HANDOFF PASS wcb_slice: 12 views in build/wcb_slice_eco/handoff
   PASS  eco-top                HANDOFF PASS wcb_top: 12 views in build/wcb_top_eco/handoff
   PASS  signoff-slice          SIGNOFF PASS wcb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff-top            SIGNOFF PASS wcb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  signoff-slice_eco      SIGNOFF PASS wcb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  signoff-top_eco        SIGNOFF PASS wcb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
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
   FAIL  check-recovery         RECOVERY FAIL: window wcb_slice SS: narrowest port window -1.9 ps, not wider than +5.0 ps (u_put.put_len_q[1]$_DFFE_PP_/QN -> scan_out[1])

All four levels are signed off (``SIGNOFF PASS``). The updated top's goals
passed, ``cells_removed`` 0 among them. The one miss is the project's own
target on the slice's port windows (section 7).

5. Figures
==========

Sign-off figures of each level, from its ``report.json``. Setup is the
worst at SS and hold the worst at FF, in ps; power is at TT on the
workload.

==========================  ============  ============  =============  ============
Figure                      wcb_slice     wcb_top       wcb_slice_eco  wcb_top_eco
==========================  ============  ============  =============  ============
Verdict, checks passed      PASS, 28      PASS, 29      PASS, 29       PASS, 30
Setup / hold slack          +24.2 / +5.9  +69.1 / +6.5  +15.7 / +6.6   +30.5 / +6.5
Standard cell area, um2     8,142.7       7,000.0       8,653.1        7,554.2
Placed cells                41,891        49,658        42,137         49,870
Cells after synthesis       36,165        26,364        36,165         26,364
Power, mW                   46.560        392.807       46.839         396.436
Standard cell power, mW     7.373         20.327        7.642          21.726
Static IR drop              0.59%         1.66%         0.63%          1.67%
Mutants, all / control      28/30, 18/20  29/30, 20/20  28/30, 18/20   29/30, 20/20
Line / branch coverage      98.9 / 98.9%  99.2 / 99.0%  98.9 / 98.9%   99.2 / 99.0%
Clock slew, worst, TT, ps   43.5          31.0          47.6           35.1
Cells added / removed       n/a           n/a           246 / 0        212 / 0
==========================  ============  ============  =============  ============

The own checks gave the figures below (``build/signoff/parts``).

======================================  =======================  ======================
Own check                               Before the update        After the update
======================================  =======================  ======================
Flat setup / hold, sign-off extraction  +28.0 / +4.0 ps          +13.4 / +4.8 ps
``core_clk`` latest / spread, SS        517.9 / 84.4 ps          550.5 / 95.7 ps
``core_clk`` latest / spread, FF        391.0 / 67.5 ps          416.8 / 75.4 ps
Scan shift, routed netlists             4 slice, 16 top chains   16 top chains
SLVT share, block                       3.61%                    3.62%
Block hold buffers                      n/a                      24,857 (limit 30,870)
Narrowest slice port window, SS         +24.9 in / -1.9 out ps   +16.0 in / +4.9 out ps
======================================  =======================  ======================

The block after the update holds 76,779 um2 of standard cells (8 x 8,653.1
+ 7,554.2; target at most 78,324) and 82.9 mW of standard cell power
(8 x 7.642 + 21.726; target below 87.2 mW).

6. Tests of the group table
===========================

The run ``+test=groups`` drives both faults at the top-level ports, at the
configuration's group count, and ``make -f tb/tb.mk bench-groups`` builds
it again at 24 and at 32 groups. On the RTL before commit 620214a it fails
for each fault: for the first, the scoreboard reports a line of a block put
two times; for the second, the groups drain in the opening order 0, 24, 1
where 0 to 2 was expected. On the mended RTL it passes at both sizes, as do
the eleven earlier runs, ``bench-four-state`` and ``bench-slots``.

The test has these known weaknesses, read in ``tb/wcb_seq_groups.svh``:

* The first fault needs the ``CONTROL`` write to land between a slice's
  second and third line. The lines are sent at a fixed offset from the
  write, in three trials one cycle apart. If the pipeline's depth changes,
  the write can land outside the lines; the run then fails with a
  testbench error rather than passing without a hit.
* At exhaustion it expects a slice to hold exactly as many open groups as
  the table has 28 to 34 cycles after each new block. The Interface
  Definition gives no drain latency.
* The table's size is not read from the configuration: further blocks
  follow the first 24 until a group drains, and the blocks still open then
  give it.
* No line joins a group during exhaustion, so the effect of a join on a
  group's age is not exercised there.

Two more were reported when the test was written and were not read again
here: the exhaustion part sends ``EVICT`` for lines that no ``REQ_OWN``
granted, and the simulator and Verilator differ by one cycle in the round
that sizes the table.

7. Open items
=============

* In run 20 the project's own target on the slice's port setup windows
  (wider than +5.0 ps at SS, from release 1.1) was missed on one path, and
  run 21 meets it (section 8): ``make
  check-recovery`` reads -1.9 ps before the update and +4.9 ps after it
  from ``u_put.put_len_q[1]`` to ``scan_out[1]``, against the port budget
  of the constraints counted from the mean ``core_clk`` arrival. The
  sign-off of both slice levels passes (+24.2 and +15.7 ps), and so does
  flat timing. The router's own final report of the slice reads the same
  path at -3.7 ps. The output's port buffer, a ``BUFx2_ASAP7_75t_L``, is
  dont_touch from the post-tree stage and takes 50.9 ps into the 10 fF port
  load, and the launching flop's clock arrives 40 ps after the reference
  register's. A what-if on the workspace build (the same layout, SS
  extraction, no routing change) gave +9.3 ps with a ``BUFx4f_ASAP7_75t_L``
  there and +6.0 ps with a ``BUFx3_ASAP7_75t_L``; no layout was built with
  it. Commit 1742d8c listed the item in ``signoff/pending``.
* After the update the flat ``core_clk`` spread at SS is 95.7 ps in run 20
  and 90.9 ps in run 21 (limit 100 ps), and flat hold at FF before the
  update is +0.9 ps in run 21.
* The top's port inputs carry 1,847 hold buffers before the update in run
  20 and 1,291 in run 21; ``make hold-ports-top`` on run 21's layout reads
  120 (placement estimate) to 198 (routed) of them as beyond the hold
  repair's 3 ps margin.
* The slice's own tree takes up to 254.5 ps at SS on the router's
  extraction, 34.5 ps over its 220 ps share of the insertion budget
  (Specification, section 8.1); the flat total stays under 560 ps.
* The SRAMs have typical-only timing views; every timing figure through
  them is an estimate.
* The DRC deck runs on a sample of each die's windows: 639 of the top's
  3,192 and 60 of the slice's 300 in run 20, all clean; the rest were not
  checked in this release.
* The weaknesses of the group table's test are listed in section 6.

No ECO or metal-change script was made for one layout only: the ECO
scripts under ``eco/`` run on every build, and ``make signoff`` runs them.

8. Run 21
=========

Commit 6ffc270 mends the port-window miss of section 7 in the flow: an
output of the slice whose setup at SS stays under 8 ps after the routed
repair takes a ``BUFx6f_ASAP7_75t_L`` in place of its port buffer
(``flow/port_upsize.tcl``), which the updated kit keeps; the nets are routed
again and the repair runs once more. One output took it (``scan_out[1]``,
0.2 ps at SS before), and the router's final slack of the slice at SS went
from -3.7 to +11.2 ps.

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` ran once from a clean
clone of 6ffc270, in the same way as run 20, from 17:59 to 19:53 UTC, and
ended with exit 0 ("All parts passed"): ``SIGNOFF PASS`` at all four levels
(28, 29, 29 and 30 checks passed, with the same checks not applicable as in
run 20) and every own check passed. Its recorded ``runs/signoff.csv`` is
committed after the run. The four final DEFs equal those of the workspace
build of 6ffc270, on which the pictures and the hold classes were read.

==========================  ============  ============  =============  ============
Figure                      wcb_slice     wcb_top       wcb_slice_eco  wcb_top_eco
==========================  ============  ============  =============  ============
Verdict, checks passed      PASS, 28      PASS, 29      PASS, 29       PASS, 30
Setup / hold slack          +24.7 / +5.9  +67.3 / +6.7  +19.3 / +6.1   +29.3 / +7.1
Standard cell area, um2     8,143.5       6,887.1       8,659.8        7,482.2
Placed cells                41,900        49,733        42,216         50,189
Cells after synthesis       36,165        26,232        36,165         26,232
Power, mW                   46.560        392.542       46.853         396.459
Standard cell power, mW     7.373         20.061        7.657          21.633
Static IR drop              0.59%         1.66%         0.63%          1.74%
Mutants, all / control      28/30, 18/20  29/30, 20/20  28/30, 18/20   29/30, 20/20
Clock slew, worst, TT, ps   43.5          35.8          47.5           42.1
Cells added / removed       n/a           n/a           316 / 0        456 / 0
==========================  ============  ============  =============  ============

The own checks of run 21, before / after the update:

======================================  =======================  ======================
Own check                               Before the update        After the update
======================================  =======================  ======================
Flat setup / hold, sign-off extraction  +28.0 / +0.9 ps          +14.8 / +3.9 ps
``core_clk`` latest / spread, SS        524.5 / 82.9 ps          554.0 / 90.9 ps
``core_clk`` latest / spread, FF        397.8 / 65.8 ps          421.9 / 72.0 ps
SLVT share, block                       3.59%                    3.60%
Block hold buffers                      n/a                      26,039 (limit 30,870)
Narrowest slice port window, SS         +24.6 in / +13.0 out ps  +20.1 in / +10.8 out ps
======================================  =======================  ======================

The block after the update holds 76,761 um2 of standard cells (8 x 8,659.8
+ 7,482.2; target at most 78,324) and 82.9 mW of standard cell power
(8 x 7.657 + 21.633; target below 87.2 mW). ``make -k check-cases`` was
not run again on run 21's build.
