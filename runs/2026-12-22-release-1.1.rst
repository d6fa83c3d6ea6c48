.. ============================================================================
.. 2026-12-22-release-1.1.rst : runs 24 and 25, clock tree and release 1.1
.. ============================================================================

==================================================
Runs 24 and 25: the core clock tree and release 1.1
==================================================

1. Cause
========

Release 1.0 (run 23) signed off at the release bars, but the project's
clock report failed on the core tree: 0.760 ns of skew against 0.6 ns, and
3.370 ns of insertion in fast mode against 3.0 ns. Run 17's tree had read
0.443 ns before the repair rounds put buffers in series under single
subtrees to mend slow clock edges.

The extracted tree of run 23 shows where the late sinks come from. The
latest core flop, ``u_phase.g_cordic[0].u_stage.out_y[9]_reg``, is reached
through three such buffers (``clkbuf_slew_*``, 0.55 ns together) and a delay
buffer at the top of the tree (0.19 ns), below a leaf buffer that drives 165
fF. The clock nets that needed the slow-edge buffers all belong to two
clock-gate subtrees of the phase unit whose flops sit above and below
``u_fifo_wide``. Their clusters mixed flops from both sides, so each net ran
around the macro's east end, and its extracted load was 2 to 3 times the
estimate. On the other 99% of the clock nets the extracted load (wire and
pins) was at most 1.14 times the estimate::

  clock nets 2,247, extracted over estimated load: median 0.93, 99th percentile 1.14
  worst: clknet_u_phase_g_cordic_0__u_stage_u_stage_gate_u_cell_1_645, 2.59

2. Changes
==========

Commits 5d9330c and ca38d99 change the clock-tree, repair and routing
scripts, and ab0a8cb the placement. The RTL is that of release 1.0.

* Clusters are cut along a macro before the count split wherever they have
  sinks above and below it, and a net that must still pass a macro is
  estimated with its route around the nearer end off the core's edge.
* Drivers are sized on 1.15 times the estimated load. A group over 0.40 pF
  is split at its level. A limit of 0.20 pF gave the core tree 8 levels
  instead of 6 in a trial on run 24's placement, 0.40 pF kept 6.
* A clock gate drives its subtree directly only below 20 fF (45 fF before),
  because ``sg13g2_slgcp_1`` is weak (its 8 loads in ``u_pairing`` read over
  0.20 ns of slew in run 23).
* Repeaters on a long clock branch are laid along an L whose north-south
  leg crosses no macro, or around the macro's nearer passable end
  (commit ca38d99).
* Clock nets route on Metal3 to Metal5 (commit ca38d99). Metal2 has four
  times the resistance of Metal4.
* The repair rounds mend a slow clock edge with a larger driver, or with a
  copy of a driver on the same input net, never with a cell in series. A
  driver fed by a clock gate gets no copy (commit ca38d99).
* The skew below the test muxes is written at the clock-tree stage, at
  global route and at the start of each repair round, and a round fails if
  the round before it let a domain's skew grow by more than 10 ps.
* The clock port buffers and the core chain buffer are inverter pairs, and
  the muxes' OR cells and the sample test mux have a smaller drive, for an
  even duty cycle (``flow/clock_duty.tcl``).
* Reset and scan-enable nets are built as clustered trees at placement, and
  every buffer that placement repair inserts is stepped up in size until its
  output slew is under 0.2 ns (commit ab0a8cb).

3. Run 24
=========

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 5d9330c with an empty build folder, started at 04:03:02. The routed
database was written at 04:43, the first repair round ended at 04:51, and
the second round stopped at 04:52.

The table gives the skew below the test muxes (late arrivals, slow corner)
at each stage.

===========================  =========  =========  =========  ======================
Stage                        Core (ns)  Sample     Fabric     Core sinks (ns)
===========================  =========  =========  =========  ======================
clock tree, estimate         0.316      0.150      0.315      2.853 to 3.169
global route                 0.518      0.162      0.298      2.792 to 3.310
routed, extracted            0.641      0.180      0.324      2.672 to 3.314
after the first round        1.500      0.176      0.195      2.683 to 4.182
===========================  =========  =========  =========  ======================

Placement with the reset trees and sized buffers, and the tree's own repair,
left fast-mode setup at +0.525 ns at the clock-tree stage (run 23: +0.077
ns) and +0.358 ns at global route (+0.034 ns).

At global route the latest core sinks were still in ``u_phase``. The path to
``u_phase.cordic_y[267]_reg`` passed a delay buffer at the top of the tree
(0.22 ns), two repeaters, and ``clkbuf_repeat_1938`` at (390, 911) driving
``clkbuf_core_5_1768`` at (358, 559), on the other side of ``u_fifo_wide``.
The repeaters had been laid on an L straight across the macro, so the
routed net ran about 1,000 um around its east end. The first round took 11
delay buffers out and gave three slow edges a driver copy, two of them on
the output of a clock gate. A copy on a gate's output doubles the load of
the weak gate, and the second round read::

  clock_tree: eco: core skew 1.500 ns (sinks 2.683 to 4.182 ns), goal 0.45 ns
  Error: eco.tcl, 148 clock_tree: eco: skew grew past the stage before it: core 1.500 ns after 0.641 ns

The check stopped the run, as it is meant to. Commit ca38d99 lays the
repeaters around macros, moves clock wires off Metal2 and gives no copy to a
driver fed by a clock gate. On run 24's placement its tree read 0.363 ns of
core skew at the clock-tree stage and 0.367 ns at global route (latest sink
3.193 ns), against 0.316 and 0.518 ns with commit 5d9330c. Two variants
gave a clock gate's top loads a buffer on each side, one wherever the top
load was heavy and one only where the loads straddled a macro. Both made
the core tree 7 levels deep (the first read its latest sink 0.6 ns later at
the clock-tree stage), and neither was kept.

4. Runs 25 and 26
=================

Run 25 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ca38d99, started at 04:58:55. The routed database was
written at 05:34. Its tree was the best so far at every stage before the
repair rounds:

===========================  =========  =========  =========  ======================
Stage                        Core (ns)  Sample     Fabric     Core sinks (ns)
===========================  =========  =========  =========  ======================
clock tree, estimate         0.363      0.255      0.315      2.880 to 3.243
global route                 0.367      0.272      0.308      2.826 to 3.193
routed, extracted            0.419      0.292      0.323      2.677 to 3.096
after the first round        0.459      0.300      0.195      2.832 to 3.291
===========================  =========  =========  =========  ======================

Fast-mode setup at the slow corner was +0.403 ns at global route before its
repair. The first round took 10 delay buffers out of the fabric tree, found
no slow clock edge, and split one net over the fanout limit: the core root
net, to which the global route's antenna repair had added a diode as a
ninth load. The copy of the root buffer stood at its loads' centre, 170 um
from the test mux, and every core sink became 0.16 to 0.20 ns later. The
second round stopped on its check::

  Error: eco.tcl, 148 clock_tree: eco: skew grew past the stage before it: core 0.459 ns after 0.419 ns

Run 26 continued run 25's build folder at commit 21a26fb, which puts such a
copy beside its driver; the stages up to routing were kept. The first round
made the same split, the core sinks moved by 40 to 54 ps (2.717 to
3.150 ns), and the second round stopped again, at 0.433 ns against
0.419 ns. Commit b3bcc60 makes the split in the route stage, after the
global route's antenna repair and before detailed routing, so the routed
tree whose skew the rounds are held to already has it.
