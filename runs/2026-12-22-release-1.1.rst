.. ============================================================================
.. 2026-12-22-release-1.1.rst : runs 24 to 30, clock tree and release 1.1
.. ============================================================================

================================================
Runs 24 to 30: the core clock tree and release 1.1
================================================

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

5. Runs 27 to 29
================

Run 27 continued run 25's build folder at commit b3bcc60 from the clock-tree
stage. The route stage crashed in the global router (a segmentation fault
in its dirty-net update) when the copy was made after ``global_route``
had ended. Commit d3fabfd makes the copy inside the router's incremental
window (``global_route -start_incremental``, the copy and
``detailed_placement``, ``global_route -end_incremental``).

Run 28 continued the same build folder at commit d3fabfd from the
clock-tree stage (route started 06:11:15, GDS 06:59:58). Run 29 was
``make signoff THREADS=8`` from a clean checkout of d3fabfd, started at
06:11:18 beside run 28 on the same machine; it reached GDS in 1 h 03 min,
and its ``route.odb``, repair-round databases, ``final.odb``, ``final.v``
and ``final.def`` were byte-identical to run 28's. Run 28's sign-off
command passed 29 checks and failed only ``record`` (the recorded figures
were still run 23's). The session that made runs 28 and 29 ended before
their results were landed, and the build folders were lost with it.

6. Run 30: the release run
==========================

``make signoff THREADS=8`` from a clean checkout of commit d3fabfd with an
empty build folder, started at 09:38:45 on an otherwise idle machine.

==========================  ========  ===========
Stage                       Ended     Minutes
==========================  ========  ===========
synthesis                   09:39:51  1.1
floorplan, scan, placement  09:41:08  1.3
clock tree (4 modes)        09:48:39  7.5
global route                09:51:18  2.7
detailed route              10:16:26  25.1
first repair round          10:23:53  7.5
second repair round         10:30:11  6.3
third repair round          10:37:38  7.5
GDS                         10:37:54  0.3
sign-off and own checks     11:17:57  40.1
==========================  ========  ===========

Time to GDS was 59 min, and the whole ``make signoff`` 1 h 39 min. Its
``final.def`` and ``final.v`` equal run 28's, and every figure of the
sign-off command and of the clock report equals run 28's. The sign-off
command gave SIGNOFF FAIL on ``record`` alone (29 checks passed), since
``--record`` and ``--release`` run apart. The record was then written by
``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions --record``
on the final database (``runs/signoff.csv``), and ``signoff run --release``
ran on the same database (section 12).

The own checks on the same database: floorplan 175 of 175, scan shift
through 24 chains in 1118 cycles, four-state reset, strict antenna deck (0
markers) pass; the clock report fails on core insertion and macro lead
(section 7).

Tree skew below the test muxes at each stage (late arrivals, slow corner,
fast mode)::

  stage           core    sample  fabric
  clock tree      0.363   0.255   0.315   (core sinks 2.880 to 3.243 ns, estimate)
  global route    0.367   0.272   0.308   (2.826 to 3.193 ns)
  routed          0.429   0.291   0.336   (2.702 to 3.131 ns, after the route stage's copy)
  first round     0.429   0.290   0.202
  second round    0.429   0.290   0.202

No repair round added a clock cell in series, and no round let skew grow.
The first round took delay buffers out of the fabric tree (0.336 to
0.202 ns). The sample FIFO's wide macro clock pin is no longer behind slow
edge buffers: the final netlist holds no ``clkbuf_slew_*`` cell.

7. Clock report of run 30
=========================

``make clock-report`` on ``final.odb``, extracted, slow corner. Times in ns
from the clock port::

  mode     domain  clock           flops macros  root    min     max    skew   lead  status
  fast     core    clk_core        11585   10   1.241   2.623   3.044   0.421  0.211  FAIL
  fast     sample  clk_smp_f         128    2   0.982   1.620   1.902   0.282  0.088  ok
  fast     fabric  clk_fab           481    0   0.677   1.834   2.041   0.207  0.000  ok
  slow     core    clk_core_div2   11585   10   1.717   3.098   3.519   0.421  0.211  FAIL
  slow     sample  clk_smp_s         128    2   1.006   1.644   1.926   0.282  0.088  ok
  slow     fabric  clk_fab           481    0   0.677   1.834   2.041   0.207  0.000  ok
  shift    core    scan_clk        11585   10   0.782   2.163   2.584   0.421  0.211  FAIL (lead)
  shift    sample  scan_clk          128    2   0.839   1.477   1.759   0.282  0.088  ok
  shift    fabric  scan_clk          481    0   0.608   1.765   1.972   0.207  0.000  ok
  capture  (the same as shift)

Run 23 read core 3.370 / 3.871 / 3.010 ns of insertion (fast / slow /
shift and capture) and 0.760 ns of skew, with the root at 1.144 ns. The tree
below the root is 1.803 ns now against 2.226 ns then; the root is 0.097 ns
later (section 9).

In fast mode 92 of the 11,602 core clock pins arrive after 3.0 ns, 105
after 2.99 ns and 686 after 2.95 ns (median 2.856 ns, 99th percentile
2.987 ns). They belong to four subtrees::

  u_pairing.rec_data, pending     3.028 to 3.044 ns   output and pending gates of u_pairing
  u_phase.cordic_payload[379:385] 3.037 to 3.038 ns   entry gate of u_phase
  u_fft.u_stage1                   3.028 ns
  (earliest: u_fft.u_twiddle0.u_real at 2.623 ns)

The path to the latest pin, stage by stage (arrival at each output)::

  u_clocks.u_core_test_mux.u_cell          mux2_2   1.241
  clkbuf_split_0                           buf_16   1.456  (copy of the root buffer)
  clkbuf_trim_core_19786898                buf_4    1.660  (delay buffer)
  clkbuf_core_5_1774                       buf_16   1.816
  clkbuf_repeat_1945                       buf_16   1.976
  clkbuf_trim_core_20326952                buf_4    2.133  (delay buffer)
  clkbuf_core_4_1765                       buf_16   2.267
  u_pairing.u_output_gate.u_cell           slgcp_1  2.489
  clkbuf_u_pairing_u_output_gate_u_cell_top_676  buf_16  2.688
  clkbuf_repeat_1921                       buf_16   2.893
  clkbuf_u_pairing_u_output_gate_u_cell_1_674    buf_8   3.041
  u_pairing.rec_data[22]_reg/CLK                    3.044

The u_phase entry gate sits south of ``u_fifo_wide`` at (326, 559) and
drives leaf buffers north of it through two repeaters laid around the
macro's east end (2.508 to 3.037 ns from its top buffer to the leaf). That
subtree has no delay buffer above it, so the latest arrival that the tree
could have with every delay buffer taken out is 3.038 ns, and the repair
round's unpadding (``tree_unpad``) could take none out of the other late
subtrees. A clock gate's subtree is reached through the gate (0.22 ns) and
its top buffer (0.20 ns), slower than the two buffers of an ungated branch
of the same height. Attaching such gates one level higher, or placing
them on the side of their sinks, is the next step; it was not tried in
this release.

The macro lead: ``u_fft.u_delay32.u_macro/B_CLK`` arrives at 2.640 ns,
0.211 ns before the mean of the core flops, through seven levels.

8. Level table of the core tree (run 30)
========================================

``make picture`` on ``final.odb`` (``doc/images/core_clock_tree.png``)::

  Sinks: 11585 flops, 10 macro clock pins
  Level  Cells  Fanout  Cells by kind
      1      2       6  2 buf_16
      2      8       7  3 buf_16, 5 buf_4
      3     14       8  5 buf_16, 9 buf_4
      4     23       7  6 buf_16, 17 buf_4
      5     37       8  11 buf_16, 19 buf_4, 1 buf_8, 6 slgcp_1
      6     76       8  15 buf_16, 36 buf_4, 25 slgcp_1
      7    141       8  54 buf_16, 35 buf_4, 3 buf_8, 49 slgcp_1
      8    384       8  129 buf_16, 59 buf_4, 154 buf_8, 42 slgcp_1
      9    914       8  87 buf_16, 236 buf_4, 591 buf_8
     10    497       8  5 buf_16, 107 buf_4, 385 buf_8

Levels count every cell below the test mux, delay buffers and repeaters
included, so branches differ in depth.

9. Root chain and duty cycle
============================

Stage delays from the ``clk_core`` pin to the core test mux output, fast
mode, slow corner, rising edge, from ``make duty-cycle`` on run 28's final
database (byte-identical to run 30's)::

  port wire                   0.057
  port inverter pair          inv_8 0.063, inv_16 0.051
  two repeaters and wires     0.123, 0.129, wires 0.016
  chain inverter pair         inv_16 0.046, inv_8 0.037
  clock gate (slgcp_1)        0.179
  mux OR (or2_1)              0.191
  test mux (mux2_2)           0.274
  total                       1.217 (run 23: 1.116)

Slow mode adds the divider's clock-to-output (0.349 ns) and its buffer
(``buf_8``, 0.168 ns) ahead of the same mux. The OR is ``or2_1`` and the
port and chain buffers are inverter pairs for the duty cycle (section 2);
the OR costs about 0.06 ns against ``or2_2``, and the copy of the root
buffer that the antenna diode forced (section 4) loads the test mux with a
second ``buf_16`` input (0.03 to 0.05 ns). The pin ``clk_core`` stays in
the gap between the two north macros (x = 708 um); east of ``u_delay64``
it would shorten the route by about 80 um only, so it was not moved and
the pin order is unchanged.

Steady phases in the timed simulation (``make rate-switch-final``, run 30),
shortest high and low of each clock, ns::

  point                    slow corner      fast corner      limit
                           high    low      high    low
  core tree root           3.617   3.526    3.596   3.547    3.571
  core mux output          3.578   3.565    3.578   3.565    3.571
  sample mux output        5.007   4.993    5.003   4.997    5.0
  adc_clk                  4.985   5.015    5.004   4.996    5.0

Run 23 read 3.467 ns low at the core root and 4.952 ns at ``adc_clk``
(slow corner), and 3.514 and 4.946 ns at the mux outputs. No pulse during a
switch was shorter than the steady ones; switches took at most 58.0 ns at
the core root and 77.5 ns at ``adc_clk`` (limits 114.3 and 160 ns). The
row ``rate_switch_pulse`` in ``signoff/pending`` keeps these figures.

The bench was changed in this release: at the slow corner the sample mux
output was unknown at 5.720 ns, while the power-on reset was asserted and
before it had reached the clock gates' latches and enable synchronisers, and
the run failed on it. Such edges are now counted (8 at the slow corner, 0
at the fast) and reported; an unknown clock after the reset's release
still fails the run.

10. Worst paths per mode (run 30, sign-off command)
===================================================

Setup and hold slack in ns at the three corners; TNS is 0 in every mode
and corner, since no endpoint has negative slack::

  mode     setup slow  setup typ  setup fast   hold slow  hold typ  hold fast
  fast     +0.382      +3.031     +4.490       +0.142     +0.125    +0.080
  slow     +2.169      +3.867     +4.822       +0.142     +0.125    +0.080
  shift    +3.957      +5.258     +5.977       +0.185     +0.125    +0.080
  capture  +3.957      +5.258     +5.977       +0.185     +0.125    +0.080

* fast, setup: ``u_fft.u_twiddle0.exponent[4]_reg`` to
  ``u_fft.u_twiddle0.u_imag.held_second_one[2]_reg`` (run 23: +0.044 ns on
  ``held_second_one[3]_reg`` of the same path).
* slow, setup: ``ahb_haddr[5]`` to ``u_ahb_regs.hrdata[29]_reg`` (run 23:
  +0.701 ns).
* shift and capture, setup: ``u_clocks.rate_slow_reg`` to
  ``u_clocks.u_smp_mux.u_enable_sync_b.sync_stage1_reg``; recovery
  ``rst_core_n`` to ``u_clocks.u_smp_mux.u_release_a.sync_stage1_reg``
  +0.756 ns (run 23: +0.633 ns).
* hold, fast corner: ``u_phase.skid_beat[13]_reg`` to
  ``u_phase.delta_beat_q[8]_reg`` (scan data input), +0.080 ns (run 23:
  +0.033 ns, ``u_sample_fifo.u_write_sync.sync_stage2[4]_reg`` to the wide
  FIFO).

Fast-mode setup rose from +0.044 to +0.382 ns, above the aim of +0.15 ns.
The reset and scan-enable trees and the sized placement buffers left 732
``buf_1`` in the final netlist (run 23: 8,525).

11. Other figures of run 30
===========================

* Clock slew: worst 58.22 ps at typical (run 23: 135.3 ps).
* IR drop, static: VDD 0.108% (1.29 mV), VSS 0.117% (1.41 mV).
* DRC 0 markers (590 rules), LVS 12 of 12, antennas 0; strict antenna
  deck 0 markers.
* Size: 81,483 cells after synthesis (12,213 flops), cell area
  1.589 mm2, wire 4.00 m, utilisation 56.99%.
* Power at the workload (``make power-modes``, typical corner): fast mode
  85.43 mW (clock 22.48 mW, 26.3%), slow mode 41.67 mW (clock 11.69 mW);
  run 23: 83.30 and 40.58 mW.
* Timed scan capture: 24 chains, 12,194 flops compared at both corners, 0
  mismatches, 160 unknown (all on SRAM read data).
* Hand-off views written and read back (``make handoff``,
  ``make handoff-check``): every check passed.

12. Release verdict
===================

``signoff run signoff/margilan_rve.toml --release -j 12`` on run 30's final
database, after the record, ran from 14:11 to 14:22::

  PASS  lvs          12 of 12 items passed, 678 s
  PASS  drc          3 of 3 items passed, 702 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS margilan_rve: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clock report's misses (section 7) keep the block from sign-off by the
specification's rule, which also asks for passing own checks.
