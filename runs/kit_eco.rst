.. ============================================================================
.. kit_eco.rst  Kit update by ECO on the routed slice and top
.. ============================================================================

============================================
Kit update by ECO on the run-12 layouts
============================================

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
