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
