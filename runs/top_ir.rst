.. ============================================================================
.. top_ir.rst  Static IR drop of the top by layer and region
.. ============================================================================

================================================
Static IR drop of the top by layer and by region
================================================

1. Breakdown of run 12's drop
=============================

1.1 Inputs
----------

The sign-off ``ir`` check of the top's whole run on the run 12 layout failed
with these lines of its logs:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 2.87e-02 V
   Percentage drop  : 4.10 %
   Net              : VSS
   Worstcase IR drop: 3.00e-02 V
   Percentage drop  : 4.29 %

The breakdown was made by ``scripts/ir_breakdown.py`` from that check's own
output, which the analysis left in the build folder
``/var/cache/wcb/signoff_clone/build``. These files were read:

==============================================  ===============================================
File                                            Use
==============================================  ===============================================
``signoff/wcb_top/ir/VDD.current.csv``, VSS     current of every grid segment (3,237,698 and
                                                3,254,676 segments)
``signoff/wcb_top/ir/VDD.voltage.csv``, VSS     voltage at every instance terminal (396,878)
``signoff/wcb_top/ir/VDD.log``, VSS             worst drop for the comparison below
``signoff/wcb_top/ir/VDD.tcl``                  its ``::so::ohms`` list, typed into the script
``wcb_top/pnr/final.def``                       strap and pad widths, via arrays, slice
                                                placements
``wcb_slice/handoff/wcb_slice.lef``             the slices' M6 supply pins
``signoff/wcb_top.toml`` of this repository     bump feed points of ``[power]``, unchanged
                                                since run 12
==============================================  ===============================================

Each net took about 140 s and 2.1 GB on one thread:

.. code-block:: text

   B=/var/cache/wcb/signoff_clone/build
   python3 scripts/ir_breakdown.py --csv $B/signoff/wcb_top/ir/VDD.current.csv \
       --voltage $B/signoff/wcb_top/ir/VDD.voltage.csv --def $B/wcb_top/pnr/final.def \
       --lef $B/wcb_slice/handoff/wcb_slice.lef --net VDD --volts 0.7

The VSS run differs only in the net name.

A metal segment's resistance is its sheet resistance times its length over
the width of the net's shape that it lies on. A via segment's resistance is
the resistance of one cut over the cuts of its array that it carries. In a
single row or column of cuts, each cut is given to the last node at or before
it on each layer. That rule was read off the segment file, and it gives every
segment of the M1 to M2 rail arrays at least one cut and every cut a segment.
The cuts of the other arrays (the M8 to M9 arrays under the straps among
them) are shared equally among the array's segments.

The file holds current magnitudes only, so every node's drop is taken as its
least sum of current times resistance from a source (the M9 nodes inside a
2 um square at each feed point, as the analysis drew them). That equals the
true drop when every resistance matches the analysis. On the 52,373 VDD and
51,868 VSS terminals that lie on a node, these drops differ from the voltage
file by -0.094 and -0.077 mV on average, and by -0.457 to +0.017 and -0.578
to +0.041 mV.

1.2 Loss by layer
-----------------

The grid dissipates 9.65 mW on VDD and 14.43 mW on VSS. The table gives the
loss by metal and by cut layer.

=====  ==========  ======  ==========  ======
Layer  VDD (mW)    Share   VSS (mW)    Share
=====  ==========  ======  ==========  ======
M1     0.013       0.1%    0.018       0.1%
V1     0.007       0.1%    0.011       0.1%
M2     0.020       0.2%    0.027       0.2%
V2     0.002       0.0%    0.002       0.0%
V3     0.002       0.0%    0.003       0.0%
V4     0.002       0.0%    0.002       0.0%
M5     0.051       0.5%    0.061       0.4%
V5     0.006       0.1%    0.007       0.1%
M6     5.743       59.5%   9.234       64.0%
V6     1.134       11.7%   1.730       12.0%
M7     0.212       2.2%    0.387       2.7%
V7     0.372       3.9%    0.369       2.6%
M8     0.195       2.0%    0.427       3.0%
V8     0.375       3.9%    0.336       2.3%
M9     1.519       15.7%   1.817       12.6%
Total  9.652       100.0%  14.432      100.0%
=====  ==========  ======  ==========  ======

1.3 Loss by region
------------------

The next table splits the loss over each slice's footprint, the spine (the
full-width band between the two rows of slices) and the rest (channels between
slices and the die's edge margins). A segment that crosses a region's edge is
split by length.

==================  ========  =====  ========  =====  ==============  ==============
Region              VDD (mW)  Share  VSS (mW)  Share  Largest on VDD  Largest on VSS
==================  ========  =====  ========  =====  ==============  ==============
``u_slice0``        2.069     21.4%  0.905     6.3%   M6, V6, M9      M6, M9, V6
``u_slice1``        1.890     19.6%  0.984     6.8%   M6, V6, M9      M6, M9, V6
``u_slice2``        1.383     14.3%  1.754     12.2%  M6, M9, V6      M6, V6, M9
``u_slice3``        1.214     12.6%  1.728     12.0%  M6, M9, V6      M6, V6, M9
``u_slice4``        0.667     6.9%   2.102     14.6%  M6, M9, V6      M6, V6, M9
``u_slice5``        0.552     5.7%   1.996     13.8%  M6, M9, V6      M6, V6, M9
``u_slice6``        0.710     7.4%   1.944     13.5%  M6, M9, V6      M6, V6, M9
``u_slice7``        0.583     6.0%   1.872     13.0%  M6, M9, V6      M6, V6, M9
Spine               0.408     4.2%   0.742     5.1%   M9, M8, M5      M9, M8, M5
Channels and edges  0.177     1.8%   0.405     2.8%   M8, M9, V8      M8, M9, V8
==================  ========  =====  ========  =====  ==============  ==============

1.4 Path to the worst terminal
------------------------------

From the worst terminal in the voltage file, the walk goes upstream along the
segment that feeds each node with the largest current until it reaches a
source. It starts at the nearest node on the instance's own supply shapes,
which for a slice is an M6 pin node 2.7 um from the terminal point that the
analysis reports. The table gives the drop on that path by layer.

=====  ======================  ======================
Layer  VDD, ``u_slice0`` (mV)  VSS, ``u_slice4`` (mV)
=====  ======================  ======================
M6     0.353                   8.357
V6     0.022                   0.094
V7     0.081                   0.109
M8     17.802                  14.089
V8     0.282                   0.354
M9     9.599                   7.924
Total  28.139                  30.928
=====  ======================  ======================

The totals are compared with the analysis below.

===================================  ==========  ==========
Figure                               VDD (mV)    VSS (mV)
===================================  ==========  ==========
Worst drop in the log                28.70       30.00
Worst terminal in the voltage file   28.715      30.019
Walk total                           28.139      30.928
Walk total minus the log             -0.561      +0.928
Least sum at the start node          27.283      28.898
===================================  ==========  ==========

The VDD path climbs the stack at (109.25, 293.58), runs 80 um north on the
unfed M9 strap at x = 109.08 to the north edge, 107 um east along the
north-edge M8 strap (y = 371.64) and down the bump-fed strap at x = 217.08.
The VSS path first runs 5 um west on a slice M6 strap (8.35 mV), then 82 um
north on the unfed M9 strap at x = 514.08 and 83 um west along the north-edge
M8 strap (14.1 mV), and ends with 0.12 mV on a lightly loaded strap.

1.5 Drop by region
------------------

The table gives the mean and worst drop in each region, from the terminals of
the voltage file and from the drops of the region's lowest-layer nodes (M6 pin
and stack nodes in a slice, M1 rail nodes elsewhere). A slice footprint holds
one terminal, the slice's own.

==================  ==========  ============  ============  ==========  ============  ============
Region              Net         Terminal      Terminal      Nodes       Node mean     Node worst
                                mean (mV)     worst (mV)                (mV)          (mV)
==================  ==========  ============  ============  ==========  ============  ============
``u_slice0``        VDD         28.715        28.715        4,914       4.405         27.585
``u_slice1``        VDD         26.504        26.504        4,914       3.601         25.998
``u_slice2``        VDD         19.558        19.558        4,966       2.974         18.790
``u_slice3``        VDD         17.326        17.326        4,966       2.293         16.979
``u_slice4``        VDD         8.753         8.753         5,018       1.164         8.847
``u_slice5``        VDD         7.190         7.190         5,018       0.743         7.233
``u_slice6``        VDD         9.370         9.370         5,018       1.498         10.202
``u_slice7``        VDD         7.638         7.638         5,018       0.974         7.974
Spine               VDD         3.698         13.319        519,400     3.286         12.912
Channels and edges  VDD         1.673         18.183        266,036     1.725         17.459
``u_slice0``        VSS         12.001        12.001        5,018       1.467         11.723
``u_slice1``        VSS         13.154        13.154        5,018       1.840         12.992
``u_slice2``        VSS         24.606        24.606        5,018       3.203         23.910
``u_slice3``        VSS         24.868        24.868        5,018       3.426         24.342
``u_slice4``        VSS         30.019        30.019        4,940       3.894         28.960
``u_slice5``        VSS         29.564        29.564        4,940       4.048         28.881
``u_slice6``        VSS         27.139        27.139        4,940       3.087         26.375
``u_slice7``        VSS         26.974        26.974        4,940       3.276         26.492
Spine               VSS         3.083         11.188        519,162     2.808         10.796
Channels and edges  VSS         1.434         15.440        266,266     1.462         14.900
==================  ==========  ============  ============  ==========  ============  ============

1.6 Findings
------------

Nearly all of the loss is inside the slice footprints, in the slices' own
0.288 um M6 straps (60% on VDD, 64% on VSS) and in the M6 to M7 cuts of their
stacks (12%), while the top's M9 takes 16% and 13% and its M8 2 to 3%. The
top has no M8 over the slices (its full-length M8 straps run only along the
north and south die edges and three times through the spine), so an M9 strap
that no bump feeds is reached either sideways through the slices' M6 straps or
lengthwise from the edge M8 straps. The worst path of each rail takes the
second way, with 45 to 63% of its drop in the north-edge M8 strap and a
quarter to a third in M9. The worst slices are those whose centre lies
farthest from a bump-fed M9 strap of the rail (``u_slice0`` 12.2 um from the
strap at x = 121.08 on VDD and ``u_slice4`` 17.2 um from x = 502.08 on VSS,
against 2.2 um for ``u_slice4`` on VDD and 2.8 um for ``u_slice0`` on VSS).

1.7 Checks and limits
---------------------

The script stops with an error and exit 1 on a missing file, a line it cannot
parse, a layer without resistance, a metal segment on no shape of the net or a
via segment on no via array. It was run once on a copy of the first 2,000
lines of ``VDD.current.csv`` with a semicolon for a comma in line 1,234, and
stopped with this message:

.. code-block:: text

   ir_breakdown: error: build/ir_breakdown/VDD_corrupt.current.csv:1234: cannot
   parse 'M1,1.0980;333.9900,M1,1.3140,333.9900,4.670e-16' (6 fields)

Without ``--lef`` it stopped on 6,604 M6 segments that lie on no shape.

The following was not checked. The cut counts of the multi-row via arrays are
shared equally, and their true split is unknown. The analysis ties a slice's
terminal to its pin nodes through connections that the segment file does not
hold, and these add about 1.1 mV beyond the worst M6 node (28.715 against
27.585 mV on VDD, 30.019 against 28.960 mV on VSS). Current directions come
from the reconstructed drops, so a walk step between two nodes whose drops
differ by less than the reconstruction's error can run against the current.

2. Grids tried after run 12
===========================

2.1 How each grid was judged
----------------------------

Each grid was first judged by ``flow/ir_estimate.tcl``, OpenROAD's static
analysis of a DEF with each slice drawing 47.0 mW on its M6 supply pins and
the grid fed at the bump points of ``build/wcb_top/reports/bump_sources.toml``
(the M9 straps, and so the points, are the same in every grid below). On
run 12's grid stage it read 4.10% on VDD, the figure of run 12's sign-off
ir check. Grid-stage estimates (rows marked *grid*) load the slices alone,
since the top's cells are not placed yet; the rest re-lay the grid on the
routed top of commit 7e3ea8d and also load every top cell with the power that
sign-off's power check gave it on that layout (``IR_POWER``, 61,309
instances, 21.8 mW).

2.2 Results
-----------

========================================  ======  ================  ================
Grid                                      Load    VDD               VSS
========================================  ======  ================  ================
run 12 (sign-off ir check)                all     4.10%             4.29%
run 12, estimate                          grid    4.10%             not run
spine stacks capped at 2 rows, over-      grid    4.71%             5.01%
slice stacks at 2 columns
core M8 2.0 um on 10.8 um, caps as above  grid    4.80%             4.93%
slice grid M8 2.0 um on 10.8 um with      grid    slices cut off    slices cut off
M6 to M9 stacks
slice grid M7 0.544 um on 6 um, M8 2.0    grid    2.02%             1.96%
um on 10.8 um
slice grid M7 0.544 um on 6 um, M8 2.0    grid    1.70%             1.50%
um on 6 um (commit 7e3ea8d)
the same, routed top of 7e3ea8d           all     2.01%             1.86%
the same, top cells alone (sign-off ir)   top     1.93%             1.83%
and spine stacks capped at 5 rows         all     1.70%             1.57%
the same, routed (sign-off ir check,      all     1.78%             1.70%
whole run on commit 6cdfeeb)
run 14, the slice of run 13 (sign-off ir  all     1.71%             1.63%
check, whole run, ``runs/closure.rst``)
========================================  ======  ================  ================

2.3 What the rows show
----------------------

Capping the via arrays, which the DRC fix needs, costs 0.6 to 0.7 points by
itself: the over-slice stacks lose two thirds of their cuts and the spine's
stacks seven of every eight. The core grid's M8 does not cross the slices at
any pitch, because the grid builder leaves a core layer off a block whose own
grid stacks through it, so widening it changes nothing over them. An M8 in
the slices' own grid ends the M6 to M9 stacks (the builder stacks through no
layer that carries the same grid's straps) and leaves the slices unconnected,
so the slice grid got M7 straps as well: M6 to M7 at every crossing, M7 to
M8, M8 to M9. With M8 on a 6 um pitch the slices' M6 no longer carries the
current sideways, and the slice centres read 1.70% and 1.50% with the slices
alone.

On the routed top the top's own cells add their share at the west end of the
spine, where the ingress, response and register units stand. Loaded alone in
sign-off's ir check they read 1.93% at (50.5, 154.7), the first row above
``u_slice1``, with 46% of their loss in the spine's M5 to M8 stacks (V5 to
V7) once these were capped at two rows. Five rows keep every M6 and M7 pad
under 0.64 um (0.51 um) and give 2.5 times the cuts; with everything loaded,
the worst points are then the centre of ``u_slice0`` (1.70%) and the spine's
west end (1.68%) on VDD, and 1.57% on VSS.

2.4 What went unchecked here
----------------------------

Sign-off's own ir check with the slices loaded runs only in a whole run,
which reads each slice's power from the slice's own sign-off run on the same
layout; the ``--only power,ir`` runs on these layouts loaded the top's cells
alone (21.8 mW). The last row comes from a whole top run on the slice of
run 12 (commit 6cdfeeb), whose slice run had passed on the same layout: it
passed all 24 checks that it reached, ir among them with every slice at
47 mW, and was stopped before drc and mutants to leave the machine to run 14
(``runs/closure.rst``). The estimate uses the sheet resistances that sign-off's ir
check states for this kit, and it matched that check on run 12.
