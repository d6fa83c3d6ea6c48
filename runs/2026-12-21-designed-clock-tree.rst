.. ============================================================================
.. 2026-12-21-designed-clock-tree.rst : designed clock trees, runs 15 to 18
.. ============================================================================

=========================================================
Runs 15 to 18: designed clock trees and the repair rounds
=========================================================

1. Cause
========

The tree builder gave the core tree 10 to 11 buffer levels and balanced the
134 gated branches coarsely, which left run 13 at 3.16 ns (fast mode) and
3.70 ns (slow mode) of insertion against 3.0 ns, and 0.612 ns of skew
against 0.6 ns. Its fanout-16 nets, far leaf buffers and slew misses were
mended after routing, in repair rounds that took about 2 h of the 3 h 41 min
to GDS.

2. Structure
============

``flow/clock_tree.tcl`` now builds every tree. The sinks below each driver
are cut by recursive bisection into clusters of at most 8, and each cluster
gets a buffer at its centre, sized for its estimated load. The buffers are
clustered again until the driver can take them. A clock gate joins the
level that matches the height of its own subtree, so every flop of a domain
is the same number of cells below its root, and the macro clock pins are
sinks of the leaf level. No clock wire runs longer than the repeater
distance. Delay buffers are then added ahead of subtrees whose sinks all
arrive early, level by level from the root, until the spread is within
0.3 ns. The level table of run 15's core tree (``scripts/clock_tree_picture.py``
on its clock tree stage's database)::

  Level  Cells  Fanout  Cells by kind
      1      1       7  1 buf_16
      2      7       1  2 buf_16, 5 buf_4
      3      7       7  4 buf_16, 3 buf_4
      4     13       7  4 buf_16, 9 buf_4
      5     31       8  11 buf_16, 20 buf_4
      6     52       8  7 buf_16, 42 buf_4, 3 slgcp_1
      7     73       8  27 buf_16, 30 buf_4, 5 buf_8, 11 slgcp_1
      8    133       8  31 buf_16, 14 buf_4, 5 buf_8, 83 slgcp_1
      9    198       8  96 buf_16, 33 buf_4, 49 buf_8, 20 slgcp_1
     10    789       8  131 buf_16, 317 buf_4, 336 buf_8, 5 slgcp_1
     11    758       8  23 buf_16, 336 buf_4, 399 buf_8
     12    167       8  1 buf_16, 95 buf_4, 71 buf_8

Levels count repeaters and delay buffers, so a flop sits six cluster levels
and up to three repeaters below the test mux. No clock net exceeds the
fanout of 8.

The insertion delay is bound by distance. From the ``clk_core`` pin on the
north edge to the furthest core flop the shortest route through any root
point is 3,045 um, and a balanced tree gives every flop the delay of that
route. In slow mode the divider's clock-to-output and its buffer add about
0.47 ns on top.

3. Attempts at the clock tree stage
===================================

Each attempt was built from the same placed database and measured by
``scripts/clock_report.tcl`` at the slow corner with placement estimates.
Attempts 1 and 2 differ in structure, not in tree-builder settings.

=======  ====================================================  ==========  ==========  ==========
Attempt  Change                                                Fast (ns)   Slow (ns)   Skew (ns)
=======  ====================================================  ==========  ==========  ==========
A        tree builder (run 7, for comparison)                  3.411       3.934       0.581
1        designed tree, root at the flops' centre, repeaters   3.416       3.959       0.306
         every 350 um (run 15)
2        root at the shortest port-to-flop route, balancing    3.207       3.675       0.297
         without overshoot, clock wires estimated on Metal3,
         repeaters every 500 um (run 16)
=======  ====================================================  ==========  ==========  ==========

Attempt 1 is measured with the kit's clock wire estimate (2.5 ohm/um),
attempt 2 with Metal3's. On the same tree (attempt 1) the Metal3 estimate
reads 3.435 ns, so attempt 2 gains about 0.23 ns. The global route of run
15 put the clock trunks about 80% on Metal3 to Metal5, which is why the
estimate and the repeater distance follow Metal3.

4. Run 15
=========

``make signoff THREADS=8`` in a fresh clone of commit 24cfbfe, started at
14:26:45 and restarted at 14:31:36 at the clock tree stage with
``SIGNOFF_FLAGS=--record``, because the new tree moves the recorded figures.
Synthesis, floorplan and placement took 4 min, the clock tree and the mode
repairs 11.5 min, and routing 49 min (global route and its repair 16 min,
detailed route 25 min with no violation, antenna passes 8 min). Global
routing had no overflow, and after its repair setup was +0.030 ns at the
slow corner and hold +0.013 ns at the fast corner.

The repair stage then stopped on its own extraction::

  [ERROR STA-1670] build/margilan_rve/route_rc_slow.spef line 93204, syntax error

The clock tree had named nets after bracketed gate names with their escape
characters (``clknet_u_resampler_g_divide\_9\__u_stage_...``), which the
SPEF cannot carry. The names are fixed (commit a63ac47) and run 15 ended
there. Its routed tree, measured on a copy with the names mended
(extracted, slow corner, before any repair round):

=======  ==========  ======  ======  ======  =======
Mode     Domain      Root    Min     Max     Skew
=======  ==========  ======  ======  ======  =======
fast     core        1.251   2.878   3.461   0.583
slow     core        1.800   3.426   4.010   0.583
shift    core        0.865   2.492   3.075   0.583
fast     sample      0.878   1.475   1.754   0.278
fast     fabric      1.002   2.058   2.263   0.205
=======  ==========  ======  ======  ======  =======

The routed arrivals of the core sinks spread from 2.878 ns to 3.461 ns, but
99% of them lie below 3.227 ns. The latest sinks (``u_phase.cordic_payload``
behind ``u_phase.u_entry_gate``) sit behind two delay buffers that the
balancing on estimates had added, and a gated subtree whose first buffer
drives 0.38 pF. Against the estimate, routed arrivals came 0.20 ns earlier
on average and up to 0.18 ns later on a few subtrees. The repair stage now
takes such delay buffers out on extracted parasitics (commit 00f76ca); in a
trial on this database, without rerouting, the core sinks then spread from
2.878 ns to 3.344 ns.

5. Run 16
=========

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit a63ac47 (attempt 2), started at 15:39:53, while CI and the hand-off
and simulation trials shared the machine. Stage times:

========================================  ==========  ==========
Stage                                     Run 13      Run 16
========================================  ==========  ==========
synthesis, floorplan, placement           7.5 min     4.5 min
clock tree and mode repairs               9 min       11.5 min
routing                                   1 h 46 min  58 min
repair rounds on the routed database      1 h 39 min  22 min
GDS                                       1 min       0.5 min
to GDS                                    3 h 41 min  1 h 37 min
========================================  ==========  ==========

One repair round sufficed for every check but hold. It still split 24
clock nets over its fanout count, because the diodes at the macro clock
pins count as loads there (sign-off counts them as capacitance only), and
it moved 86 leaf buffers that legalization had put over 60 um from their
nearest sink. The routed tree before the repair round (extracted, slow
corner, ``scripts/clock_report.tcl``):

=======  ==========  ======  ======  ======  =======
Mode     Domain      Root    Min     Max     Skew
=======  ==========  ======  ======  ======  =======
fast     core        1.166   2.578   3.135   0.557
slow     core        1.660   3.072   3.629   0.557
shift    core        0.742   2.153   2.711   0.557
fast     sample      0.881   1.496   1.643   0.147
fast     fabric      0.656   1.699   1.941   0.243
=======  ==========  ======  ======  ======  =======

At the slow corner with sign-off's 1.12 wire factor, 99% of the core sinks
arrive between 2.71 and 3.02 ns in fast mode. The latest 0.1% are flops of
``u_phase.g_cordic[0].u_stage``, whose gated subtree's second-level net is
routed around ``u_fifo_wide``: its far leaf buffer saw 0.36 ns of input
slew and 0.43 ns of delay.

The sign-off command ran until these checks had reported, and was then
stopped so that run 17 had the machine; drc, lvs, ir, mutants and rtl did
not run on run 16. Worst slack per mode and corner (``timing/*/*.rpt``)::

  mode     setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
  fast     +0.156      +2.859     +4.316      +0.055     -0.020    -0.054
  slow     +0.986      +3.230     +4.456      +0.055     -0.020    -0.054
  shift    +0.244      +2.949     +4.469      +0.162     +0.067    +0.008
  capture  +0.244      +2.949     +4.469      +0.163     +0.067    +0.008

* slack FAIL: hold -0.054 ns at the fast corner in fast and slow mode,
  ``u_sample_fifo.read_pointer[0]_reg/Q`` to ``u_fifo_wide`` ``B_ADDR[0]``,
  6 endpoints. The repair round had split the macro's leaf clock net and so
  delayed the macro clock after the extraction it timed against.
* clocks OPEN: four flops of ``u_phase.g_cordic[0].u_stage`` at up to
  176.47 ps of clock slew at typical against 150 ps
  (``out_y[9]_reg/CLK``), behind the net above.
* electrical: no driver over its limit; the scan-out gates now sit at their
  ports and the nets from the chain ends are buffered at placement. The
  check failed only on the stale pending row.
* passed: design, size, bench (19 runs), placement, structure, antenna,
  grid, coverage, equiv, crossings, parasitics, corners, macros, power,
  routing, gatesim (24 of 24), exceptions, constrained, sdc.

6. Run 17
=========

A second repair round on run 16's database: a fresh clone of commit
a63ac47 with run 16's build folder up to the first round, and
``make -o build/margilan_rve/eco.odb signoff THREADS=8 FINISH_STAGE=eco2
SIGNOFF_FLAGS=--record``, started at 17:27:12. The clone's ``signoff/pending``
was replaced by that of commit 2774eb3 ahead of the sign-off command, since
run 16 had shown the electrical row stale.

The second round read, before its repair, exactly what sign-off had read
on run 16 (setup +0.156 ns, hold -0.054 ns), repaired the hold misses at
the macro input and rerouted 382 nets in 11.5 min. Sign-off (the command's
``timing/*/*.rpt``), worst slack per mode and corner, TNS 0 in every one::

  mode     setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
  fast     +0.156      +2.859     +4.316      +0.199     +0.153    +0.076
  slow     +1.007      +3.242     +4.464      +0.199     +0.153    +0.076
  shift    +0.244      +2.949     +4.469      +0.162     +0.067    +0.008
  capture  +0.244      +2.949     +4.469      +0.162     +0.067    +0.008

The final tree (``scripts/clock_report.tcl``, extracted, slow corner):

=======  ==========  ======  ======  ======  =======  ======
Mode     Domain      Root    Min     Max     Skew     Lead
=======  ==========  ======  ======  ======  =======  ======
fast     core        1.167   2.706   3.148   0.443    0.000
slow     core        1.661   3.200   3.642   0.443    0.000
shift    core        0.803   2.342   2.785   0.443    0.000
capture  core        0.803   2.342   2.785   0.443    0.000
fast     sample      0.887   1.501   1.645   0.143    0.056
slow     sample      0.891   1.505   1.648   0.143    0.056
shift    sample      1.053   1.667   1.810   0.143    0.056
fast     fabric      0.665   1.725   2.042   0.317    0.000
shift    fabric      0.628   1.688   2.005   0.317    0.000
=======  ==========  ======  ======  ======  =======  ======

Its level table (``make picture``; the picture is
``doc/images/core_clock_tree.png``)::

  Level  Cells  Fanout  Cells by kind
      1      1       2  1 buf_16
      2      2       6  2 buf_16
      3      7       1  2 buf_16, 5 buf_4
      4      7       7  4 buf_16, 3 buf_4
      5     25       8  7 buf_16, 18 buf_4
      6     52       8  9 buf_16, 28 buf_4, 4 buf_8, 11 slgcp_1
      7    118       8  21 buf_16, 32 buf_4, 5 buf_8, 60 slgcp_1
      8    214       8  92 buf_16, 22 buf_4, 49 buf_8, 51 slgcp_1
      9    894       8  47 buf_16, 406 buf_4, 441 buf_8
     10    498       8  29 buf_16, 211 buf_4, 258 buf_8
     11    229       8  1 buf_16, 102 buf_4, 126 buf_8

Against run 13 (tree builder) the core insertion is 3.148 ns against
3.162 ns in fast mode and 3.642 ns against 3.704 ns in slow mode, the core
skew 0.443 ns against 0.612 ns, and the clock tree's power at the workload
20.4 mW against 48.5 mW.

Run 17's sign-off passed every check but clocks (four pins of
``u_phase.g_cordic[0].u_stage`` at up to 178.4 ps, open under its pending
row) before it was stopped during DRC once run 18 had passed clocks; its
DRC did not finish. The strict antenna deck on its GDS found no marker
(23.1 min), and the hand-off views, the timed rate-switch and scan-capture
simulations and the power table were first made on it.

7. Run 18
=========

A third round on run 17's database that only buffers clock loads whose
slew at the slow corner is over 0.20 ns: a fresh clone of commit a216790
with run 17's build folder up to the second round, and
``make -o build/margilan_rve/eco2.odb signoff THREADS=8 FINISH_STAGE=eco3
ECO3_CLOCK_MOVES=slew SIGNOFF_FLAGS=--record``, started at 17:54:56. The
clone's ``signoff/pending`` had the clock slew row taken out. The round
added 10 buffers (among them three on the two nets of
``u_phase.g_cordic[0]`` around ``u_fifo_wide``), rerouted 43 nets and
wrote the GDS at 18:05:02.

Worst paths at sign-off (``timing/*/*.rpt``; setup at the slow corner, hold
at the fast corner, TNS 0 in every mode and corner)::

  fast     setup  +0.147  u_fft.u_twiddle0.u_real.held_second_negative[3]_reg -> u_fft.u_twiddle0.u_real.carry[16]_reg
  fast     hold   +0.048  u_phase.g_cordic[6].u_stage.out_payload[2]_reg -> u_phase.g_cordic[4].u_stage.out_payload[23]_reg
  slow     setup  +1.007  ahb_haddr[11] (input, clk_fab) -> u_ahb_regs.hrdata[28]_reg
  slow     hold   +0.048  u_phase.g_cordic[6].u_stage.out_payload[2]_reg -> u_phase.g_cordic[4].u_stage.out_payload[23]_reg
  shift    setup  +0.246  rst_fab_n (input, scan_clk) -> u_clocks.u_smp_mux.u_release_a.sync_stage1_reg
  shift    hold   +0.010  u_point_fifo.pt_data[46]_reg -> pt_data[46]
  capture  setup  +0.246  rst_fab_n (input, scan_clk) -> u_clocks.u_smp_mux.u_release_a.sync_stage1_reg
  capture  hold   +0.010  u_point_fifo.pt_data[46]_reg -> pt_data[46]

  mode     setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
  fast     +0.147      +2.847     +4.314      +0.202     +0.131    +0.048
  slow     +1.007      +3.242     +4.464      +0.202     +0.131    +0.048
  shift    +0.246      +2.951     +4.476      +0.165     +0.070    +0.010
  capture  +0.246      +2.951     +4.476      +0.165     +0.070    +0.010

The buffers for slow edges mend the clock slew and add a level to the
subtrees behind them, so the core tree lost its balance again
(``scripts/clock_report.tcl``, extracted, slow corner):

=======  ==========  ======  ======  ======  =======  ======
Mode     Domain      Root    Min     Max     Skew     Lead
=======  ==========  ======  ======  ======  =======  ======
fast     core        1.167   2.681   3.306   0.626    0.000
slow     core        1.661   3.175   3.800   0.626    0.000
shift    core        0.803   2.316   2.942   0.626    0.000
fast     sample      0.887   1.498   1.647   0.149    0.058
shift    sample      1.091   1.702   1.851   0.149    0.058
fast     fabric      0.665   1.725   2.042   0.317    0.000
shift    fabric      0.627   1.687   2.004   0.317    0.000
=======  ==========  ======  ======  ======  =======  ======

Sign-off (58 min, 55 of them in DRC, other runs on the machine) gave
SIGNOFF PASS: 28 checks passed, lock, frozen, rebuilt, levels and
faults not applicable, and the record written to ``runs/signoff.csv``.
From its ``report.json``: DRC 0 markers (density not checked, SRAMs as the
kit's black boxes), LVS 12 of 12, IR drop 0.09% on VDD (1.06 mV) and 0.10%
on VSS (1.19 mV), worst clock slew 142.6 ps at typical, power 83.06 mW at
the workload (clock 20.51 mW, registers 41.14 mW, SRAMs 10.91 mW), 96,841
placed cells, 1.567 mm2 of cells and 0.542 mm2 of macros, 3.99 m of wire
and 640,269 vias, 81,483 cells after synthesis and 12,213 registers.

Of the project's own checks, ``make signoff`` ran the floorplan check (175
of 175 items) and was then stopped: its sub-make for the scan shift
simulation did not inherit the ``-o`` that kept the second round, saw the
clock tree scripts of commit a216790 differ from those of run 16's stage,
and began to rebuild the clock tree stage (no database had been written
yet). The other own checks ran on a copy of the same final database
(identical ``final.odb``, ``final.v`` and ``final.gds``). Own checks on
that database: scan shift through all 24
chains (1118 shift cycles), the four-state reset simulation, the strict
antenna deck (0 markers, 21.7 min), the timed rate-switch simulation (16
switches at both corners, 48 records each equal to the model's, every
second write refused) and the timed scan capture (12,194 flops, no
mismatch at either corner) pass. The clock report fails on the core tree
(table above). Rate-switch figures at the slow corner: longest switch
58.0 ns at the core root and 77.3 ns at ``adc_clk``; shortest low phase
3.468 ns at the core root and 4.938 ns at ``adc_clk``, the same as in
steady operation before the first switch.

``make handoff`` and ``make handoff-check`` on the same database wrote
every view and read each back: layout views, both netlists (264 ports,
96,848 instances with a signal pin, 248,733 with fill), the SPEF at three
corners (96,341 nets, 691.1 pF at the slow corner), the SDC of each mode,
and the eight timing models, each within 30 ps of the flat block (worst
26.0 ps, hold, shift mode at the slow corner). ``make power-modes`` gave
83.06 mW in fast mode and 40.39 mW in slow mode (README, Power).

8. What is left
===============

* The core insertion (3.306 ns fast, 3.800 ns slow) and, since run 18,
  the core skew (0.626 ns) miss their targets. A run from a clean checkout
  of commit a216790 or later would show whether buffers on the node nearest
  each cluster's centre, no diodes on clock nets and the slow-edge buffers
  in the first round avoid the extra rounds and keep the skew of run 17.
  At the clock tree stage (run 16's placed database, placement estimates
  on Metal3, slow corner) commit a216790 gives core 3.202 ns fast,
  3.671 ns slow and 0.300 ns skew, against 3.217 ns, 3.713 ns and 0.297 ns
  for run 16's commit; it has not been routed.
* The final database is not one ``make signoff`` from a clean checkout.
