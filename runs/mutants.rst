.. ============================================================================
.. mutants.rst  Surviving mutants and their tests
.. ============================================================================

==================================
Surviving mutants and their tests
==================================

1. Survivors
============

The mutants check of run 14's whole sign-off runs left three mutants of the
slice's draw and three of the top's alive. Their lines in each level's
``mutants/mutants.csv`` are given below. The slice's mutants act in every copy
of the slice, because the slice's bench runs the top with the mutated module
in all eight places. The top's mutants act in the one instance named.

=====  =======  =============================================================================
Level  Number   Mutant
=====  =======  =============================================================================
slice  15       ``rtl/wcb_combine.v:294``: ``open_oh[12]`` stuck at 0 as the condition of
                ``if (open_oh[i])``, in the logic of ``u_combine.mask``
slice  97       ``rtl/wcb_combine.v:346``: ``write_oh[9]`` stuck at 1 in
                ``write_oh[g] & stage_line[l]``, in the enable of
                ``g_group[9].g_line[3].u_cg``
slice  100      ``rtl/wcb_combine.v:297``: ``join_oh[15]`` inverted as the condition of
                ``else if (join_oh[i])``, in the logic of ``u_combine.tag_valid``
top    15       ``rtl/wcb_rsp_merge.v:121``: ``pick_any`` inverted as the condition of the
                ``pointer`` update
top    27       ``rtl/wcb_combine.v:244``: ``u_slice7.u_combine.search_step[8]`` stuck at 0
                (register output)
top    90       ``rtl/wcb_race.v:590``: ``u_slice4.u_dir.d_valid`` stuck at 0 as the condition
                of the ``prev_snoop_oh`` update in ``u_slice4.u_race``
=====  =======  =============================================================================

2. Method
=========

Each mutant was applied by hand to a copy of ``rtl/`` in the build folder,
with a plusarg that selects one mutant per run, and the bench was built from
that copy with Verilator as ``tb/tb.mk`` builds it. Every run of
``tests/cases/wcb_tb_runs.txt`` was then made once for each mutant and once
with none. The copy follows the sign-off command's mutated netlist, which
shows which use of a condition is changed. For slice mutants 15 and 100 only
the term that gives one branch of the ``if`` chain priority over the next is
changed, not the branch itself. A first copy that changed the whole branch
was caught by the old bench in the races and backpressure runs, which is why
the netlist was read.

The mutated copy is not committed. The design was not changed for any
mutant.

3. Effects and tests
====================

The effect of each mutant at the ports, and the test that now catches it, are
listed below.

=====  =====  ===============================================  ==========================================
Level  No.    Effect at the ports                              Test
=====  =====  ===============================================  ==========================================
top    15     The column pointer of the host response merge    Backpressure run: after the hrsp stall
              moves only in cycles without a pick, so with     with 16 CMPs waiting in every slice, each
              ``hrsp_ready`` high it stops, and one column     column must send at least 6 of the first
              wins every cycle that it holds a response        32 responses
top    27     The oldest-group search of slice 7 never         Races run, case ``group_table``: the
              finishes, so a full group table drains nothing   slice's first put must start within 255
              until a group reaches ``AGE_LIMIT``              cycles (``AGE_LIMIT``) of the handshake
                                                               of the first of 32 blocks
top    90     In slice 4 a decision right behind one that      Races run, case ``crossings``: CX-2 and
              opened a snoop entry for the same line does      CX-3 of the protocol models, which ran
              not see that entry. A ``SNOOP`` behind a         in slice 0 only, now run in every slice
              victim recall gets its ``CMP`` at once instead
              of parking until the recall's ``SNP_RSP``
slice  15     None (section 4)                                 none
slice  97     None (section 4)                                 none
slice  100    None (section 4)                                 none
=====  =====  ===============================================  ==========================================

Top mutant 15 escaped the existing round-robin case of the backpressure run
because ``hrsp_ready`` was random there. The mutated pointer moves in every
cycle with ``hrsp_ready`` low, which kept the turns nearly fair, and the case
only bounded a probe's wait at 200 cycles. The new check rests on the
round-robin choice over the columns (Denebola-WCB Specification, section
6.5), with slices 2k and 2k+1 in column k as the existing case takes them.

Top mutant 27 escaped the ``group_table`` case because that case counted its
120-cycle window from the handshake of the 33rd block, which itself waited
for the age-limit drain. The new check counts from the first block, and no
group can drain for age within 255 cycles of its only line, so a put before
then can only come from the drain for a new group (Denebola-WCB Interface
Definition, section 4.3).

Top mutant 90 escaped because the counterexamples ran in slice 0 only. The
same mutation placed in slice 0 of the copy was caught by the old bench's
CX-3, which confirms that only the slice was missing.

4. Known survivors
==================

The three slice mutants change state inside the combining group table, but
no value that reaches a port or a register. Each was simulated over all 11
runs with a monitor in the mutated copy that compares the mutated state
with the original wherever it is read. No monitor fired, and all runs passed.

Slice mutant 15. The mutated term is the priority of the open branch over the
transfer branch in the update of ``mask[12]``. It changes the result only in
a cycle in which group 12 both opens and has a run transferred. A transfer
acts on the group that the put builder is splitting, which stays closed from
its drain until the put builder frees it on the read of its last beat, and
that read follows its last transfer by at least the grant's round trip. A
free group is never being split, so the two never meet. In the races run
group 12 opened up to 15 times and was transferred up to 18 times per slice,
never in the same cycle.

Slice mutant 100. The transfer branch of ``tag_valid[15]`` then acts only
when group 15 is joined and transferred in the same cycle, which never
happens (a join needs an open group, a transfer a closed one). The tag-valid
bits of lines already transferred therefore stay set until the group opens
again, and the open rewrites all four bits. Nothing reads them in between.
The put builder loads ``tag_valid`` once, when the group reaches the head of
the drain queue and before its first transfer. The supersede match and the
tag clock enable use it only for an open group. In the races run the
mutated bits differed from the original in up to 36,999 cycles per slice,
and never at a load or while group 15 was open with a line staged.

Slice mutant 97. The tag register of group 9, line 3 is also written by
staged ``EVICT`` messages of line 3 that go to other groups, but only while
its tag-valid bit is clear, because the enable keeps that term. The bit is
set only by an open or a join of group 9 with an ``EVICT`` of line 3, in a
cycle in which the original enable writes the same tag. A tag is used only
for a line whose tag-valid bit is set (the put entry takes the group's
tag-valid bits under the run's mask, and the ``CMP`` generator walks those
bits), so every tag that is used equals the original. The register differed
from the original in up to 33,064 cycles per run, and never at a load of
group 9 with the bit set. The extra writes cost only clock power.

5. Runs
=======

The commands below were run in the build folder on commit 527a653 and its
mutated copy. The cycle count of the races run rose from 42,375 to 47,125
with the new case. The backpressure run kept its 22,645 cycles.

==============================================  =======================================
Command                                         Result
==============================================  =======================================
``make TB_JOBS=3 bench-verilator``              11 of 11 runs pass, workload 1000 lines
                                                and 1000 put beats per 1,000 cycles,
                                                snoop latency 9 cycles
``make TB_JOBS=3 bench-slots``                  11 of 11 runs pass, with the checker at
                                                the slice response pins
``make TB_JOBS=3 bench-four-state``             11 of 11 runs pass in the four-state
                                                simulator
Mutated copy, 11 runs, no mutant                11 of 11 pass
Mutated copy, 11 runs, each of the 6 mutants    top 15, 27 and 90 fail one run each,
                                                slice 15, 97 and 100 pass all 11
==============================================  =======================================

The key lines of the failing runs are given below.

=====  ===============  ============================================================================
No.    Run              Line
=====  ===============  ============================================================================
15     backpressure     ``NOTE first 32 responses after the hrsp stall by column: 21 10 0 1``,
                        with no mutant ``8 8 8 8``
27     races            ``ERROR cycle 36377: slice 7: first put 274 cycles after the first line``,
                        with no mutant 43 cycles
90     races            ``ERROR cycle 3849: unexpected CMP(recall) line 0000000010 tag 0053``
=====  ===============  ============================================================================

The verdicts before and after the new tests are given below. The old column
is the hand-applied copy with the bench of commit b3fb82a.

=====  =====  ===========  ===========
Level  No.    Old bench    New bench
=====  =====  ===========  ===========
top    15     survived     caught
top    27     survived     caught
top    90     survived     caught
slice  15     survived     survived
slice  97     survived     survived
slice  100    survived     survived
=====  =====  ===========  ===========

6. Sign-off function runs
=========================

The bench, coverage and mutants checks of both levels were run on the same
commit, one level at a time, from the sources alone:

.. code-block:: text

   signoff run signoff/wcb_slice.toml --only bench,coverage,mutants -j 3 --out build/so_mut_slice
   signoff run signoff/wcb_top.toml --only bench,coverage,mutants -j 3 --out build/so_mut_top

Both ended ``SIGNOFF PARTIAL`` with the three checks passed, and the bench
check took 184 s and 234 s. A run with ``--only lock,design`` passed the
design check on both levels, and its lock check had no locked copy to compare
in this working copy. The draw was the same as in run 14, and the results
are compared with run 14 below.

==========  ==============  ============  ===================  ===================
Level       Check           Run 14        This run             Survivors now
==========  ==============  ============  ===================  ===================
wcb_slice   mutants, all    29 of 30      29 of 30             15
wcb_slice   mutants,        18 of 20      18 of 20             97, 100
            control
wcb_slice   lines           98.819%       98.819%
wcb_slice   branches        98.663%       98.663%
wcb_top     mutants, all    28 of 30      30 of 30             none
wcb_top     mutants,        19 of 20      20 of 20             none
            control
wcb_top     lines           99.108%       99.108%
wcb_top     branches        98.783%       98.783%
==========  ==============  ============  ===================  ===================

The top's report names the catching run of each former survivor:

.. code-block:: text

   15,all,caught,test=backpressure,"rtl/wcb_rsp_merge.v:121: u_rsp_merge.pick_any inverted ..."
   27,all,caught,test=races,"rtl/wcb_combine.v:244: u_slice7.u_combine.search_step[8] stuck at 0 ..."
   90,control,caught,test=races,"rtl/wcb_race.v:590: u_slice4.u_dir.d_valid stuck at 0 ..."

The sign-off command did not replace the three slice survivors by proof. The
reasons of section 4 rest on the design's structure and on the monitors'
simulation, not on a formal proof.

7. Not run
==========

The gate-level bench (gatesim) and the rest of sign-off were not run, because
the tests change only the testbench. No other seed of the random runs was
tried. The throughput runs (``make throughput``) were not repeated, because
the workload and streams runs are unchanged.
