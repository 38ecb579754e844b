.. ============================================================================
.. runs.rst  Table of layout and sign-off runs
.. ============================================================================

==========
Run table
==========

Each run that decided something has a record in this folder. Figures are at
SS for setup and FF for hold, in ps, with the area in um2 of standard cells.

===  ==========  ===============  ======  =====  ======  ========  =====  ======  =======
Run  Level       Stage reached    WNS     TNS    Hold    Overflow  DRC    Area    Commit
===  ==========  ===============  ======  =====  ======  ========  =====  ======  =======
1    wcb_slice   synthesis        n/a     n/a    n/a     n/a       n/a    6,467   1d75012
1    wcb_top     synthesis        n/a     n/a    n/a     n/a       n/a    4,150   1d75012
2    wcb_slice   placement        +46.2   0      -17.1   n/a       n/a    7,763   5d80db7
2    wcb_top     global route     +21.6   0      -3.0    440       n/a    6,211   5d80db7
3    wcb_slice   sign-off         +8.0    0      -5.4    9         0      9,186   5c8de28
4    wcb_top     RTL simulation   n/a     n/a    n/a     n/a       n/a    n/a     f39f932
5    wcb_slice   sign-off         +3.6    0      +0.4    9         0      9,217   d4a3bd6
6    wcb_top     slack sign-off   -22.0   -93    +0.3    3,605     0      9,659   d4a3bd6
7    wcb_top     slack sign-off   -0.2    -0.2   +0.3    3,605     0      9,659   d4a3bd6
8    wcb_top     slack sign-off   +23.0   0      +0.2    3,605     0      9,672   d4a3bd6
9    wcb_top     route            +1.4    0      +8.4    not kept  0      9,389   75cb9ca
10   wcb_top     route            +53.8   0      +8.6    264       0      8,733   a7bf2b8
11   wcb_slice   hand-off         +0.2    0      +7.9    5         0      9,124   6dba129
11   wcb_top     hand-off         +75.5   0      +10.9   553       0      8,199   6dba129
12   wcb_slice   sign-off         +4.5    0      +7.5    5         0      9,124   2d30061
12   wcb_top     sign-off         +63.2   0      +9.8    491       2,169  8,236   2d30061
13   wcb_slice   timing sign-off  +5.0    0      +6.8    0         0      8,471   2944fdb
14   wcb_slice   sign-off         +5.0    0      +6.8    0         0      8,471   2b7b6b7
14   wcb_top     sign-off         +47.5   0      +8.4    717       0      8,408   2b7b6b7
15   wcb_slice   ECO sign-off     +7.2    0      +7.5    n/a       0      8,945   6f366e7
16   wcb_top     ECO sign-off     +29.0   0      +10.0   n/a       0      9,185   6f366e7
17   wcb_slice   release          +5.0    0      +6.8    0         0      8,471   b3fb82a
17   wcb_top     release          +47.5   0      +8.4    717       0      8,408   b3fb82a
17   wcb_slice   release, update  +7.2    0      +7.5    n/a       0      8,945   b3fb82a
17   wcb_top     release, update  +29.0   0      +10.0   n/a       0      9,185   b3fb82a
18   wcb_slice   release          +14.4   0      +6.6    4         0      8,134   9ca6003
18   wcb_top     release          +78.4   0      +6.2    275       0      7,234   9ca6003
18   wcb_slice   release, update  +25.0   0      +7.3    n/a       0      8,618   9ca6003
18   wcb_top     release, update  +50.9   0      +6.4    n/a       0      7,779   9ca6003
19   wcb_slice   sign-off, fail   +15.5   0      +6.1    not kept  0      8,198   900dae7
19   wcb_top     sign-off, fail   +94.3   0      +6.6    not kept  0      6,973   900dae7
19   wcb_slice   update, fail     +10.1   0      +6.8    n/a       0      8,748   900dae7
19   wcb_top     update, fail     +51.6   0      +4.3    n/a       0      7,533   900dae7
20   wcb_slice   release          +24.2   0      +5.9    5         0      8,143   17e49e5
20   wcb_top     release          +69.1   0      +6.5    1,428     0      7,000   17e49e5
20   wcb_slice   release, update  +15.7   0      +6.6    n/a       0      8,653   17e49e5
20   wcb_top     release, update  +30.5   0      +6.5    n/a       0      7,554   17e49e5
21   wcb_slice   release          +24.7   0      +5.9    5         0      8,144   6ffc270
21   wcb_top     release          +67.3   0      +6.7    1,358     0      6,887   6ffc270
21   wcb_slice   release, update  +19.3   0      +6.1    n/a       0      8,660   6ffc270
21   wcb_top     release, update  +29.3   0      +7.1    n/a       0      7,482   6ffc270
===  ==========  ===============  ======  =====  ======  ========  =====  ======  =======

Runs 19 to 21 are release 1.2, which rebuilds both levels from the RTL
with the mended group table (record "Release 1.2 (runs 19 to 21)"). Run 19
failed the sign-off of both slice levels, on a port left without a buffer
and, after the update, on clock slew, and of both tops on ``levels``; its
global-route overflow was not kept. Run 20, after the mends, signs off all four levels;
the project's own target on the slice's port windows is missed on one path.
Run 21, with a stronger port buffer on that output, signs off all four
levels and passes every own check; it is the signed-off release 1.2.

Run 18 is release 1.1, ``make signoff`` from a clean checkout (record
"Release 1.1 (run 18)"). Its ``wcb_top`` and ``wcb_slice`` rows are
signed off before the update and ``wcb_slice_eco`` after it; the sign-off
of ``wcb_top_eco`` failed one goal of the project's configuration
(``cells_removed``), every other check passing. The builds A to E that led
to it were judged by partial sign-off runs and are recorded in the record
"Release 1.1 recovery", section 4, not in this table.
