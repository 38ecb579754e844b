.. ============================================================================
.. slice_budget.rst  Slice boundary budgets and hold buffers
.. ============================================================================

=================================================
Run 13: Slice boundary budgets and hold buffers
=================================================

1. Run
======

The routed slice of run 12 held 14,670 hold buffers, 27.5% of its 53,285
cells, and its port inputs had setup windows of 4.5 to 14 ps at SS. Its layout,
netlist and sign-off extraction were read (not rebuilt), together with the
run-12 top and the slice views that the top read. The hold buffers were
sorted by the ends that each one serves with ``scripts/hold_buffers.tcl``.
The boundary budgets were measured on the top with the slice views at SS and
FF in the sign-off's own extraction, and a few were checked in a flat session
of both routed netlists (Specification, section 3.3).

The slice was then rebuilt from synthesis with ``make slice-handoff`` on 6
threads, and judged with ``signoff run signoff/wcb_slice.toml --only timing
--out build/so_timing -j 6`` and ``--only power --out build/so_power``.
Three earlier builds of the same work are described in section 5.

2. Hold buffers of run 12
=========================

Each buffer named by hold repair was followed forward through buffers and up
to three gates to the ends it serves, and back through buffers to its source.
The classes are given below.

====================  =======  ======  ==============================================
Class                 Buffers  Share   Ends served
====================  =======  ======  ==============================================
Scan shift            8,548    58.3%   7,702 of 14,163 scan ends
SRAM pins             3,430    23.4%   878 of 1,193 SRAM inputs, about 52 ps each at FF
Port inputs           2,638    18.0%   all 592 input registers, about 48 ps each at FF
Port outputs          1        0.0%
Internal functional   53       0.4%
Total                 14,670   100%    27.5% of 53,285 cells
====================  =======  ======  ==============================================

Scan shift. The chains were stitched by location before the clock tree was
built, so 11,317 of the 14,155 hops joined flops on different leaf nets. Such
a hop pays the skew between the leaves and the 5% derates of both clock paths
below their branch point, about 8 ps at FF. All 8,548 scan buffers sat on
hops across leaves, and none on the 2,838 hops within one leaf. Only 1,182
buffered hops would have missed hold without their buffers. The rest were
padded to the hold margins (3 ps on estimated wires, 8 ps on extracted ones)
or beyond them.

Port inputs. Every input was budgeted 0 ps of minimum delay against the mean
clock arrival. The input registers arrive about 9 ps after the mean at FF,
and the check counts the derates of both clocks without credit for their
common path, so each input needed about 48 ps of delay at FF, which cost
about 108 ps of setup at SS.

SRAM pins. The SRAM inputs ask 50 ps of hold at every corner, since the
macros have a typical view only. Each SRAM clock joins the tree one buffer
above the leaf of its nearest ungated registers, but the write data comes
from registers behind the slots' clock gates. In the hold check of one
write data pin on run 12's tree, with estimated wires, the launching register
was clocked 35 ps before its SRAM at FF. Most SRAM pins still ended with 30
to 60 ps of hold slack at FF, far above the 8 ps margin, a padding whose
cause was not found. Clocking the SRAMs
earlier was not tried, because the SRAM clock pins count in the skew limit of
100 ps over both levels (Specification, section 8.1), and the earliest pin in
the record "Flat timing, clock arrival and scan of both levels", section 3,
was already an SRAM.

The HB hold cells are barred by the blanket ``*xp*`` pattern. A trial on the
tree of an earlier build of this run, with them freed, needed 2,410 hold
buffers where the same settings without them needed 5,809. They were not
freed, because they are the 0.67 drive of the buffer function, which the kit
update bans with every other smallest drive (Specification, section 12), so
the ECO would have to replace each of them.

3. Budgets
==========

The derivation, its rules and the table by port group stand in the
Specification, section 3.3. The main findings are listed below.

* The top delivers ingress data no earlier than 30.7 ps after the slice mean
  at FF, and the other inputs 29 to 96 ps after it, so the minimums of 0 ps
  asked the slice for that much more hold delay than the top needs.
* The put beat and the response data outputs go to top registers beside the
  slice and need 221 and 227 ps of the top, not 800 ps.
* The output minimums of 0 ps were optimistic. The top's capture registers
  are clocked later than the slice's, and the earliest output arrivals
  allowed at FF are 16 to 22 ps below the mean for the put beat, the
  response and the counter events. At SS they are up to 13 ps lower again.
* In ``shift`` mode the top's own scan ports take 4000 ps and its wires to the
  slice scan pins 191 to 254 ps more, over the slice's former 4000 ps budget.

A flat session of both routed netlists read the earliest arrivals at the
binding pins of the input groups 0.5 to 5 ps later than the views, and the
latest arrivals of the ingress spine paths up to 29 ps earlier. The outputs
and the scan pins were not checked flat.

4. Changes
==========

* ``constraints/wcb_slice.func.sdc`` and ``.shift.sdc`` take the budgets of
  the Specification, section 3.3, by port group.
* After the tree, each scan chain takes the flops of one leaf net in a row
  (``flow/scan_order.tcl``), keeping its members, length, first and last
  flop. The hops across leaves fell from 11,408 to 854, and the scan wire
  estimated from cell positions grew from 38.1 to 53.7 mm.
* Hold repair on the tree and on global routes no longer pads ends that
  already meet the hold margin (``post_cts(pad_met_ends)``). On the tree this
  saved 1,010 of 5,706 buffers in a trial.
* The port buffers are kept through the repairs. Setup repair had taken out
  those that no hold buffer followed, and sign-off then failed ``electrical``
  on ``cfg_age_limit[5]``, ``in_valid`` and ``rsp_credit``.
* The cap on hold buffers is back at 20% of the cells.
* A global route that ends without overflow printed no overflow figure, which
  stopped one build. Every route now prints its final congestion table, whose
  total is the overflow read.

The hold margins stay at 3 ps on the tree and 8 ps on extracted wires.

5. Builds that were dropped
===========================

Trials on the tree of a first build to the clock tree showed what the output
minimums cost. With minimums 10 ps below the measured values the outputs took
1,241 hold buffers, with 5 ps below 1,063, and with 5 ps and no padding of
met ends 373. The minimums keep 5 ps.

The first full build used a 5 ps hold margin on extracted wires. It held
5,714 hold buffers, 895 of them on outputs, and sign-off read +31.2 ps of
setup and +4.1 ps of hold, but failed ``electrical`` on three unbuffered
inputs. The margin went back to 8 ps, because flat timing has read hold
inside a slice a few ps worse than the slice alone.

The second build, with the port buffers kept, stopped at global route, where
the route after repair printed no overflow figure. Its hold repair on global
routes had also padded over 1,000 buffers for 35 ends that missed, so that
stage too stopped padding met ends. The third build, with 800 ps kept on the
counter events, missed setup by 0.8 ps in the flow's final timing on
``evt_snoop``. The event registers are clocked 60 ps after the mean at SS,
and the new output minimum gave them a hold buffer. The maximum rule was then
applied to every group, which gives the counter events and five input groups
700 ps. The fourth build, which is run 13, stopped at its first global route
because a route without overflow printed no figure. The flow now reads the
final congestion table, and the build went on from global route.

6. Results
==========

The table compares run 12 with run 13. Sign-off figures are from
``--only timing`` and ``--only power``, the others from the flow's final
summary and ``scripts/hold_buffers.tcl``.

==============================================  ==========  ==========
Figure                                          Run 12      Run 13
==============================================  ==========  ==========
Hold buffers, scan shift                        8,548       263
Hold buffers, SRAM pins                         3,430       3,226
Hold buffers, port inputs                       2,638       2,354
Hold buffers, port outputs                      1           0
Hold buffers, internal functional               53          13
Hold buffers, total                             14,670      5,856
Hold buffers, share of cells                    27.5%       13.1%
Cells                                           53,285      44,539
Standard cell area                              9,123.7     8,470.5 um2
Utilization, cells and SRAMs over the core      63.3%       60.9%
Setup slack, worst mode and corner (sign-off)   +4.5 ps     +5.0 ps
Hold slack, worst mode and corner (sign-off)    +7.5 ps     +6.8 ps
Power at TT on the workload (sign-off)          47.0 mW     46.9 mW
==============================================  ==========  ==========

The worst sign-off slack of each port group is given below in ps, setup at
SS and hold at FF, both in the functional mode.

=================  ========  ========  ========  ========
Group              Setup 12  Setup 13  Hold 12   Hold 13
=================  ========  ========  ========  ========
Ingress valid      14.1      140.1     14.1      81.5
Ingress message    5.3       6.0       7.8       23.6
Put grant          8.6       152.5     18.7      27.2
Completion         6.9       121.6     15.3      18.6
Response credit    6.7       143.3     20.3      65.4
Control            4.5       163.7     12.5      28.2
Scan in            9.6       5.0       10.7      11.0
Ingress credit     51.2      44.5      44.1      48.0
Put request        61.2      59.5      36.6      32.1
Put beat           53.7      439.7     28.3      20.8
Response valid     61.4      287.6     40.4      47.6
Response data      51.9      479.2     38.4      26.8
Counter events     53.1      84.9      37.9      37.8
Scan out           54.0      33.2      42.9      46.2
=================  ========  ========  ========  ========

The ingress message inputs keep a narrow setup window, because global
routing read their hold up to 26 ps worse than the tree had, and the repair
there added about 1,000 buffers to the input registers in the pin band.
Extracted, they hold 23.6 ps at FF, so much of that delay was not needed.
At SS the outputs keep at least 68 ps of hold, which covers the 13 ps by
which the SS values of section 3 lie below the FF ones.

7. Sign-off
===========

The timing group ends as below. ``slack``, ``electrical``, ``clocks`` and the
other checks pass, and ``sdc`` fails on the port limits of the sign-off
configuration, which still hold the former budgets (minimum at most 0 ps,
maximum at least 800 ps).

.. code-block:: text

   FAIL  sdc          16 of 20 items passed, 902 s
           fail input_delay/func: cfg_age_limit[0], cfg_age_limit[1], cfg_age_limit[2] and 10 more:
             [0.065, 0.7] ns against the mean clock arrival at SS (min at most 0, max at least 0.8); ...
           fail output_delay/func: evt_line, evt_proto_error, evt_put and 3 more: [-0.025, 0.7] ns ...;
             put_data[0], put_data[100], put_data[101] and 559 more: [-0.025, 0.3] ns ...
           fail input_delay/shift: ...
           fail output_delay/shift: ...
   figures: period_ns=1 setup_slack_ns=0.004994 hold_slack_ns=0.006825 timed_endpoints=60752 ...
   SIGNOFF FAIL wcb_slice (not signed off): 7 passed; failed: sdc; not run: ...

The early check of the placed slice (``signoff run signoff/wcb_slice.toml
--early build/wcb_slice/pnr/5_stitch.def --out build/so_early``), which CI
runs on every landing, fails the same four ``sdc`` items. The port limits of
the configuration have to take the budgets of the Specification, section
3.3, before the slice can sign off and before CI passes.

8. Checks over both levels
==========================

The run-12 top was linked with the run-13 slice for the project's own checks
(``make check-flat-timing`` and ``make check-insertion`` with ``CHECK_SLICE``
at this build and ``CHECK_TOP`` at run 12's top). Both read the router's
parasitics. The results are given below in ps.

======  ======  =======  ======  ========================================
Mode    Corner  Setup    Hold    ``core_clk`` insertion and spread
======  ======  =======  ======  ========================================
func    SS      +63.7    +23.0   566.8 and 59.0 (run 12: 554.7 and 52.8)
func    FF      +232.8   +8.0    402.4 and 42.0
shift   SS      +125.1   +23.0
shift   FF      +507.0   +8.0
======  ======  =======  ======  ========================================

The slice's inputs therefore hold in the run-12 top without the hold delay
that the 0 ps minimums asked for. ``make check-scan-slice`` shifted a pattern
through all four reordered chains of the routed slice, each after exactly
its length.

9. Open and unchecked
=====================

The top was not rebuilt on the new views, and its own sign-off against them
was not run. The new views ask more hold of the top's paths into the slice
and give the top less time on the put beat, response and event outputs, as
the budgets say, and the run-12 top meets both by the margins of section 3.
The whole sign-off of the slice was not run, nor ``--only
slack,electrical``, since the timing group, which holds both, did not pass.
The sign-off configuration's port limits stop the slice from signing off
until they take the new budgets. The SRAM pins remain the largest class of
hold buffers, and their padding is not explained. The HB hold cells were
tried on the tree only. The layout was built before the comments of
``flow/wcb_slice.tcl`` took their committed wording, with the same settings.

10. Hold at the SRAM inputs, traced
===================================

The padding of section 2 was traced on run 14's slice (the same layout as
run 13), with two probes in ``scripts/probes``: ``sram_hold_slack.tcl``
(hold slack at FF of all 1,193 SRAM inputs, with the driver of each) and
``sram_hold_chains.tcl`` (the chains of hold buffers in front of them). They
ran with the router on ``9_post_cts.odb`` with the placement estimate, which
is where the tree's hold repair works, and on ``final.odb`` with the
router's extraction. Nothing was rebuilt.

======================================  ======  =====  ======  ======  =====
FF hold slack, ps                       Inputs  Worst  10%     Median  90%
======================================  ======  =====  ======  ======  =====
After the tree's repair, hold chains    520     2.8    24.8    28.7    36.3
After the tree's repair, others         673     3.2    6.6     22.0    36.5
Routed, hold chains                     584     15.0   33.2    39.1    67.1
Routed, others                          609     11.7   20.1    35.3    54.3
======================================  ======  =====  ======  ======  =====

The 584 routed inputs behind hold buffers each have a net of their own, and
their chains are 7 buffers long on 249 inputs, 6 on 106 and 4 or 5 on 139.
The same inputs gained a median 28.7 ps from the tree's repair to the routed
layout; all inputs gained a median 12.0 ps.

One input at the median, ``u_combine.g_bank[0].u_lo.u_ram/wd_in[103]``,
shows the cause. Its SRAM clock pin hangs on the net of
``clkbuf_4_2__f_core_clk`` (7 loads, 51 fF). The placement estimate prices
the wire to the clock pin at 58.9 ps with a 134.7 ps slew at FF, so the
SRAM clock arrives at 189.0 ps, 63 ps after the launching register (125.6
ps), where the tree was built to clock each SRAM about 40 ps ahead of its
registers (``flow/clock_tree.tcl``). The repair then put seven buffers
(97 ps) in front of the input and left 28.7 ps. On the routed layout the
same wire takes 29.7 ps with a 71.4 ps slew, the SRAM clock arrives at
160.2 ps, still 32 ps after the register, and the slack is 61.6 ps.

So the SRAM clock wires are estimated at about twice their routed delay
when hold is repaired, and the SRAM clocks arrive after their launching
registers, not before them. A repeat of the estimate with ``set_wire_rc
-clock -layer M5`` after the wire settings gave the same 58.9 ps, so the
difference is not the clock wire's layer values; the estimate's route to
the SRAM clock pin was not examined further. The surplus left
right after the repair (28.7 ps on this input against a 3 ps margin) was
not explained. No layout was changed: the slice is closed, and the hold
buffers cost area and power but no timing.
