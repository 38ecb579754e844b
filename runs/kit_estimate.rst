.. ============================================================================
.. kit_estimate.rst  Effect of the kit update on the run 12 layouts
.. ============================================================================

=================================================
Kit update estimate on the layouts of run 12
=================================================

1. Run
======

The updated kit of the Specification, section 12.1, was built with ``make
kit`` at commit 867023c in 73 s, and ``make kit-case`` held its script to two
bad inputs. ``make kit-estimate THREADS=4`` then read the run 12 layouts of
both levels (built at commit 5e7e291) from the build folder of their
sign-off run, given as ``ESTIMATE_BUILD``. Nothing was written to that folder
and no layout was changed.

The estimate read each level's ``final.odb`` and ``final.v``, the slice's
hand-off Liberty views at SS and FF for the top alone, the constraints
``constraints/wcb_slice.func.sdc`` and ``constraints/wcb_top.func.sdc``, and
the libraries as ``flow/setup.tcl`` loads them. Every session ran in the
router on 4 threads with one corner loaded, one after another. The cases
are listed below.

==========  ==================================================================
Case        Parasitics and cells
==========  ==================================================================
original    extracted with the kit's rules, cells as built
updated     extracted with the updated rules, cells as built
swapped     updated, with every banned instance on its replacement master
repaired    swapped, then a trial setup repair by sizing and buffering to the
            level's own routed setup margin (2 ps slice, 45 ps top), SS only
==========  ==================================================================

Both extractions use ``extract_parasitics`` as ``flow/finish.tcl`` does. The
original extraction reproduced the SPEF of run 12, with every net's total
capacitance equal. The swaps replace each master in place, so the wires keep
the run 12 parasitics while the pin loads and cell delays change. Each level
alone was timed at SS for setup and at FF for hold. Both levels flat were
timed by ``make check-flat-timing`` and ``make check-insertion`` on the same
parasitics, with the swaps sourced as ``FLAT_EXTRA``. The sessions took
125 s in all, and the three flat cases 2 to 4 minutes each.

2. Updated kit
==============

The script banned 52 LVT and 77 SLVT cells, by the counts of the
Specification, section 12.1. A router session that read the ten copied SS
Liberty files found exactly these 129 cells marked ``dont_use``.

Each net's total capacitance with the updated rules over that with the kit's
rules is summarized below. Capacitance is in fF, and the largest net of each
level is given as an example.

=========  ======  ===========  ============  ===========  ========  =======
Level      Nets    Least ratio  Median ratio  Most ratio   Original  Updated
=========  ======  ===========  ============  ===========  ========  =======
wcb_slice  55,083  1.11999      1.12000       1.12001      38.67     43.31
wcb_top    68,786  1.11999      1.12000       1.12001      30.14     33.76
=========  ======  ===========  ============  ===========  ========  =======

The largest nets are ``net1638`` of the slice and ``net30340`` of the top.
The resistors of the slice's SPEF are unchanged but for 270 of 619,102,
which differ in the fifth digit. No signal net of either level has a wire on
M8 or M9, so no net exercises the layers that keep their capacitance.

Both bad inputs stopped the script before it wrote any file:

.. code-block:: text

   KIT FAIL: build/kit_case/open_cell/platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib:3790: top-level group cell is not a library
   CASE OK: the kit script stops on open_cell
   KIT FAIL: build/kit_case/no_m5_rules/platform/rcx_patterns.rules: no capacitance table found for M5
   CASE OK: the kit script stops on no_m5_rules

3. Timing
=========

The figures of each case are given below in ps, for each level alone and for
both levels flat. Latest is the latest ``core_clk`` register arrival, taken
midway between its early and late arrival, and spread is its distance to the
earliest. For the top alone they cover the top's own registers.

==================  ========  =======  =======  ======  =======  =======
Level and case      Setup SS  Failing  Hold FF  Latest  Spread   Latest
                                                SS      SS       FF
==================  ========  =======  =======  ======  =======  =======
slice, original     +4.6      0        +7.9     234.2   41.9     150.1
slice, updated      +3.7      0        +7.5     242.6   43.3     154.6
slice, swapped      -0.9      1        +3.9     242.5   47.0     154.6
slice, repaired     +2.5      0        n/a      242.5   47.0     n/a
top, original       +64.8     0        +9.8     545.6   29.8     390.4
top, updated        +49.5     0        +9.9     566.3   29.4     405.9
top, swapped        -92.2     53       +10.4    566.2   29.3     405.8
top, repaired       +44.9     0        n/a      566.2   29.3     n/a
flat, original      +64.8     0        +7.9     554.7   52.8     392.3
flat, updated       +55.8     0        +7.6     577.9   55.6     408.7
flat, swapped       -92.2     53       +7.3     577.9   59.4     408.7
==================  ========  =======  =======  ======  =======  =======

The flat original case equals the run 12 figures of the flat checks
(+64.8 ps, +7.9 ps, 554.7 ps and 52.8 ps), so the sessions start from the
signed-off state. The capacitance rise alone costs 0.9 ps of setup in the
slice, 15.3 ps at the top alone and 9.0 ps flat, and moves hold by less than
0.5 ps. It delays the latest register by 23.2 ps at SS, to 577.9 ps against
the 600 ps limit, and widens the spread to 55.6 ps against 100 ps. The swaps do not move the
latest register, because the x2 flops and clock gates load the tree as the
x1 cells did (0.45 fF against 0.46 fF at ``CLK``).

The swaps break setup in two places. At the top, all 53 failing ends are the
top bits of the 32-bit event counters of ``u_regs`` (``wcb_top_counter``).
Synthesis built their increment as a ripple chain of 26 OR2 and OR3 gates
of the smallest drives (x2 and x1), which the update bans. Each OR2x4 that
replaces an OR2x2 takes about 33 ps where the OR2x2 took 26 ps, so the chain
grows by 152 ps. The same stage and end of the top alone at SS read as
follows (arrival, stage delay, slack):

.. code-block:: text

   updated   953.8 v u_counter._139_/Y (OR2x2_ASAP7_75t_SL)    26.2
            1476.3 ^ u_counter.counter[31]$_SDFF_PP0_/D              +59.9
   swapped  1003.1 v u_counter._139_/Y (OR2x4_ASAP7_75t_SL)    32.7
            1628.1 ^ u_counter.counter[31]$_SDFF_PP0_/D              -92.2

In the slice the one failing end is the port input ``cfg_age_limit[5]``,
whose six hold buffers and port buffer feed an OR2 that went from x2 to x4
(-0.9 ps). The swaps also take 3.6 ps of hold from the slice's port inputs
at FF, because their hold chains of BUFx2 become faster BUFx3 chains:

.. code-block:: text

   129.8 v in_data[39] (in)
   176.0 v hold10714/Y (BUFx3_ASAP7_75t_L)    last of five, 8.9 to 9.7 ps each
   176.2 v u_in.arrival_data[39]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
   172.3   data required time
     3.9   slack (MET)

The trial repair mended both, with the banned cells barred. At the top it
changed 490 cells to larger drives or SLVT twins and reached +44.9 ps against
its 45 ps aim. In the slice one SLVT twin gave +2.5 ps. It added no cell at
either level.

4. Area
=======

Each banned instance was given the area of its replacement. The swaps of
each level are summarized below, with areas in um2. Free area is the core
less the standard cells and SRAMs (or slices), and fill and decap cells count
as free.

=========  ======  ======  =====  ============  ======  ======  ===========  ==========
Level      Swaps   SDFHx1  ICGx1  Hold buffers  Added   Free    Utilization  After swap
=========  ======  ======  =====  ============  ======  ======  ===========  ==========
wcb_slice  36,562  13,645  31     11,606        605.1   9,627   63.61%       65.90%
wcb_top    37,545  8,076   0      10,029        615.7   87,398  72.12%       72.32%
=========  ======  ======  =====  ============  ======  ======  ===========  ==========

Hold buffers are the instances that hold repair inserted (``holdN``). Of
these, 11,606 of 14,670 in the slice and 10,029 of 15,722 at the top are
BUFx2 and are swapped, while the BUFx3 and BUFx4 ones stay. No HB cell and no SLVT flip-flop, latch or clock gate is used at
either level. The largest items in the slice are the SDFHx1 flops
(198.9 um2) and BUFx2 cells (176.4 um2, of which 11,606 hold buffers), then
AO32x1 (46.9 um2) and OA332x1 (38.4 um2). At the top they are BUFx2
(292.5 um2), SDFHx1 (117.8 um2) and AO32x1 (41.6 um2). Over the whole block,
with eight slices, 330,041 instances are swapped, 117,236 of them SDFHx1
flops, 248 ICGx1 clock gates and 102,877 hold buffers.

The slice's core is 26,455.8 um2 inside its fixed 193.536 x 140.400 um
outline. Its cells and SRAMs fill 63.61% of it, and the swaps raise this to
65.90%. They take 6.3% of the free area, which is 8,390 um2 of fill and decap
and 1,237 um2 of open rows and halos. The slice still fits by area. Each
swapped cell needs more sites next to its place, one for most cells, two for
OR2 and BUFx4f, four for AND2 and twelve for AND5, and detailed placement of
them was not run.

5. Conclusion
=============

The slice can plausibly be closed by ECO. After the capacitance rise and the
swaps a single cell change restores setup, and the tree and area stay well
within bounds. Its risk is the port inputs, which are registered at the pin
and now hold +2.5 ps of setup and +3.9 ps of hold at the same ends, where
sign-off read input hold up to 4 ps worse than the router. The ECO will
have to add hold delay there in cells other than BUFx2, keeping the setup
margin of those ends. If that window cannot be kept, the pre-update
implementation would need a wider one, by a larger slice share of the
boundary budget than its 170 ps.

The top can plausibly be closed by ECO too. Setup after the swaps fails only
on the counter chains, which the trial repair mended with 490 resizes and
its full 45 ps margin. The ``core_clk`` insertion over both levels rises to
577.9 ps, which keeps 22.1 ps under the limit with no change to either tree,
and the spread stays at 59.4 ps. If the counters cannot be closed by sizing
once the changes are placed and routed, the pre-update implementation would
need a counter whose carry does not ripple through 26 gates, which is an RTL
change of ``wcb_top_counter`` and would come as a patch in ``eco/``.

6. Not checked
==============

The estimate changed no layout, so the swaps and the trial repair are
neither placed nor routed. Their wires keep the run 12 parasitics, and the
repaired netlists were timed at SS only, so hold at FF after the repair is
not known. The shift mode, the TT corner and the slice's hand-off views with
the updated rules were not run, and the top alone was timed on the run 12
views. All timing comes from the router's extraction and not from sign-off's,
which read the top's spine paths up to 25 ps worse and the counter ends
about 9 ps better (+74.4 ps against +65.4 ps in run 12). IR drop, DRC,
antennas, the SLVT share after the repair and the frozen items were not
checked.
