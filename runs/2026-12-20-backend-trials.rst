.. ============================================================================
.. 2026-12-20-backend-trials.rst : first clock tree and routing trials
.. ============================================================================

=============================================
Runs 4 and 5: first clock tree and routing
=============================================

1. Runs
=======

The back-end stages (``flow/cts.tcl``, ``flow/mode_repair.tcl``,
``flow/route.tcl``, ``make cts route``, 8 threads) ran twice in a scratch
build folder. Run 4 started from the placement of commit dbb64f0, before the
RTL pipelining. Run 5 started from the placement of commit a4e813c and
reached the end of the clock-tree stage when this record was written. Neither
run produced a GDS, so neither has a sign-off run.

2. Clock tree
=============

The tree is built once for all modes. Setup is repaired in fast mode, then
hold in every mode, each in a session of its own. The clock report of run 4
(``scripts/clock_report.tcl``, slow corner, placement estimate) misses the
core targets.

=======  ===============  =======  =======  =======  ======  =======
Mode     Core clock       Root     Min      Max      Skew    Target
=======  ===============  =======  =======  =======  ======  =======
fast     clk_core         1.613    3.137    3.767    0.630   3.00
slow     clk_core_div2    2.440    3.964    4.594    0.630   3.00
=======  ===============  =======  =======  =======  ======  =======

The sample tree (126 flops, 2 macros) reached 2.08 ns and the fabric tree
(469 flops) 2.51 ns, both within 2.7 ns and 0.6 ns of skew. The core root
chain alone takes 1.6 ns in fast mode and 2.4 ns in slow mode, against the
plan's 1.1 ns, so the tree below it has too little of the 3.0 ns.

The slack after the tree stage of run 5 is given below.

=======  ================  ================  ===============
Mode     Setup slow (ns)   Setup fast (ns)   Hold (ns)
=======  ================  ================  ===============
fast     -0.033            +3.137            +0.076
slow     +0.137            +3.709            +0.080
shift    -1.137            +3.188            +0.080
capture  -1.137            +3.188            +0.080
=======  ================  ================  ===============

The shift and capture misses are the bound from the reset ports to the
clock structure's release synchronizers on raw clocks (19.72 ns against 19.0
ns, of which 12 ns is the tester's input delay), for example::

  u_clocks.u_core_mux.u_enable_sync_a.sync_stage1_reg/RESET_B   18.58   19.72   -1.14 (VIOLATED)

3. Routing
==========

Run 4 routed globally with no overflow (usage 45% on Metal1, 51% on Metal2,
47% on Metal3, 15% on Metal4, 12% on Metal5, 5.87 m of wire). Antenna repair
took five rounds from 145 violations to none. Detailed routing took 52
minutes and ended with no violation in its report.

4. Open
=======

The core insertion delay and skew, the reset bound in shift and capture,
and a detailed route, GDS and sign-off run on the current placement.
