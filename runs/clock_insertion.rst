.. ============================================================================
.. clock_insertion.rst  core_clk insertion over both levels
.. ============================================================================

=======================================================
Runs 9 to 11: core_clk insertion over both levels
=======================================================

1. Run
======

The starting point was the layout with SLVT clock buffers at both levels
(commit ff53e7d). Its flat core_clk insertion at SS was 611.0 ps with
103.1 ps of spread, against limits of 600 ps and 100 ps, and the top routed
with -138.0 ps of setup at SS in the router's own extraction. Three changes
were kept and three were dropped. Each was built to the final views of the
levels it touches with ``make top-final`` or ``make slice-handoff
top-final`` on 6 threads, and judged with ``make check-insertion``. The last build was taken on to
hand-off with ``make slice-handoff top-handoff`` and judged with ``make
check-flat-timing`` too.

2. Response merge across the spine
==================================

The worst top path of the starting layout ran from a column 3 slice to the
column 3 response merge register through 23 repeaters:

.. code-block:: text

   387.9 ^ u_slice7/core_clk (wcb_slice)
   711.9 ^ u_slice7/rsp_valid (wcb_slice)
  1219.8 ^ remap19075/Y (AO22x1_ASAP7_75t_L)
  1656.1 ^ u_rsp_merge.merge_data[3][64]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
  -138.0   slack (VIOLATED)

The select gate ``remap19075`` stood at x = 214 um and the valid register
``u_rsp_merge.merge_valid[3]`` at x = 209 um, both at the west end, while
``u_slice7`` starts at x = 628 um. Two placement rules caused it. The merge
valid registers matched no column pattern, so they went to the west end with
the rest of ``u_rsp_merge``. The AND-OR select ahead of every merge data
register also matched the west end's module pattern, and the column cone did
not take a cell that already had a group. The select of columns 1 to 3 was
therefore placed over column 0, and each path crossed the spine twice. The
routed top of the flat timing record has the same detour (``remap19994`` at
x = 215 um).

Run 9 put the merge valid registers into their column regions, and run 10
let the column cone take cells from an end's pattern. The repair then
needed far fewer buffers, and the top's clock tree was built on a less
crowded spine.

3. Slice tree
=============

With a skew bound of 40 ps the slice's tree held the response and completion
registers (``u_rsp.rsp_data_q``, ``u_rsp.cmp_valid_q``, ``u_put.evt_put``)
six levels deep at about 240 ps, where the median register arrives at
208 ps (SS, slice alone). The slice's reg-to-reg paths have 90 ps of setup
slack, so that skew paid for nothing inside the slice, while the top's
spine registers are balanced to the latest slice register. Run 11 bounds
the skew at 20 ps. The slice's clock model then states 214.7 ps of maximum
insertion at a sharp input edge, against 220.1 ps, and the register spread
of each slice copy in the flat run falls from 57 to 42 ps.

4. Top trunk
============

The top's tree of run 11 reaches every slice clock pin through nine levels.
It runs from the root buffer beside the clock pin, at (17, 1) um, to the
middle of the spine at (407, 193) um in 219 ps, and from there to each
column. The table gives the late arrival at four slice pins in the router's
extraction, with the length of the way through the trunk buffers.

=========  ================  ============  =================
Slice      Late arrival, SS  Way, about    Last trunk buffer
=========  ================  ============  =================
u_slice0   389.0 ps          910 um        (116, 197) um
u_slice2   372.3 ps          860 um        (315, 201) um
u_slice4   371.9 ps          900 um        (535, 203) um
u_slice6   373.6 ps          940 um        (720, 188) um
=========  ================  ============  =================

Every pin is balanced to the way to column 3, and the branch to column 0
returns 290 um to the west and arrives last. A trunk of its own from the
southwest corner, north to the spine and east along it, would also be about
900 um long to column 3. At about 0.4 ps/um with repeaters it cannot bring
the farthest pin in earlier, and columns 0 to 2 would need added delay to
match. It was not built. A longest buffer distance of 250 um was given to
the tree builder in a further build. The tree came out identical to that of
run 11, and the setting was dropped.

5. Results
==========

The table gives the flat core_clk arrival of each build, taken midway
between early and late arrival over every core_clk register and SRAM clock
pin of both levels, and each level's worst slack in the router's final
report. Setup is at SS and hold is the worst of every corner, in ps.

==========  ============  ============  ============  =======  ======  =======  ======  =======
Build       SS latest,    FF latest,    Slice pins    Top      Top     Slice    Slice   Top
            spread        spread        at SS         setup    hold    setup    hold    cells
==========  ============  ============  ============  =======  ======  =======  ======  =======
ff53e7d     611.0, 103.1  436.7, 73.3   339 to 376    -138.0   +8.7    -0.9     +3.8    75,622
run 9       588.5, 74.0   not measured  347 to 358    +1.4     +8.4    -0.9     +3.8    74,728
run 10      554.9, 62.7   399.1, 44.6   323 to 330    +53.8    +8.6    -0.9     +3.8    63,698
run 11      581.0, 59.0   412.7, 48.0   347 to 363    +75.5    +10.9   +0.2     +7.9    60,668
dropped     561.0, 54.4   396.8, 41.2   332 to 342    +44.4    +10.5   +0.2     +6.2    61,342
==========  ============  ============  ============  =======  ======  =======  ======  =======

Run 11 is kept. Its latest sink is ``u_slice1/age_limit_q[7]`` at 581.0 ps,
and the earliest is a register of ``u_slice4`` at 522.0 ps. The top's
registers arrive at 540.1 to 576.9 ps. The difference between runs 10 and
11 lies mostly in the top's tree, whose slice pins came 22 to 39 ps later in
run 11, on a top rebuilt only for the new slice views. The insertion
therefore moves by up to 40 ps from one top build to the next, and the
margin of 19 ps is smaller than that.

The dropped build lowered the slice's hold margin on extracted wires from 8
to 6 ps, to widen the input port window of section 6. The slice's worst
setup stayed at +0.2 ps, because its port paths take their hold delay
before routing, and the change was taken back. Its top shows how far the
tree moves between builds.

The flat timing of run 11 passes in every session:

======  ======  =======  ======
Mode    Corner  Setup    Hold
======  ======  =======  ======
func    SS      +76.0    +15.9
func    FF      +243.8   +7.9
shift   SS      +141.6   +15.9
shift   FF      +529.2   +7.9
======  ======  =======  ======

6. Limiting paths
=================

At the top, the worst setup ends of run 11 are the fabric completion inputs
(``fcmp_data[2]`` to ``u_egress.cmp_valid[7]``, +75.5 ps), the scan inputs
of the slices, and the ingress spine paths to column 3 (+103.8 ps). At the
slice, the input port registers are the limit (``cmp_valid`` to
``u_rsp.cmp_valid_q``, +0.2 ps at SS). Their window between the input delay
of 800 ps and the hold delay that the fast corner needs is a few ps wide,
and the slice's final setup has stayed within 1 ps of zero in every build.

The insertion is limited by the wire from the southwest corner. Each slice
pin lies about 900 um of buffered wire from the clock pin (350 to 390 ps),
and the slice adds up to 218 ps to its latest register.

7. Sign-off slack
=================

Each level of run 11 was judged with ``signoff run --only slack`` on 6
jobs. The top passes with +72.0 ps of setup and +9.4 ps of hold, only
3.5 ps below the router's setup, because the long spine paths are no
longer its worst. The slice fails setup at SS by 0.7 ps on the input port
window of section 6, with +7.5 ps of hold:

.. code-block:: text

   fail setup/func/SS: -0.000676 ns (at least 0), cmp_valid to u_rsp.cmp_valid_q$_DFF_P_/D;
        3 of 29736 endpoints miss, by 0.001269 ns in all

Sign-off reads 17.4 ps of hold on the same path at FF, so it carries about
one hold buffer more than it needs, which the repairs after routing did not
remove. A build whose repair on extracted wires was told to go on for any
gain gave the same layout at both levels, because the router already does
so where setup misses its target by under 2% of the period.

8. Open and unchecked
=====================

On run 11, the scan shift of both levels, the floorplan checks of both
levels, the top's placement checks and the SLVT share (5.4% in the slice,
5.3% over the block) pass.
Neither level's whole sign-off was run, and the slice's slack miss of
section 7 stays open. The flat checks read the router's parasitics. Run 9
was not measured at FF, and its global route overflow was not kept.
