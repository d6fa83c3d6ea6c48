.. ============================================================================
.. 2026-12-21-clock-tree-attempts.rst : core clock tree against its targets
.. ============================================================================

==============================================
Run 7: three attempts at the core clock tree
==============================================

1. Cause
========

The core tree misses its 3.0 ns insertion target. On the routed trial
(run 6, extracted, slow corner) the deepest sink was reached as follows in
slow mode::

  clk_core port, port buffer                              0.196
  three buffers of the raw core clock, divider clock pin  0.646
  divider clock to output, sg13g2_buf_2, two buffers      1.498
  clock gate, OR gate, test mux (tree root)               2.163
  six buffers to the CFAR window gate                     3.153
  clock gate and five buffers to the flop                 4.356

The tree builder separates the 134 clock gates from the 3,578 ungated
flops, builds a binary H-tree for the gates (depth 5 to 6) and another for
each gated net (up to 5 levels for 416 sinks), and pads the ungated flops to
match. With the kit's fanout limit of 8, an ideal tree would need about four
levels above the gates and three below the largest gate.

2. Attempts
===========

Each attempt rebuilt the tree alone from the same placement and was
measured by ``scripts/clock_report.tcl`` at the slow corner with placement
estimates.

====  ===============================================  ==========  ==========  ==========
Try   Change                                           Fast (ns)   Slow (ns)   Skew (ns)
====  ===============================================  ==========  ==========  ==========
A     raw and divided core clocks taken off the tree,  3.411       3.934       0.581
      divider driven from the port buffer, divider
      buffer sg13g2_buf_8
B     A, buffer distance 400 um, cluster diameter      3.338       3.860       0.922
      100 um
C     B with balanced levels                           3.338       3.860       0.922
D     A, gates clustered by 8 within 150 um            3.289       3.835       0.542
E     D with two levels of sink clustering             3.289       3.835       0.597
====  ===============================================  ==========  ==========  ==========

Only A changes the structure. B to E left the tree builder's depths as they
were (gates 5 to 6 levels, registers 10 to 11) and moved the insertion by
less than 0.1 ns, B and C at the cost of skew. A was kept. On the routed
database of run 9 it gives the following (extracted, slow corner).

=======  ==========  ======  ======  =======
Mode     Domain      Root    Max     Skew
=======  ==========  ======  ======  =======
fast     core        1.065   3.183   0.637
slow     core        1.542   3.660   0.637
shift    core        0.875   2.993   0.637
fast     sample      1.994   3.079   0.309
fast     fabric      1.230   2.598   0.497
=======  ==========  ======  ======  =======

Against run 6 the slow-mode core insertion fell from 4.36 to 3.66 ns and
the fast-mode one from 3.38 to 3.18 ns, still over 3.0 ns, and the core skew
from 0.71 to 0.64 ns, still over 0.6 ns. The sample tree of run 9 missed
2.7 ns because its test mux had been placed across ``u_fifo_wide`` from the
OR gate, and the OR gate's output detoured about 900 um; the repair stage
now moves the mux and the tree's first buffer back beside the OR gate.

3. What is left
===============

The core targets need a tree whose levels use the fanout of 8, with the
clock gates high in it and their groups no deeper than three levels. That
is a hand-built trunk (clusters by location, buffers placed by script, the
tree builder only for the leaf nets), which was not attempted. The miss
stays listed in ``signoff/pending`` under ``clock_tree_targets``.
