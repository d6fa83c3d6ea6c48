.. ============================================================================
.. README.rst : table of runs
.. ============================================================================

==================
Margilan-RVE runs
==================

Each run that decided something has a record in this folder. The table below
lists them in order, with timing at the slow corner (setup) and fast corner
(hold). A dash means that the run did not reach the stage that gives the
figure.

===  ==========  ===========  ==========  ===========  =========  ========  =====  ==========  ============================
Run  Commit      Stage        WNS (ns)    TNS (ns)     Hold (ns)  Overflow  DRC    Area (mm2)  Record
===  ==========  ===========  ==========  ===========  =========  ========  =====  ==========  ============================
1    fce5f85     synthesis    ..          ..           ..         ..        ..     1.33        2026-12-20-first-synthesis
2    dbb64f0     placement    -5.81       -846.8       ..         ..        ..     1.89        2026-12-20-placement
3    a4e813c     placement    -0.00       -0.01        ..         ..        ..     1.93        2026-12-20-placement
4    dbb64f0     route        ..          ..           ..         0         0      ..          2026-12-20-backend-trials
5    a4e813c     clock tree   -0.033      -0.033       +0.076     ..        ..     ..          2026-12-20-backend-trials
6    df34f6b     sign-off     -1.898      -36.4        +0.009     0         422    2.20        2026-12-21-first-signoff
7    24c2c9f     clock tree   ..          ..           ..         ..        ..     ..          2026-12-21-clock-tree-attempts
8    b44ed7d     repair       -1.25       ..           ..         ..        ..     ..          2026-12-21-south-floorplan
9    b44ed7d     sign-off     -0.051      -0.058       -0.020     0         ..     2.20        2026-12-21-south-floorplan
10   8eb8642     sign-off     +0.045      0            -0.017     0         0      2.20        2026-12-21-south-floorplan
11   0168c46     synthesis    ..          ..           ..         ..        ..     1.23        2026-12-21-clean-signoff
12   dad98c3     repair       +0.066      ..           +0.052     ..        ..     ..          2026-12-21-clean-signoff
13   dad98c3     sign-off     +0.086      0            +0.071     0         ..     2.22        2026-12-21-clean-signoff
14   591e147     sign-off     +0.039      0            +0.063     0         ..     2.22        2026-12-21-clean-signoff
15   24cfbfe     route        +0.030      0            +0.013     0         ..     2.12        2026-12-21-designed-clock-tree
16   a63ac47     sign-off     +0.156      0            -0.054     0         ..     2.11        2026-12-21-designed-clock-tree
17   a63ac47     sign-off     +0.156      0            +0.008     0         ..     2.11        2026-12-21-designed-clock-tree
18   a216790     sign-off     +0.147      0            +0.010     0         0      2.11        2026-12-21-designed-clock-tree
19   ce3daf5     route        +0.034      0            +0.049     0         ..     2.11        2026-12-21-release-run
20   9079c6d     sign-off     ..          ..           -0.073     0         ..     ..          2026-12-21-release-run
21   f9a5961     sign-off     +0.133      0            +0.045     0         ..     ..          2026-12-21-release-run
22   3d5e66e     sign-off     +0.044      0            +0.033     0         ..     ..          2026-12-21-release-run
23   3d5e66e     sign-off     +0.044      0            +0.033     0         0      2.11        2026-12-21-release-run
24   5d9330c     repair       ..          ..           ..         0         ..     ..          2026-12-22-release-1.1
25   ca38d99     repair       ..          ..           ..         0         ..     ..          2026-12-22-release-1.1
26   21a26fb     repair       ..          ..           ..         0         ..     ..          2026-12-22-release-1.1
27   b3bcc60     route        ..          ..           ..         ..        ..     ..          2026-12-22-release-1.1
28   d3fabfd     sign-off     +0.382      0            +0.080     0         0      2.13        2026-12-22-release-1.1
29   d3fabfd     GDS          ..          ..           ..         0         ..     2.13        2026-12-22-release-1.1
30   d3fabfd     sign-off     +0.382      0            +0.080     0         0      2.13        2026-12-22-release-1.1
31   3823b1c*    clock tree   ..          ..           ..         ..        ..     ..          2026-12-22-release-1.2
32   3823b1c*    clock tree   ..          ..           ..         ..        ..     ..          2026-12-22-release-1.2
33   3823b1c*    clock tree   ..          ..           ..         ..        ..     ..          2026-12-22-release-1.2
34   3823b1c*    clock tree   ..          ..           ..         ..        ..     ..          2026-12-22-release-1.2
35   3823b1c*    clock tree   ..          ..           ..         ..        ..     ..          2026-12-22-release-1.2
36   db7c83d*    clock tree   ..          ..           ..         ..        ..     ..          2026-12-22-release-1.2
37   db7c83d*    clock tree   ..          ..           ..         ..        ..     ..          2026-12-22-release-1.2
38   db7c83d*    clock tree   ..          ..           ..         ..        ..     ..          2026-12-22-release-1.2
39   db7c83d*    clock tree   ..          ..           ..         ..        ..     ..          2026-12-22-release-1.2
40   89d46a1     sign-off     +0.456      0            -0.042     0         0      2.12        2026-12-22-release-1.2
41   c0b407a     sign-off     +0.288      0            +0.053     0         ..     2.13        2026-12-23-release-1.3
42   aa7f586     sign-off     +0.288      0            +0.053     0         0      2.13        2026-12-23-release-1.3
43   fe22369     GDS          ..          ..           ..         0         ..     2.13        2026-12-23-release-1.3
44   bb10999     sign-off     +0.549      0            +0.053     0         0      2.13        2026-12-23-release-1.3
===  ==========  ===========  ==========  ===========  =========  ========  =====  ==========  ============================

Area is standard cells and macros. Run 1 gives synthesized area at
``PEAKS`` = 16 before scan; runs 2 and 3 give placed area with scan flops,
before the clock tree; runs 6 and 9 give the routed area without fill.
Timing of runs 6 and 9 is sign-off's (extracted, fast mode for setup at the
slow corner, the worst mode for hold at the fast corner); run 8 gives the
repair stage's own estimate after sizing. Run 6 is the first routed trial,
run 7 the clock tree attempts, run 8 the first repair trial, run 9 the new
floorplan with one repair round, and run 10 the second repair round on run
9's database. The sign-off run of run 9 was stopped during DRC, once run 10
superseded it. Run 11 gives the synthesized area of the register-keeping
netlist (RTL comparison only), run 12 a third repair round on run 10's
database (sign-off's slack, clocks and electrical checks only), run 13
``make signoff`` from a fresh clone, and run 14 a third repair round on run
13's database with the whole sign-off run; runs 13 and 14 give the routed
area of cells and macros from the final database. Run 15 is ``make signoff``
with the designed clock tree, stopped at the repair stage by net names that
the SPEF could not carry (timing of its global route), run 16 the same
from a fresh clone of the corrected commit with one repair round, run 17 a
second repair round on run 16's database, and run 18 a third round on run
17's that only buffers slow clock edges. The sign-off runs of runs 16 and
17 were stopped before DRC had finished. Run 19 is ``make signoff`` from a
fresh clone of commit ce3daf5, stopped in the first repair round (timing
of its global route). Runs 20 to 22 continue run 19's routed database with
the repair rounds of later commits, and give sign-off's slack without DRC
(run 20 stopped during DRC, runs 21 and 22 ran only slack, electrical and
clocks). Run 23 is ``make signoff`` from a clean checkout of commit 3d5e66e,
the release run of release 1.0. Runs 24 to 26 are ``make signoff`` from
clean checkouts of the release 1.1 clock-tree commits, each stopped by the
repair round's skew check, run 27 a route stage that crashed, run 28 the
corrected route stage on run 25's placement with the whole sign-off run,
and run 29 a clean checkout of the same commit, built to GDS beside it
with byte-identical databases. Run 30 is ``make signoff`` from a clean
checkout of commit d3fabfd, the release run of release 1.1, whose figures
equal run 28's. Runs 31 to 39 are clock-tree trials of the release 1.2
clock block, judged at the clock-tree stage on uncommitted changes to the commits
marked with a star (runs 34, 35 and 37 stopped during balancing), and run 40 is
``make signoff`` from a clean checkout of commit 89d46a1, finished from its
first repair round, the release run of release 1.2. Run 41 is ``make
signoff`` from a clean checkout of commit c0b407a, stopped during sign-off's
DRC, and run 42 continues its build folder in a clean checkout of commit
aa7f586 with the slew stage. Run 43 is ``make signoff`` from a clean
checkout of commit fe22369, stopped at its GDS, and run 44 continues its
build folder in a clean checkout of commit bb10999 with the trim stage, the
release run of release 1.3. The DRC column counts sign-off's markers.

The hand-off views and their read-back were tried on three databases ahead of
the final one, as recorded in 2026-12-21-handoff-trial.
