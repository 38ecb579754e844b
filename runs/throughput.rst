.. ============================================================================
.. throughput.rst  Throughput runs outside sign-off
.. ============================================================================

==========================
Run 4: Throughput runs
==========================

1. Run
======

``make throughput`` on the RTL and testbench of commit f39f932. It runs
two and three eviction streams 4 KB apart, interleaved line by line (the
design review's finding DR-1), and the 8,192-line sustained workload with
``COMBINE_GROUPS`` at 24 and at 32 in copies of the RTL. Data and responses
are checked against the reference model in every run.

2. Result
=========

The rates measured over the steady part of each run are given below, in
lines or beats per 1,000 cycles.

======================  ==========  ==========  ======
Run                     Ingress     Put beats   Result
======================  ==========  ==========  ======
Two streams 4 KB apart  1000        n/a         pass
Three streams           1000        n/a         pass
Workload, 24 groups     1000        1000        pass
Workload, 32 groups     1000        1000        pass
======================  ==========  ==========  ======

Lines of two or three streams 4 KB apart fall in one slice in bursts of 8 or
12, and the 16-entry directory queue holds their directory work while the
data goes to combining at once, so the ingress does not stall. Throughput
holds across the accepted range of combining groups, which is why 24 groups
were chosen for size (run 1).

3. Put lengths against fabric latency
=====================================

The second design review (DR-17) asked up to what fabric latency 16 put
entries keep one beat per cycle when puts are short. These runs were made on
the RTL of commit 4d9e53c. The workload took two
plusargs for this, ``+put_lines`` (lines evicted from each block, so the put
length) and ``+fabric_latency`` (cycles from a put's first beat to its
completion). The limit of each length was found by bisection on runs of
4,096 lines, with a pass meaning at least 999 put beats per 1,000 cycles. The
runs at and just beyond each limit are given below.

==========  ==================  ==========  ==========  ======
Put length  Fabric latency      Ingress     Put beats   Result
==========  ==================  ==========  ==========  ======
One line    110 cycles          1000        1000        pass
One line    111 cycles          1000        991         fail
One line    120 cycles          973         930         fail
Two lines   237 cycles          1000        1000        pass
Two lines   238 cycles          1000        996         fail
Two lines   250 cycles          1000        954         fail
Four lines  489 cycles          1000        1000        pass
Four lines  490 cycles          1000        998         fail
Four lines  520 cycles          1000        946         fail
==========  ==================  ==========  ==========  ======

An entry's occupancy at the limit was read from a separate probe build that
logged each entry's request, first beat, completion and release (not part of
the project). From the request to the first beat at ``fput_*`` took 11
cycles in every put. From ``fcmp_valid`` to the release took 6 cycles for
one-line puts, 7 (up to 9) for two-line puts and 9 to 11 for full puts, and
the entry is free one cycle later. The occupancy thus came to 128, 256 and
512 cycles, which are the bounds of the specification, section 11.4.

The interface definition states 96, 224 and 480 cycles, which leave 14, 13
and 9 cycles of margin for ``CMP`` generation that waits on directory
decisions or response space. ``make throughput`` now also runs the
8,192-line workload with one-line puts at 96 cycles and with two-line puts at
224 cycles, beside the full-put runs at 480 cycles.

======================  ==========  ==========  ======
Run                     Ingress     Put beats   Result
======================  ==========  ==========  ======
One-line puts, 96       1000        1000        pass
Two-line puts, 224      1000        1000        pass
Workload, 24 groups     1000        1000        pass
Workload, 32 groups     1000        1000        pass
Two streams 4 KB apart  1000        n/a         pass
Three streams           1000        n/a         pass
======================  ==========  ==========  ======

The runs used pure eviction traffic. The margin for traffic that mixes
requests with evictions was not measured.
