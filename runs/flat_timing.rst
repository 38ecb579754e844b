.. ============================================================================
.. flat_timing.rst  Flat timing, clock arrival and scan of both levels
.. ============================================================================

===================================================
Flat timing, clock arrival and scan of both levels
===================================================

1. Run
======

The slice and the top were rebuilt from synthesis to their final views by
the flow of commit 4d9e53c. The project's own checks of routed levels, at
commit 1e78e94, were then run on that build with ``CHECK_BUILD`` pointing at
it:

* ``make check-flat-timing``, four linked sessions (``func`` and ``shift``
  at SS and FF) of about 25 s each on 4 threads,
* ``make check-insertion``, the ``func`` sessions at SS and FF,
* ``make check-scan-slice`` and ``make check-scan-top``,
* ``make check-cases``, which holds each check to its bad input.

Each session links the top's routed netlist and the slice's routed netlist
into one design (8 copies of 54,763 cells under 74,206 top cells), reads the
top's parasitics and the slice's at the path of every copy, and then the
mode's constraints. Every loaded driver was annotated in every session.

2. Flat timing
==============

The worst slack of each mode and corner is given below in ps.

======  ======  =======  ==============  ======  ==============
Mode    Corner  Setup    Ends failing    Hold    Ends failing
======  ======  =======  ==============  ======  ==============
func    SS      +46.6    0               +22.2   0
func    FF      +234.4   0               +8.0    0
shift   SS      +157.3   0               +22.2   0
shift   FF      +465.1   0               +8.0    0
======  ======  =======  ==============  ======  ==============

The worst setup path runs from ``u_rsp_merge.out_data[38]`` through six
buffers and an inverter to the output ``hrsp_data[38]``. Among the next ends
are more host response outputs, the column 3 response merge registers and
the input registers of the slices. Some lines of the report follow.

.. code-block:: text

   hrsp_data[38] (output)               1187.7 1141.2   46.6 (MET)
   hrsp_data[19] (output)               1187.7 1137.7   50.0 (MET)
   u_rsp_merge.merge_data[3][2]$_DFF_P_/D (SDFHx2_ASAP7_75t_L) 1622.0 1567.0   55.1 (MET)
   u_slice7/u_in.arrival_data[440]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1639.3 1579.9   59.3 (MET)

The worst hold end is the shift path into ``u_egress.merge_beat[0][134]``
at FF (+8.0 ps), followed by the same race table flop in every slice copy
(+8.4 ps).

The top's sign-off read +23.0 ps on the layout of run 8, which this rebuild
reproduces (the earlier flat measurement also read +46.6 ps). The flat
figure is 23.6 ps better because these sessions read the router's
parasitics, which price the long spine paths up to 25 ps better than the
sign-off extraction (Flow Tools, section 4). The flat port budgets also count from the mean arrival
over the registers of both levels, so their reference pin lies in a slice
copy, where the top's sign-off takes the top's registers alone.

3. Clock arrival
================

Each ``core_clk`` register and SRAM clock pin of both levels is measured
midway between its early and late arrival, as the port budgets take it. At
each corner 8,639 top registers, 113,272 slice registers and 40 SRAMs were
measured. The figures are given below in ps.

======  =======  ========  ======  ==================  ==========
Corner  Latest   Earliest  Spread  Latest, derated     Verdict
======  =======  ========  ======  ==================  ==========
SS      709.4    630.6     78.8    756.3               fail
FF      477.2    408.8     68.4    508.8               pass
======  =======  ========  ======  ==================  ==========

The latest pin at both corners is ``u_rsp_merge.merge_data[1][94]`` on the
top, and the earliest is an SRAM clock pin of ``u_slice3``, which is clocked
one buffer ahead of its registers. The top's registers arrive at 656 to
709 ps at SS and the slices' registers and SRAMs at 631 to 705 ps, so the
two levels are balanced and the spread holds. The derated figure is the
latest late arrival with the 5% derate, which is the 756 ps of the earlier
flat measurement in the top route record (run 6, section 6).

The insertion misses its 600 ps limit by 109 ps at SS. The cause is that of
the top route record (section 2): the trunk from the southwest corner to the
farthest slice clock pin takes 300 to 400 ps before the slice's own tree. This run changes nothing in the layout, and the miss stands in
``signoff/pending``.

4. Scan shift
=============

Both levels shift a pattern through every chain and show it at the scan
output after exactly the chain's length, with the traced polarity.

=========  ======  =========================  ======================
Level      Chains  Length in flops            Simulation
=========  ======  =========================  ======================
wcb_slice  4       3,539 to 3,540             pass, 5 s
wcb_top    16      64 to 10,620               pass, 110 s
=========  ======  =========================  ======================

The top's chains 0 to 14 string all 32 slice chains with the 8,639 top
``core_clk`` flops, and chain 15 holds the 64 ``reg_clk`` flops. The first
run on the routed slice stopped because the netlist holds clock gates of
sizes x2 to x5, which had no model. They now behave as the x1 cell.

5. Bad inputs
=============

Each check failed on its bad input for the stated reason.

==========================  ===========================================  ===============================
Case                        Bad input                                    Result
==========================  ===========================================  ===============================
``check-flat-timing-case``  0.3 pF added to one slice net at its driver  setup -790.5 ps through that
                                                                         net in every copy
``check-insertion-case``    clock root cell of ``u_slice7`` at 200 ps    spread 230.0 ps, ``u_slice7``
                                                                         latest
``check-scan-case``         one slice flop skipped in chain 2            chain 2 fails
``check-scan-top-case``     one top flop skipped in chain 0              chain 0 fails
==========================  ===========================================  ===============================

6. Open and unchecked
=====================

The insertion limit fails at SS. The whole sign-off command and ``make
signoff`` were not run on this build. The flat sessions time SS and FF only,
on the router's parasitics, and ``reg_clk`` arrival is reported by no check,
since the specification gives it no limit. The timer summed duplicate
entries for a few nets of the slice's parasitics file, which the slice's own
sign-off, with its own extraction, does not read.

7. Flat timing on the sign-off extraction
=========================================

7.1 Run
-------

The flat sessions first read the router's SPEF of each level
(``pnr/final.spef``). Since commit 7415385 they read the sign-off command's
own extraction at the session's corner, ``<level>/parasitics/SS.spef`` at SS
and ``FF.spef`` at FF, under ``CHECK_SIGNOFF`` (``build/signoff`` by
default). The slice's file is read once per copy with ``read_spef -path``.
A missing folder or corner file, a file whose ``*DESIGN`` is the other level
or one older than its netlist stops the check before any session, and the
router's SPEF is never read in its place.

Both readings were run on the build of the clean-checkout ``make signoff`` of
commit 2dda269 (``runs/full_pass.rst``, section 6). It holds the layouts of
run 12 and the output of both levels' whole sign-off runs. ``CHECK_BUILD``
pointed at it, and the reports were written to a separate build folder:

* ``make check-flat-timing check-insertion`` at commit 98852a3, on the
  router's SPEF,
* the same at commit 7415385, on the sign-off extraction.

The second run read ``wcb_top/parasitics/SS.spef`` and
``wcb_slice/parasitics/SS.spef`` in its SS sessions and the two ``FF.spef``
in its FF sessions, with the routed ``pnr/final.v`` of both levels. The SS,
TT and FF files of each level are equal byte for byte, because the
extraction reads one rules file of the kit for every corner, so the corners
differ in their libraries only. Every loaded driver was annotated in every session. Each session took
32 to 39 s on 4 threads.

7.2 Results
-----------

The table compares the two runs. Slack and arrival are in ps, and the
arrival is taken midway between early and late arrival as in section 3.

=============================  ==========  ==========  =======
Figure                         Router      Sign-off    Change
=============================  ==========  ==========  =======
``func`` setup, SS             +64.8       +71.5       +6.7
``func`` setup, FF             +236.0      +231.4      -4.6
``shift`` setup, SS            +125.1      +149.5      +24.4
``shift`` setup, FF            +507.0      +496.1      -10.9
Hold, SS, both modes           +15.9       +15.8       -0.1
Hold, FF, both modes           +7.9        +7.5        -0.4
``core_clk`` latest, SS        554.7       573.3       +18.6
``core_clk`` spread, SS        52.8        54.1        +1.3
``core_clk`` latest, FF        392.3       410.3       +18.0
``core_clk`` spread, FF        37.6        38.8        +1.2
=============================  ==========  ==========  =======

Both checks pass on the sign-off extraction. The worst flat setup is 6.7 ps
better on it, not worse as section 2 expected, because the sign-off
extraction makes the clock tree slower and most data paths slightly faster.
The earliest and the latest sink of the top and of each slice copy arrive 15
to 20 ps later at both corners, so the spread hardly moves. On the worst
setup path of the router's run
(``u_egress.pending[1]`` to ``u_egress.credits[2]``) the launch clock moves
from 560.8 to 578.5 ps, the capture clock from 491.2 to 507.1 ps and the
data path from 874.7 to 863.7 ps, and the slack rises from +64.8 to
+75.8 ps.

The long spine paths lose slack as section 2 expected, but none of them is
among the worst ends. To show this, one more ``func`` SS session of each kind
listed its 20,000 worst setup ends, through a report script given as
``FLAT_EXTRA``, which is not kept. Of the 20,022 ends in both lists, the
median gained 7.4 ps. The ingress paths to the column 3 slices lost the most
among data ends, up to 31.3 ps (``u_slice7/u_in.arrival_data[396]``, from
+249.0 to +217.7 ps). The ``core_rdata`` registers of the register port lost
up to 95.8 ps (from +265.4 to +169.6 ps), and the host response outputs lost
4.6 ps at the median.

The worst setup ends and the clock arrival at SS on the sign-off extraction
follow.

.. code-block:: text

   Mode   Corner  Setup ps  Failing  Hold ps  Failing  Unannotated  Verdict
   func   SS         +71.5        0    +15.8        0          0/0     PASS
   func   FF        +231.4        0     +7.5        0          0/0     PASS
   shift  SS        +149.5        0    +15.8        0          0/0     PASS
   shift  FF        +496.1        0     +7.5        0          0/0     PASS

   u_egress.cmp_valid[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1456.7 1385.2   71.5 (MET)
   u_egress.cmp_valid[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1456.7 1385.2   71.5 (MET)
   u_slice2/u_in.arrival_data[310]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1446.1 1372.9   73.3 (MET)
   u_regs.g_slice[3].g_counter[4].g_used.u_counter.counter[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1535.7 1461.9   73.8 (MET)

   Startpoint: fcmp_data[1] (input port clocked by core_clk)
   Endpoint: u_egress.cmp_valid[4]$_SDFF_PP0_
                           576.2  576.2   clock network delay (propagated)
                           500.0 1076.2 v input external delay
                                 1385.2   data arrival time
                           508.7 1508.7   clock network delay (propagated)
                                   71.5   slack (MET)

   Corner SS: core_clk sinks measured
     latest          573.3 ps  u_slice0/age_limit_q[7]$_DFF_P_/CLK
     earliest        519.2 ps  u_slice3/u_combine.g_bank[0].u_lo.u_ram/clk
     latest late     611.0 ps  (derated, for reference)

The worst setup end is the fabric completion input into
``u_egress.cmp_valid[4]``, whose path holds nine hold buffers, the port
buffer and two gates. The worst hold end is the scan
input of ``u_dir.u_queue.g_entry[13].entry[56]`` in every slice copy, as on
the router's SPEF. The top's own sign-off of run 12 reads +63.2 ps of setup
and +9.8 ps of hold on the same extraction, with the slice as its Liberty
view, so the flat setup now lies 8.3 ps above it where it lay 1.6 ps above.

7.3 Bad inputs
--------------

``make check-cases`` was run on the same build at commit 7415385, and each
of its seven cases failed for the stated reason. The three that read
parasitics are given below.

==========================  ==========================================  ==============================
Case                        Bad input                                   Result
==========================  ==========================================  ==============================
``check-flat-spef-case``    the top's ``FF.spef`` left out of its       stopped before any session,
                            folder                                      no extraction of ``wcb_top``
                                                                        at FF
``check-flat-timing-case``  0.3 pF added to one slice net at its        setup -233.3 ps through
                            driver, in the slice's ``SS.spef``          ``_10253_`` in every copy
``check-insertion-case``    clock root cell of ``u_slice7`` at 200 ps   spread 216.9 ps, ``u_slice7``
                                                                        latest
==========================  ==========================================  ==============================

A SPEF older than its netlist and a slice SPEF in the top's folder were
each tried once by hand, and each stopped the check with its own message.
They are not kept as cases.

7.4 Open and unchecked
----------------------

The flat sessions time SS and FF only, and TT is not read. Outside ``make
signoff``, which runs both sign-off runs before the checks, the flat checks
need a sign-off output of the current layouts. The timer summed duplicate
entries for 12 nets in the slice's sign-off SPEF, as it did in the router's.
No layout was rebuilt and no sign-off run was started for this record.

8. Flat and top sign-off on one output path
===========================================

Run 14's flat setup figure (+39.1 ps, ``hrsp_data[37]``) is 55.1 ps below the
top's sign-off on the same path (+94.2 ps). The path lies wholly in the top:
``u_rsp_merge.out_data[37]`` launches at 602.5 ps and the data reaches the
port at 1023.1 ps in both readings. The flat session was run again on run
14's build, with ``make check-flat-timing FLAT_MODES=func FLAT_CORNERS=SS``
and ``FLAT_EXTRA=scripts/flat_extra_port_path.tcl``, which prints the output
delay's reference and the paths with their expanded clocks (the clean clone
of 2b7b6b7 with that file added).

The port budgets of the top are referred to the clock pin of the register
that arrives at the mean arrival of the port registers (``-reference_pin``,
Specification, section 3.3). That register is chosen where the constraints
are read:

* Top sign-off, slices read as their timing views: the reference is
  ``u_regs.g_slice[7].g_counter[2].g_used.u_counter.counter[30]`` (the run's
  ``effective.sdc``), whose clock shares the tree with the launching
  register down to ``clkbuf_11_1_0_core_clk``.
* Flat session, slices read as their netlists: the reference is
  ``u_slice3/u_in.g_entry[1].data[361]``, whose clock shares the tree with
  the launching register down to ``clkbuf_5_0_0_core_clk`` only.

In the flat session the slices' port registers join the mean, and the chosen
register sits in a slice, so the capture clock shares less of the tree with
the launching register. Measured in the flat session, the two references
differ by 8.9 ps of early arrival (511.2 against 520.1 ps) and by 24.9 ps of
clock reconvergence credit (31.1 against 56.0 ps), 33.8 ps in all. The other
21.3 ps were not measured: the top's sign-off times the upper clock tree
with the slices' clock pins as Liberty pin loads, not as the slices' own
wiring, and its path report does not list this path.

The layout and the path are the same in both readings; the difference is the
reference that the constraints pick. The flat figure is the lower and is the
one given in the README and the integration notes.
