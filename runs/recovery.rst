.. ============================================================================
.. recovery.rst  Release 1.1 recovery from the release 1.0 layouts
.. ============================================================================

=====================
Release 1.1 recovery
=====================

1. Release 1.0 breakdown
========================

Release 1.0 signs off both levels before and after the kit update, but the
hold buffers of its top were never sorted by cause, and the power and area of
neither level by cell class. This section gives both breakdowns for the four
levels, as the base of the recovery work.

1.1 Build and commands
----------------------

The layouts were read from a clean rebuild of the flow of commit 38e197d in
``/var/cache/wcb/b10``, from the RTL through the kit update by ECO. They are
meant to be those of runs 14 to 17, but they were not compared with them.
The cell counts, standard cell areas and powers below equal the figures that
the specification (section 11.1), ``runs/runs.rst`` and the README record for
those runs.

The hold buffers of each level were sorted by ``scripts/hold_buffers.tcl`` on
its ``pnr/final.odb``, run by the router on 4 threads. Power comes from the
sign-off command's power check alone, at TT on the workload, run one level at
a time into a folder of its own. The configurations name their inputs under
``build/``, so the runs were made from a checkout whose ``build/`` linked each
level folder and the kit to the rebuild, and whose ``build/signoff/wcb_slice``
and ``build/signoff/wcb_slice_eco`` linked to the slice's two power runs.
``scripts/power_breakdown.py`` then sorted the ``power/instances.tsv`` of each
run. The commands were:

.. code-block:: text

   make hold-classes CHECK_BUILD=/var/cache/wcb/b10 CHECKS_DIR=/var/cache/wcb/h_break/checks
   signoff run signoff/wcb_slice.toml --only power --out /var/cache/wcb/h_break/power_slice -j 4
   signoff run signoff/wcb_slice_eco.toml --only power --out /var/cache/wcb/h_break/power_slice_eco -j 4
   signoff run signoff/wcb_top.toml --only power --out /var/cache/wcb/h_break/power_top -j 4
   signoff run signoff/wcb_top_eco.toml --only power --out /var/cache/wcb/h_break/power_top_eco -j 4
   make power-classes CHECK_BUILD=/var/cache/wcb/b10 CHECK_SIGNOFF=/var/cache/wcb/h_break/signoff

Every power run passed its check and ended ``SIGNOFF PARTIAL``, as a run with
``--only`` does. The check of each run is summarized below.

=================  ===========  ========  ==========
Level              Items        Time, s   power_mw
=================  ===========  ========  ==========
``wcb_slice``      3 of 3       1,188     46.899
``wcb_slice_eco``  3 of 3       1,011     47.176
``wcb_top``        4 of 4       466       21.637
``wcb_top_eco``    4 of 4       389       23.416
=================  ===========  ========  ==========

1.2 Hold buffers by class
-------------------------

Each instance named ``hold<N>`` is followed forward through buffers and up to
three gates to the ends that it serves, and back through buffers to its
source. It is counted once, in the first class that fits, in the order scan,
block pins, port outputs, port inputs, internal functional. Scan ends and
sources are a register's ``SI`` pin, the level's ``scan_in*`` and
``scan_out*`` ports and, at the top, the ``scan_in*`` and ``scan_out*`` pins of
a slice. Block pins are SRAM inputs in the slice and slice inputs at the top.
Areas are the LEF sizes that the database holds. The script fails on a level
without hold buffers, on a database that cannot be read, and on a buffer that
reaches a hard block of another level or has no end or no source.

The slice's hold buffers, before the update (``wcb_slice``) and after it
(``wcb_slice_eco``), are given below.

====================  ========  =========  ========  =========
Class                 Before    Before     After     After
                      buffers   um2        buffers   um2
====================  ========  =========  ========  =========
Scan shift            263       20.46      286       25.68
SRAM pins             3,226     290.96     3,226     310.10
Port inputs           2,354     204.02     2,354     222.20
Port outputs          0         0          0         0
Internal functional   13        1.01       13        1.17
Total                 5,856     516.44     5,879     559.14
Share of all cells    13.1%     6.1%       13.2%     6.3%
====================  ========  =========  ========  =========

The top's hold buffers, before the update (``wcb_top``) and after it
(``wcb_top_eco``), are given below. The cells are the top's own, without the
slices.

====================  ========  =========  ========  =========
Class                 Before    Before     After     After
                      buffers   um2        buffers   um2
====================  ========  =========  ========  =========
Scan hops             4,907     385.33     5,151     465.96
Slice input pins      0         0          0         0
Port inputs           1,598     142.27     1,748     167.06
Port outputs          921       76.71      1,244     114.32
Internal functional   5,983     515.18     6,570     617.89
Total                 13,409    1,119.50   14,713    1,365.23
Share of all cells    20.8%     13.3%      22.4%     14.9%
====================  ========  =========  ========  =========

The masters of each class are listed in the next table. Every ``BUFx2`` and
``BUFx3`` is the LVT cell, and the other masters are those of the slice's
port inputs (two ``BUFx2_ASAP7_75t_SL`` and three ``BUFx6f_ASAP7_75t_SL``
before the update, three ``BUFx3_ASAP7_75t_SL`` and the same three
``BUFx6f_ASAP7_75t_SL`` after it).

=================  ====================  =======  =======  =======  =====
Level              Class                 BUFx2    BUFx3    BUFx4    Other
=================  ====================  =======  =======  =======  =====
``wcb_slice``      Scan shift            219      0        44       0
``wcb_slice``      SRAM pins             1,313    0        1,913    0
``wcb_slice``      Port inputs           1,245    0        1,104    5
``wcb_slice``      Internal functional   11       0        2        0
``wcb_slice_eco``  Scan shift            0        241      45       0
``wcb_slice_eco``  SRAM pins             0        1,313    1,913    0
``wcb_slice_eco``  Port inputs           0        1,244    1,104    6
``wcb_slice_eco``  Internal functional   0        11       2        0
``wcb_top``        Scan hops             3,960    0        947      0
``wcb_top``        Port inputs           714      0        884      0
``wcb_top``        Port outputs          593      0        328      0
``wcb_top``        Internal functional   3,273    0        2,710    0
``wcb_top_eco``    Scan hops             0        4,098    1,053    0
``wcb_top_eco``    Port inputs           0        778      970      0
``wcb_top_eco``    Port outputs          0        867      377      0
``wcb_top_eco``    Internal functional   0        3,611    2,959    0
=================  ====================  =======  =======  =======  =====

In the slice, the SRAM pins and the port inputs hold 95% of the hold
buffers, and their causes are traced in the record "Slice boundary budgets
and hold buffers", sections 2 and 10. At the top, no hold buffer serves a
slice input pin within the three gates of the search, so no padding was
added on the top's side for the hold of the slice views. The top's largest classes are the
internal functional paths (44.6%) and the scan hops (36.6%).

The update adds 23 hold buffers to the slice, all of them scan, and 1,304 to
the top: 244 scan hops, 150 port inputs, 323 port outputs and 587 internal.
It also swaps every ``BUFx2`` for ``BUFx3``. The top's hold buffers grow by
245.7 um2, of which about 124.5 um2 is the swap of its 8,540 ``BUFx2`` and
the rest is the added buffers.

1.3 Power by class
------------------

Each instance of the power table is sorted by name and master. Registers
are the ``DFF`` and ``SDF`` masters. The clock tree is every ``clkbuf_*``
instance and every clock gate (``ICG`` masters). Hold buffers are ``hold*``,
and repeaters and buffers are the router's ``load_slew*``, ``max_length*``,
``rebuffer*``, ``split*``, ``wire*`` and ``port_buffer*``. Other logic is the
rest of the standard cells, apart from taps and fill. The SRAM macros and
the slices are counted apart.

Each SRAM draws 5 mW besides its Liberty power, from ``power.macro_mw`` of
the slice's limits, which the sign-off run adds and the script adds too. The
top's runs load no slice power ("the power of wcb_slice is only what Liberty
and power.macro_mw state", as they note), because the command matches a
block's own run by the digest of its GDS, and the slice's power runs read no
GDS. The slices' row at the top is therefore eight times the ``power_mw`` of
the slice's run on the same side of the update, added by the script. The
script checks that the classes add up to the table's total with these
additions, and to the ``power_mw`` of the run (at the top, without the
slices).

The power of each class at TT on the workload, in mW, is given below.
Figures marked (e) rest on the SRAMs' typical-only model and the added 5 mW
per SRAM, and are estimates.

=======================  ==========  ==============  ===========  =============
Class                    wcb_slice   wcb_slice_eco   wcb_top      wcb_top_eco
=======================  ==========  ==============  ===========  =============
Registers                3.996       4.050           8.332        8.525
Clock tree               2.577       2.624           4.436        4.506
Hold buffers             0.356       0.419           1.033        1.366
Repeaters and buffers    0.195       0.211           6.628        7.585
Other logic              0.588       0.675           1.209        1.434
Standard cells           7.712       7.979           21.637       23.416
SRAM macros              39.186 (e)  39.197 (e)
Slices, 8 copies                                     375.188 (e)  377.406 (e)
Total                    46.899 (e)  47.176 (e)      396.826 (e)  400.822 (e)
=======================  ==========  ==============  ===========  =============

The slice's standard cells draw 7.7 mW against 39.2 mW of SRAMs, and its
clock tree draws a third of the standard cell power on 3% of their area.
The top's own cells draw 21.6 mW. Its repeaters hold 24,081 cells, of which
19,768 are ``load_slew`` buffers drawing 5.44 mW, 3,210 ``rebuffer``, 579
``port_buffer``, 411 ``wire`` and 113 ``max_length`` (counted from the
``wcb_top`` table by name). The update raises the top's own power by 1.78 mW,
mostly in the repeaters (0.96 mW) and the hold buffers (0.33 mW), and the
slice's by 0.27 mW.

1.4 Area by class
-----------------

The cell area of each class, in um2 from the kit's LEF sizes and the slice's
hand-off LEF, is given below.

=======================  ==========  ==============  ===========  =============
Class                    wcb_slice   wcb_slice_eco   wcb_top      wcb_top_eco
=======================  ==========  ==============  ===========  =============
Registers                5,169.1     5,370.3         3,208.5      3,327.1
Clock tree               262.7       263.6           125.9        125.6
Hold buffers             516.4       559.1           1,119.5      1,365.2
Repeaters and buffers    247.5       255.6           2,293.9      2,509.7
Other logic              2,274.9     2,496.5         1,659.7      1,857.4
Standard cells           8,470.6     8,945.2         8,407.6      9,185.0
Taps and fill            9,119.0     8,644.4         81,913.3     81,135.9
SRAM macros              7,628.9     7,628.9
Slices, 8 copies                                     217,379.6    217,379.6
Total                    25,218.4    25,218.4        307,700.5    307,700.5
=======================  ==========  ==============  ===========  =============

The cell count of each class is given below.

=======================  ==========  ==============  ===========  =============
Class                    wcb_slice   wcb_slice_eco   wcb_top      wcb_top_eco
=======================  ==========  ==============  ===========  =============
Registers                14,159      14,159          8,703        8,703
Clock tree               982         982             685          685
Hold buffers             5,856       5,879           13,409       14,713
Repeaters and buffers    2,809       2,809           24,081       24,081
Other logic              20,735      20,735          17,523       17,523
Standard cells           44,541      44,564          64,401       65,705
Taps and fill            61,341      61,471          336,523      335,090
SRAM macros              5           5
Slices                                               8            8
=======================  ==========  ==============  ===========  =============

The standard cells include the tie cells (2 in the slice, 40 at the top), so
each count is the routed or updated count of the specification (section 11.1)
plus these. The update adds only hold buffers at both levels, and its swaps
to larger masters take their area from the fill, so the total of each level
is kept.

1.5 Bad inputs
--------------

Both scripts were run on bad inputs and failed with a non-zero exit. The
router exits with 1 on the Tcl error of ``scripts/hold_buffers.tcl``. The two
make cases pass only when their script fails for the stated reason.

.. code-block:: text

   make hold-classes-case      (the top's classes on the slice's final database)
     Error: hold_buffers.tcl, 197 cannot place hold3836: it reaches a hard block that is not one of wcb_slice
     CASE OK: the top's hold classes cannot place a buffer of the slice
   STAGE=5_stitch on the slice (before any hold repair)
     Error: hold_buffers.tcl, 201 no hold buffers (hold<N>) in .../wcb_slice/pnr/5_stitch.odb
   an empty file as final.odb
     [ERROR ORD-0054] odb file .../final.odb is invalid: not an OpenROAD database file
   make power-classes-case     (line 5 of the slice's table with the total "none")
     power_breakdown: error: .../power_case/power/instances.tsv:5: a power column is not a number: ...
     CASE OK: the power classes stop on line 5
   a table whose header has no total_w
     power_breakdown: error: .../nototal.tsv: no column total_w in the header
   the slice's table without its limits, so without the 5 mW per SRAM
     power_breakdown: error: the classes add up to 21.899 mW, the run reports 46.899 mW

1.6 Not checked
---------------

The rebuilt layouts were not compared with those of runs 14 to 17. Only the
power check of the sign-off command ran on them, and none of its other
checks. The power leaves out glitches, as the command notes, and the SRAM and
slice figures are estimates. The hold classes name the ends that each buffer
serves, not the slack that it adds, so it was not measured how many buffers
each class needs. The rest of ``make check-cases`` was not run.

2. Causes and changes
=====================

The flow was changed class by class, each change with the cause below, and
judged on builds of both levels from the RTL through the update. The builds
are named in section 4, with their figures.

2.1 SRAM clock arrival
----------------------

The tree builder clocks the SRAMs on a macro tree of its own unless their
clock pins leave the tree while it is built. Release 1.0 detached them and
hung each pin straight on the nearest leaf net afterwards. Measured by
``scripts/probes/sram_clock_lead.tcl`` on the release 1.0 rebuild of section
1.1 with the router's extraction, each SRAM was clocked 4 to 30 ps after the
median of its launching registers at FF, because the 25 fF pin at the end of
a long wire is slow where the cells of the register tree are fast. Its 50 ps
of hold at every corner then needed the 3,226 buffers of section 1.2. At SS
the same pins were clocked 25 to 71 ps ahead of their registers, since the
cells slow down by about 1.8 times from FF to SS and the wire does not.

Each SRAM now gets a clock buffer (``BUFx12_ASAP7_75t_SL``) at its clock pin.
The buffer is tried on each tree net from the nearest ungated leaf up to the
root, with the placement estimate, and stays on the first net from which the
SRAM leads the median of its launching registers by 15 ps at FF on hold
paths. The lead is then read at SS on setup paths, and ``BUFx2`` delay cells
go ahead of the buffer until it is at most 75 ps. Each takes about 10 ps of
the lead at FF and 16 ps at SS.

The bound at SS was added after build B (section 4). That build took the
first net with a lead of 5 ps at FF and no bound at SS. One SRAM of each
slice (``u_combine.g_bank[0].u_lo``) was then clocked 103.6 ps ahead of its
registers at SS, and set the flat skew over both levels at 99.4 ps before
the update and 104.1 ps after it, over the 100 ps limit. A bound of 60 ps
was tried at the tree stage of build C and put 1,997 buffers on the SRAM
inputs, since most SRAMs then lagged their registers at FF, so the bound
is 75 ps.

2.2 Wire estimates
------------------

The tree's hold repair and the repairs on global routes ran on the
platform's average layer values. Against the extraction,
``scripts/probes/estimate_error.tcl`` and ``estimate_error.py`` read the
placement estimate's hold slack at FF on the release 1.0 slice as follows
(median of estimated minus extracted slack, in ps).

==================  =================  ==================
Ends                Layer averages     Extraction rules
==================  =================  ==================
SRAM inputs         -10.8              -2.5
Port inputs         +6.2               +4.7
==================  =================  ==================

The global-route estimate read the port inputs 16 ps worse than the
placement estimate on layer averages, and within 3 ps of it on the rules.
Both levels now estimate wires from the extraction rules at every stage
(``wires(rules)``), so that the repairs see the delays that extraction will.

2.3 Trunk nets of the clock gates
---------------------------------

Tree nets that drive no register directly form the trunk, and keep to the
clock layers. One trunk net of the slice (``clknet_leaf_5_core_clk``) fed five
clock gates and no register, so the router counted it as a register net and
took it on M2 and M3. Its delay rose from 25.3 ps estimated to 51.0 ps
routed, and the repair on global routes then added 1,809 hold buffers behind
it. Held to the clock layers, the same repair added 41.

2.4 Port inputs and the scan enable
-----------------------------------

The slice's port inputs keep the hold budget of the slice's constraints, so
their padding is the budget's own. Release 1.0 padded them a second time on
global routes, which read them 16 ps worse than the tree did (section 2.2).
With the estimates from the rules, the repair on global routes adds few
buffers, and the port inputs of the slice hold about 1,140 buffers where
they held 2,354. Every input that reaches a register now gets a port buffer,
as sign-off asks of every switching port, and the ``scan_en`` tree, which
case analysis holds in both modes so that no later repair times it, is built
to 250 ps where the limit is 320.

2.5 Top classes
---------------

At the top, one repair on global routes put 5,768 hold buffers on 18 ends
that missed, because the repair pads every end near a violating one. Ends
that meet the margin now get no padding beyond it
(``post_cts(pad_met_ends)``). The estimates from the rules also took the
top's repeaters down, since the spine's long wires were priced on layer
averages that overstate M6 and M7.

3. Clock trunk of the top
=========================

In release 1.0 the tree builder buffered ``core_clk`` from the port to the
eight slice pins and the top's registers as one tree. Its trunk took default
width wires at minimum spacing, the update's capacitance took the latest flat
arrival to 594.6 ps, and the ECO met the 600 ps cap only by resizing the five
root buffers.

The top's trunk is now placed by ``flow/top_trunk.tcl`` ahead of the tree
builder. It runs from the ``core_clk`` pin along the free margin below the
south row of slices, and branches as a balanced binary tree to one tap for
each column of slices, on the spine midway between the column's two clock
pins. Each branch point drives both halves through one ``BUFx12f`` each, so
both halves see the same cells and wire, and repeaters stand every 300 um.
Every sink of ``core_clk`` moves to the tap of the nearest column. The trunk's
cells and nets are held, and the tree builder builds and balances the tree
below the taps. The trunk nets take a rule of 0.12 um spacing on M6 and M7
and keep to those layers. The ECO's resizing of the root chain leaves them
as they are, since they are already ``BUFx12f``.

4. Builds
=========

Each build ran the flow from the RTL through the update into a scratch
folder on 6 threads, and its levels were then judged by the sign-off
command's ``parasitics``, ``slack`` and ``electrical`` checks (and
``power`` where named), each level into a folder of its own, and by
``make check-insertion`` and ``check-insertion-eco`` on that extraction.
The folders were not kept. The builds differ as follows.

=====  =====================================================================
Build  Flow
=====  =====================================================================
A      Commit 387d1d2: SRAM clock buffers on the first net with a 15 ps lead
       at FF, estimates from the rules, trunk nets of the clock gates on the
       clock layers, no padding of met ends, the release 1.0 tree at the top
B      A with a 5 ps lead at FF, the placed trunk with 0.12 um spacing, and
       a hold margin of 12 ps on extracted wires at the top
C      B's slice with the bound of 60 ps at SS (slice only)
D      The bound of 75 ps at SS, the trunk at double width and spacing, and
       the top's margin of 8 ps
E      D with the trunk at 0.12 um spacing (commit e402143)
=====  =====================================================================

The hold buffers and standard cell area of each level, from the router's
final databases, are given below. The block counts eight updated slices
and the updated top.

================  ===============  ==============  ==============  ==============  ==============
Figure            Release 1.0      A               B               D               E
================  ===============  ==============  ==============  ==============  ==============
Slice hold        5,856 / 5,879    1,312 / 1,333   2,477 / 2,569   2,833 / 2,904   2,833 / 2,904
Top hold          13,409 / 14,713  4,495 / 4,581   7,804 / 8,004   4,882           5,019 / 5,376
Block hold        61,745           15,245          28,556                          28,608
Slice area, um2   8,471 / 8,945    8,002 / 8,466   8,102 / 8,585   8,134 / 8,618   8,134 / 8,618
Top area, um2     8,408 / 9,185    6,972 / 7,559   7,633 / 8,240   7,100           7,232 / 7,778
Block area, um2   80,746           75,285          76,917                          76,718
================  ===============  ==============  ==============  ==============  ==============

Pairs are before / after the update. Build C's slice held 3,331 hold
buffers, 1,997 of them on the SRAM inputs, in 8,165 um2.

The sign-off figures of each build, on the sign-off extraction, are given
below (setup / hold slack in ps, flat latest ``core_clk`` arrival and
spread at SS in ps).

================  ===============  ==============  ===============  ===============  ==============
Figure            Release 1.0      A               B                D                E
================  ===============  ==============  ===============  ===============  ==============
Slice             +5.0 / +6.8      +20.9 / +7.1    +27.6 / +7.1     +14.4 / +6.6     as D
Slice, updated    +7.2 / +7.5      +34.6 / +7.2    +29.2 / +6.0                      see 5
Top               +47.5 / +8.4     +59.8 / +1.2    +86.8 / +6.3     +78.0 / -1.0     +78.4 / +6.2
Top, updated      +29.0 / +10.0    +40.8 / +0.7    +50.8 / +6.5                      see 5
Insertion         580.5 / 49.8     572.1 / 97.6    533.6 / 99.4     554.2 / 84.3     515.2 / 64.4
Insertion, upd.   594.6 / 55.1                     566.1 / 104.1                     552.6 / 75.1
================  ===============  ==============  ===============  ===============  ==============

Build A took the hold buffers of release 1.0 to a quarter, but its SRAMs
led their registers by 77 to 106 ps at SS and its flat spread was 97.6 ps,
and its top held hold by 0.7 ps after the update. Build B's top margin of 12
ps added about 2,900 hold buffers, and the bound at SS of build D took the
spread down to 84.3 ps. Build D's top missed hold by 1.0 ps on the path
from ``ing_data[410]`` to ``u_ingress.skid_data[410]``, where its own repair
had read +8.0 ps, and its double-width trunk came 39 ps later than build E's
on the same slices. Build E met every figure of the table.

5. Release 1.1
==============

Release 1.1 is build E's flow, run once from a clean checkout by
``make signoff`` (run 18, record "Release 1.1 (run 18)"). Its four layouts
are byte for byte those of build E.

5.1 Hold buffers by class
-------------------------

The hold buffers of run 18's layouts, sorted by ``make hold-classes`` as in
section 1.2 on build E's databases (the same layouts), are given below with
release 1.0's, before / after the update.

====================  ===============  ===============  ===============  ===============
Class                 Slice, 1.0       Slice, 1.1       Top, 1.0         Top, 1.1
====================  ===============  ===============  ===============  ===============
Scan                  263 / 286        144 / 154        4,907 / 5,151    1,833 / 1,854
SRAM or slice pins    3,226 / 3,226    1,450 / 1,450    0 / 0            0 / 0
Port inputs           2,354 / 2,354    1,221 / 1,267    1,598 / 1,748    2,580 / 2,580
Port outputs          0 / 0            11 / 25          921 / 1,244      21 / 354
Internal functional   13 / 13          7 / 8            5,983 / 6,570    585 / 588
Total                 5,856 / 5,879    2,833 / 2,904    13,409 / 14,713  5,019 / 5,376
====================  ===============  ===============  ===============  ===============

The block after the update holds 8 x 2,904 + 5,376 = 28,608 hold buffers,
against 61,745 in release 1.0 and the target of 30,870. The classes that
remain are these:

* SRAM inputs (11,600 in the block). The SRAMs ask 50 ps of hold at every
  corner from a typical-only view, and their clocks lead their registers
  by -5 to +12 ps at FF, since a longer lead at FF would take the lead at
  SS, and with it the flat skew, over its bound (section 2.1).
* Slice port inputs (10,136). The slice's hold budgets at its inputs
  (Specification, section 3.3) are met by padding inside the slice.
* Top port inputs (2,580), 982 more than in release 1.0. The port budgets
  count from the register whose clock arrival is nearest the mean of the
  top's registers. The port registers lie within 9 ps of that mean at FF
  (run 18's sign-off, midway between early and late arrival), but hold
  sets the capture register's late arrival against the reference's early
  one, and with the 5% derates of the constraints on about 365 ps of
  insertion these lie 50 to 60 ps apart at FF. An input with a minimum
  budget of 0 ps therefore needs that much delay, and the hold time and
  the 10 ps uncertainty besides. ``make hold-ports-top`` on build
  E's top (the same layout as run 18's) reads the worst hold path of each
  of the 612 data inputs as the post-tree repair left it (placement
  estimate) and on the routed extraction. The 608 padded inputs hold
  +16.7 to +36.4 ps at FF on the estimate that the repair worked on,
  median +24.3 ps, where it aims at 3 ps, and +16.5 to +32.7 ps (median
  +24.9 ps) routed; at SS they hold +54 ps or more. About 810 of the 2,855
  buffers on their worst paths could go with every scene still at 3 ps or
  more: the repair pads these ends by one or two buffers more than its own
  estimate asks. A probe that ran the post-tree stage again from build E's
  tree showed the repair putting 2,858 buffers on these inputs in its
  first pass, in one step ("Flow Tools", section 4); why that pass
  overshoots was not found. The class is open for the next release
  (section 6), where a pass that takes out the buffers beyond the margin
  at every scene would stand after the repair.
* Scan hops (3,086), between registers on different clock leaves.

The update adds 71 buffers to each slice and 357 to the top, 333 of these
on the top's output ports.

5.2 Power and area by class
---------------------------

The power of each class at TT on the workload, in mW, sorted by
``make power-classes`` as in section 1.3 from the power files of run 18's
sign-off runs, is given below with release 1.0's.

Release 1.0's figures (section 1.3) are given in brackets. Figures marked
(e) rest on the SRAMs' typical-only model and the added 5 mW per SRAM.

=====================  =============  =============  ===============  ===============
Class                  wcb_slice      wcb_slice_eco  wcb_top          wcb_top_eco
=====================  =============  =============  ===============  ===============
Registers              3.980 (3.996)  4.035 (4.050)  8.202 (8.332)    8.390 (8.525)
Clock tree             2.529 (2.577)  2.574 (2.624)  3.780 (4.436)    3.833 (4.506)
Hold buffers           0.177 (0.356)  0.230 (0.419)  0.377 (1.033)    0.531 (1.366)
Repeaters and buffers  0.268 (0.195)  0.307 (0.211)  6.241 (6.628)    7.058 (7.585)
Other logic            0.595 (0.588)  0.674 (0.675)  1.700 (1.209)    1.935 (1.434)
Standard cells         7.549 (7.712)  7.821 (7.979)  20.299 (21.637)  21.748 (23.416)
SRAM macros            39.187 (e)     39.197 (e)
Slices, 8 copies                                     373.889 (e)      376.138 (e)
Total                  46.736 (e)     47.017 (e)     394.188 (e)      397.885 (e)
=====================  =============  =============  ===============  ===============

The block's standard cells after the update draw 8 x 7.821 + 21.748 =
84.3 mW, against 87.2 mW in release 1.0. The hold buffers draw 0.19 mW
less in each updated slice and 0.84 mW less at the updated top. The top's
clock tree class draws 0.67 mW less, while the twelve ``trunk_*`` buffers
of the placed trunk, which the class names leave in other logic, draw
0.29 mW (0.32 mW after the update), from the same power files; the rest
of the rise in the top's other logic was not sorted further. The slice's
five SRAM clock buffers (``clkbuf_sram_*``, in the clock tree) draw
0.10 mW and its six delay cells (``clkdly_sram_*``) 0.01 mW. Its repeaters
and buffers hold 3,332 cells against 2,809 in release 1.0 and draw
0.07 mW more; which of them the estimates from the extraction rules added
was not sorted.

The standard cell area of each class, in um2, is given below.

Release 1.0's figures (section 1.4) are given in brackets.

=====================  =================  =================  =================  =================
Class                  wcb_slice          wcb_slice_eco      wcb_top            wcb_top_eco
=====================  =================  =================  =================  =================
Registers              5,164.3 (5,169.1)  5,368.7 (5,370.3)  3,205.3 (3,208.5)  3,312.3 (3,327.1)
Clock tree             184.7 (262.7)      185.2 (263.6)      112.6 (125.9)      112.6 (125.6)
Hold buffers           234.3 (516.4)      272.1 (559.1)      403.8 (1,119.5)    491.1 (1,365.2)
Repeaters and buffers  280.8 (247.5)      297.8 (255.6)      1,852.9 (2,293.9)  2,028.2 (2,509.7)
Other logic            2,270.3 (2,274.9)  2,494.1 (2,496.5)  1,659.0 (1,659.7)  1,835.0 (1,857.4)
Standard cells         8,134.4 (8,470.6)  8,617.9 (8,945.2)  7,233.7 (8,407.6)  7,779.3 (9,185.0)
=====================  =================  =================  =================  =================

The cell count of each class is given below.

=====================  =========  =============  =======  ===========
Class                  wcb_slice  wcb_slice_eco  wcb_top  wcb_top_eco
=====================  =========  =============  =======  ===========
Registers              14,159     14,159         8,703    8,703
Clock tree             699        699            477      477
Hold buffers           2,833      2,904          5,019    5,376
Repeaters and buffers  3,332      3,332          19,898   19,921
Other logic            20,729     20,735         17,470   17,471
Standard cells         41,752     41,829         51,567   51,948
=====================  =========  =============  =======  ===========

The block's standard cell area after the update is 8 x 8,617.9 + 7,779.3
= 76,722 um2, against 80,746 um2 in release 1.0 and the target of 78,324
um2. The sign-off configurations of the updated levels hold these as goals
(``cell_area_um2`` at most 8,750 and 8,300 um2, standard cell power at most
7.97 and 23.40 mW), and run 18 met them at the slice and the top.

5.3 Targets
-----------

The targets of release 1.1 against their release 1.0 figures are given in
record "Release 1.1 (run 18)", section 4, and in the README.

6. Not checked and open
=======================

The items below are open after release 1.1, or were not checked.

* The whole sign-off of ``wcb_top_eco`` in run 18 ends SIGNOFF FAIL on one
  goal of the project's configuration, ``cells_removed`` 1 where at most 0
  is allowed (record "Release 1.1 (run 18)", section 5). Release 1.1 is
  therefore not signed off, and release 1.0 stays the signed-off release.

* Top port-input hold buffers (2,580 before the update). Section 5.1 traces
  them: about 810 pad ends beyond the margin that the repair aims at. No
  pass takes them out in this release.
* SRAM input hold buffers (1,450 in each slice). The SRAMs ask 50 ps of hold
  at every corner from their typical-only view, and the SRAM clock lead at
  FF is bounded by its lead at SS and by the flat skew (section 2.1). With
  SS and FF views of the SRAMs the padding could be measured again.
* The slice's own tree takes up to 257.6 ps at SS on the router's
  extraction, 38 ps over its 220 ps share of the insertion budget
  (Specification, section 8.1). The total insertion keeps under the
  project's 560 ps, because the top's part is shorter than its share.
* The breakdown of hold buffers by class names the ends that each buffer
  serves; only the top's port inputs (``make hold-ports-top``) were measured
  for the slack that their buffers add.
* The top's DRC covers a share of its windows in each run: the release run
  and two further seeds checked 1,270 of the updated top's 3,192 windows,
  all clean (record "Release 1.1 (run 18)", section 5.2).
* Builds A to D were judged by ``--only`` runs of the sign-off command and
  the own checks named in section 4, not by a whole sign-off.
