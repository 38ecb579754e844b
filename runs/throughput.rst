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
