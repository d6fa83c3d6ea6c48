.. ============================================================================
.. 2026-12-21-release-run.rst : runs 19 to 23, repair rounds and release
.. ============================================================================

=====================================================
Runs 19 to 23: repair rounds and the release run
=====================================================

1. Cause
========

Run 18's database passed sign-off, but it came from three ``make`` calls:
``make signoff`` from a fresh clone of commit a63ac47 with one repair round
(run 16), then a second and a third round on its routed database. The
commits after a63ac47 place the tree buffers on the node nearest each
cluster's centre, keep diodes off clock nets, take delay buffers out of
padded subtrees and buffer slow clock edges in the first round. None of
that had been through a routed run. Runs 19 to 22 put it through one, and
run 23 is ``make signoff`` from a clean checkout of the result.

2. Run 19
=========

``make signoff THREADS=8 SIGNOFF_FLAGS="--release --record"`` from a fresh
clone of commit ce3daf5 with an empty build folder, started at 19:33:28.
The stages up to routing took 1 h 8 min:

=================  ========  ========  =================================================
Stage              Started   Minutes   Result
=================  ========  ========  =================================================
synthesis          19:33     1.7
floorplan, place   19:35     3.1
clock tree         19:38     10.4      fast mode, slow corner: setup +0.077 ns; hold +0.078 ns at the fast corner
global route       19:48     16.9      overflow 0, 5.63 m; setup +0.034 ns, hold +0.049 ns after repair
detailed route     20:05     35.7      0 violations
=================  ========  ========  =================================================

The first repair round stopped in its clock edits::

  eco: 37 clock buffers moved next to their sinks
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

``tree_unpad`` timed the tree after the leaf buffers had moved, and a moved
cell's net still carried its routed wire. Commit b000b3c moved the slow-edge
buffers and the delay-buffer removal ahead of the moves. The resizer's
``remove_buffers`` then stopped the same way, since it times the joined net
on its old wire. Commit 9079c6d takes the delay buffers out in the database
itself, reconnecting their loads to the input net once every domain has
been timed, and nothing is timed again before the repair, which reroutes
the joined nets. Both trials ran on run 19's routed database.

3. Run 20
=========

Run 19's build folder continued at commit 9079c6d (``make gds``; the stages
up to routing were unchanged and kept). The first round gave six loads of
slow clock edges a buffer, took 16 delay buffers out (9 core, 7 fabric),
moved 39 leaf buffers, buffered 9 drivers over their load limit, added 87
hold buffers and rerouted 275 nets in 13 min. Sign-off (``-j 6``, stopped
during DRC) passed every check it reached but slack::

  hold/fast/fast_1p32V_m40C: -0.073477 ns, u_sample_fifo.u_write_sync.sync_stage2[4]_reg/Q
      to u_sample_fifo.u_fifo_wide.u_macro/B_REN; 3 of 24425 endpoints miss
  hold/shift/fast_1p32V_m40C: -0.031928 ns, scan_in[9] to u_phase.g_cordic[0].u_stage.out_z[3]_reg/SCD

The round repairs its clock edits on estimates, as in run 16, and its
fast-mode repair does not time the scan-in paths, whose hold is a false
path outside shift. Commit f9a5961 makes three rounds the default: the
second repairs fast mode on fresh extraction and the third shift mode
(``ECO3_MODE``). It also runs the project's own checks beside the sign-off
command in ``make signoff``.

4. Runs 21 and 22
=================

Run 21 added the second and third rounds of commit f9a5961 to run 20's
database. Sign-off's slack and electrical checks passed (setup +0.133 ns,
hold +0.045 ns), but the clocks check failed::

  slew/fast/typ_1p20V_25C: 186.3 ps (at most 150), u_fft.u_stage2.step_data[70]_reg/CLK; 5 of 12213 pins over

The leaf buffers that the first round moves are timed on extraction only in
the second round, which left their nets as routed. Commit 3d5e66e lets the
second round buffer slow clock edges (``ECO2_CLOCK_MOVES=slew``), as run
18's last round did. Run 22 is the same database with the second and third
rounds of that commit: the second round added five buffers for slow edges
and 58 hold buffers and rerouted 116 nets (7.5 min), the third 38 hold
buffers in shift mode and 106 nets (13 min). Sign-off's slack, electrical
and clocks checks passed, with the worst clock pin at 135.3 ps.

Slack per mode and corner (``--only slack,electrical,clocks``, run 22), TNS
0 in every one::

  mode     setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
  fast     +0.044      +2.837     +4.362      +0.203     +0.129    +0.033
  slow     +0.701      +3.086     +4.362      +0.203     +0.129    +0.033
  shift    +0.633      +3.175     +4.612      +0.237     +0.141    +0.081
  capture  +0.633      +3.175     +4.612      +0.237     +0.141    +0.081

The clock report (``scripts/clock_report.tcl``, extracted, slow corner)
gives the core tree more insertion and skew than run 18, because the
buffers for slow edges add a level under some subtrees, among them that of
``u_phase.g_cordic[0]`` beside ``u_fifo_wide``:

=======  ==========  ======  ======  ======  =======
Mode     Domain      Root    Min     Max     Skew
=======  ==========  ======  ======  ======  =======
fast     core        1.144   2.610   3.370   0.760
slow     core        1.646   3.111   3.871   0.760
shift    core        0.785   2.250   3.010   0.760
fast     sample      0.877   1.544   1.657   0.112
shift    sample      1.058   1.725   1.837   0.112
fast     fabric      0.671   1.859   2.138   0.279
shift    fabric      0.630   1.816   2.094   0.277
=======  ==========  ======  ======  ======  =======

After the first round alone (run 20) the core tree read 3.247 ns, 3.748 ns
and 2.887 ns with 0.637 ns of skew.

5. Run 23, the release run
==========================

``make signoff THREADS=8 SIGNOFF_FLAGS="--release --record"`` from a fresh
clone of commit 3d5e66e with an empty build folder, started at 22:03:21.
Run 19's stages up to routing and run 22's final database came out
byte-identical (``route.odb``, ``final.odb`` and ``final.v``; the GDS
differs only in the dates of its library and structure records), so the
figures of section 4 hold for it. Times:

=================  ========  ========
Stage              Started   Minutes
=================  ========  ========
synthesis to CTS   22:03     10.6
routing            22:14     36.8
repair round 1     22:51     12.8
repair round 2     23:04     7.2
repair round 3     23:11     12.3
GDS                23:23     0.3
=================  ========  ========

The GDS was written at 23:23:20, 1 h 20 min after the start. The sign-off
command then refused the two flags together (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your
own``), and the make was stopped before its own checks had finished. The
record came from a run of its own on the same database (``signoff run
--only bench,size,placement,routing,power,slack,constrained,exceptions
--record``, 7.2 min), committed as ba7d43f, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` then ran in the same checkout at that commit,
whose stages were all current, from 23:32:57 to 23:51:39.

The sign-off command took 14 min at the release bars, which leave out the
kit's extra DRC rules above 10,000 cells (run 18's full deck took 55 min)::

  PASS  slack        84 of 84 items passed, 244 s
  PASS  clocks       26 of 26 items passed, 579 s
  PASS  lvs          12 of 12 items passed, 694 s
  PASS  ir           2 of 2 items passed, 714 s
  PASS  drc          3 of 3 items passed, 769 s
  PASS  mutants      2 of 2 items passed, 836 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS margilan_rve: 30 passed; not applicable: frozen, rebuilt, levels, faults

From its ``report.json``: DRC 0 markers (590 rules, density not checked,
SRAMs as the kit's black boxes), LVS 12 of 12, IR drop 0.149% on VDD
(1.79 mV) and 0.105% on VSS (1.26 mV) at ``clkbuf_core_4_1752``, worst
clock slew 135.3 ps at typical, power 83.30 mW at the workload, 96,952
placed cells, 1.570 mm2 of cells, 3.98 m of wire and 638,375 vias, 81,483
cells after synthesis, mutants 30 of 30 and 18 of 20 in control logic,
coverage 100% of lines and 99.9% of branches. The own checks beside it:
floorplan check 175 of 175, scan shift through all 24 chains (1118
cycles), four-state reset, strict antenna deck 0 markers (14.3 min), all
passed; the clock report failed on the core tree (section 4). The make
therefore ended with exit 2.

The kit's extra DRC rules then ran on the same GDS in a run of their own
(``signoff run --only drc``, 38 min): 862 rules, 0 markers.

Worst paths at sign-off (``timing/*/*.rpt``; setup at the slow corner, hold
at the fast corner, TNS 0 in every mode and corner)::

  fast     setup  +0.043  u_fft.u_twiddle0.exponent[4]_reg -> u_fft.u_twiddle0.u_imag.held_second_one[3]_reg
  fast     hold   +0.033  u_sample_fifo.u_write_sync.sync_stage2[4]_reg -> u_sample_fifo.u_fifo_wide.u_macro/B_REN
  slow     setup  +0.701  ahb_haddr[11] (input, clk_fab) -> u_ahb_regs.hrdata[29]_reg
  slow     hold   +0.033  u_sample_fifo.u_write_sync.sync_stage2[4]_reg -> u_sample_fifo.u_fifo_wide.u_macro/B_REN
  shift    setup  +0.633  rst_core_n (input, scan_clk) -> u_clocks.u_smp_mux.u_release_a.sync_stage2_reg
  shift    hold   +0.081  u_ahb_regs.phase_step[5]_reg -> u_ahb_regs.cfg_held[37]_reg
  capture  setup  +0.633  rst_core_n (input, scan_clk) -> u_clocks.u_smp_mux.u_release_a.sync_stage2_reg
  capture  hold   +0.081  u_ahb_regs.phase_step[5]_reg -> u_ahb_regs.cfg_held[37]_reg

The core tree's level table (``make picture``, picture in
``doc/images/core_clock_tree.png``)::

  Level  Cells  Fanout  Cells by kind
      1      1       7  1 buf_16
      2      7       1  1 buf_16, 6 buf_4
      3      7       7  5 buf_16, 2 buf_4
      4     19       8  9 buf_16, 8 buf_4, 2 buf_8
      5     57       8  13 buf_16, 32 buf_4, 3 buf_8, 9 slgcp_1
      6    107       8  25 buf_16, 30 buf_4, 2 buf_8, 50 slgcp_1
      7    191       8  60 buf_16, 24 buf_4, 51 buf_8, 56 slgcp_1
      8    686       8  104 buf_16, 352 buf_4, 223 buf_8, 7 slgcp_1
      9    873       8  18 buf_16, 335 buf_4, 520 buf_8
     10    101       8  3 buf_16, 48 buf_4, 50 buf_8
     11     11       8  3 buf_16, 3 buf_4, 5 buf_8
     12      1       8  1 buf_8

On run 22's identical database, ``make rate-switch-final`` (10.6 min),
``make scan-capture-final`` (5.8 min), ``make power-modes`` (7.7 min),
``make handoff`` (6.9 min) and ``make handoff-check`` (4.9 min) passed.
The eight timing models lie within 23.5 ps of the flat block (hold, shift
mode at the slow corner), against a tolerance of 30 ps.

6. What is left
===============

* The core tree misses its insertion and skew targets, more than in run 17
  (3.148 ns, 3.642 ns, 0.443 ns), because the buffers for slow edges that
  the first and second rounds add sit under single subtrees. A tree whose
  leaf clusters do not straddle a macro would need fewer of them.
* The record and the release verdict come from two sign-off runs on one
  database, since the command takes ``--record`` and ``--release`` only
  apart.
