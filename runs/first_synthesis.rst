.. ============================================================================
.. first_synthesis.rst  First synthesis of both levels and the group count
.. ============================================================================

=========================
Run 1: First synthesis
=========================

1. Run
======

Synthesis at the SS corner, LVT first for sequential cells, scan-ready flops
and registers kept, by ``make synth`` on the full-function RTL (flow settings
of commit 5d80db7, RTL of commit 1d75012 with ``COMBINE_GROUPS`` at 32
before the change). The figures below are the synthesis log's cell counts,
buffers and ties included.

2. Result
=========

The counts against the plan's estimates are given below.

=============================  =========  ==========  ===========  ==========
Level                          Cells      Registers   Estimate     Ceiling
=============================  =========  ==========  ===========  ==========
``wcb_slice``, 32 groups       38,450     15,141      26,000       52,000
``wcb_slice``, 24 groups       35,296     14,159      26,000       52,000
``wcb_top`` own cells          26,828     8,703       17,000       34,000
=============================  =========  ==========  ===========  ==========

3. Diagnosis
============

The kit's flip-flops have only an inverted output, so about one inverter
follows each register, which alone adds some 15,000 cells in a slice and
8,700 at the top. In the slice the per-line eviction tags of groups and put
entries, the two group compare arrays and the wide selects of the input
queue, group read and put entry read make up most of the rest. At the top the
48 event counters of ``wcb_regs`` and their incrementers account for about
11,400 cells, which confirms the design review's finding DR-10 that the top's
estimate was low.

4. Decision
===========

``COMBINE_GROUPS`` is set to 24, the value in the accepted range of 24 to 32
that comes nearest 26,000 cells per slice. The bench's throughput runs
(``make -f tb/tb.mk throughput``) measured 1000 lines and 1000 put beats per
1,000 cycles with the 8,192-line workload at both 24 and 32 groups, so
throughput holds across the range. Both levels stay under their ceilings.
