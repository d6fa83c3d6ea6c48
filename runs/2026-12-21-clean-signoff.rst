.. ============================================================================
.. 2026-12-21-clean-signoff.rst : register-keeping synthesis and make signoff
.. ============================================================================

===================================================================
Runs 11 to 13: register-keeping synthesis, last repair round, clean
``make signoff``
===================================================================

1. Runs
=======

Run 11 compared the RTL with a netlist from a synthesis that keeps every
register. Run 12 tried the changed repair stage on run 10's database. Run
13 is ``make signoff`` in one piece from a fresh clone of commit dad98c3,
with an empty build folder and ``THREADS=8`` (the back-end stages run on
their fixed 8 threads). Runs 11 and 12 ran in scratch folders while run 13
and CI shared the machine.

2. Run 11: synthesis that keeps every register
==============================================

Run 10's comparison with the RTL left 817 of 12,051 registers unproved.
``points.txt`` of that run named three groups: the top bits of each binary
and Gray count, which synthesis had merged into one flop (for example
``u_ingress.overflow_count[15]`` with ``overflow_gray[15]``); 595 points in
the pairing unit, whose state machine Yosys had recoded (its log: ``Recoding
FSM ... using 'auto' encoding``); and the registers fed by either.

``flow/synth.tcl`` now sets ``keep`` on every register after ``proc`` and
runs ``synth -nofsm``. The comparison (``signoff run --only rtl`` on the
synthesized netlist, linked into a database without placement, 265 s):

* registers: 12,261 of 12,269 next states proved equal to the RTL, the
  other 8 (bit 61 of each point FIFO entry) rest on 64 random runs of
  20,000 cycles with no difference;
* outputs 100 of 100, clocks and resets 12,048 of 12,048, macro inputs 1,720
  of 1,720.

The netlist has 81,490 cells and 12,213 flops (80,638 and 12,185 before)
and 1,231,823 um2 of cells against 1,216,461 um2 (+1.3%).

3. The outline
==============

The floorplan sized the outline from the netlist at 53% utilization, so the
larger netlist gave 2221.92 um by 1712.34 um. The power grid then could not
join the Metal1 rails in the 10 um channel between the two spectrum banks::

  [WARNING PDN-0178] Remaining channel (1792.3200, 3.5600) - (1799.5200, 124.9600) on Metal1 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

The outline is now fixed at the one declared at RTL freeze, 2211.84 um by
1704.78 um, where the grid, the supply feed points and the pins were drawn.
The floorplan check reads 53.42% utilization on it (limit 53% +/- 1).

4. Run 12: repair round on run 10's database
============================================

Three changes to ``flow/eco.tcl``: the clock moves run in the first round
only, macro outputs above 85% of their 64 fF limit get a buffer, and each
hold endpoint left under the margin gets a cell of its own. A third round
on run 10's database, with the clock moves off (4 threads):

* 3 macro outputs buffered, 23 hold buffers, none left for the own cells,
  58 nets rerouted to zero violations, one antenna pass;
* ``signoff run --only slack,clocks,electrical``: setup +0.066 ns, hold
  +0.052 ns, every slack item and every electrical item passed;
* clocks failed only on ``u_clocks.divider_q_reg/CLK`` and one gate's clock
  pin at 189.41 ps of slew at typical (limit 150 ps), which the clock
  stage's root buffer (commit 72e661b) addresses and this round could not.

The first attempt of run 12 stopped at an SRAM output with no load, whose
report gives one capacitance figure instead of a range. The parse was
mended in commit dad98c3.

5. Run 13: ``make signoff`` from a fresh clone
==============================================

Two earlier starts did not count: the one of commit 0168c46 stopped in the
floorplan on the grid error above, and the one of commit 00fbbe8 was
stopped by hand during the clock tree stage, once run 12 had found the
parse error that its repair stage would have met. Run 13 started at
06:30 UTC from a fresh clone of commit dad98c3.

Stage times (end of each stage, UTC): synthesis 06:32:37, floorplan
06:32:49, placement 06:35:10, clock tree and mode repairs 06:44:31, routing
08:30:58, first repair round 09:39:30, second 10:10:08, GDS 10:10:52, so 3 h
41 min to GDS. The sign-off command started at 10:10:52.

Stage figures: the routing stage's repair at global route left fast-mode
setup at +0.067 ns and hold at +0.050 ns (its own estimate); detailed
routing ended with 0 violations after two antenna passes. The first repair
round split 28 clock nets over the fanout limit, moved 101 leaf clock
buffers next to their sinks and one test mux, buffered 19 drivers over
their load limit, inserted 35 hold buffers and rerouted 354 nets. The
second round, with the clock nets as routed, found 92 setup endpoints under
its margin (worst -0.626 ns on its first reading of the new extraction)
and 91 hold endpoints, inserted 58 hold buffers and rerouted 191 nets.

Sign-off (results as they came in; the run's report is the reference):

* setup WNS at the slow corner: fast and slow modes +0.086 ns, shift and
  capture +0.928 ns; hold WNS at the fast corner +0.071 ns in every mode;
  slack 84 of 84 items passed;
* passed: design, size, bench, structure, placement, grid, antenna,
  coverage, crossings, equivalence, macros, parasitics, corners, slack,
  power, routing, gatesim, LVS (12 of 12), exceptions, constrained, sdc,
  rtl (7 of 7, the 8 points of run 11 on random runs), mutants, IR drop;
* failed: electrical, ``u_scan_out_gate_19/X`` (sg13g2_and2_1) at 302.1 fF
  against 300 fF in shift and capture; clocks, four clock pins over 150 ps
  of slew at typical, worst 202.07 ps at
  ``u_phase.g_cordic[0].u_stage.out_payload[17]_reg/CLK`` (three flops
  170 um from their leaf buffer across ``u_fifo_wide``, and
  ``u_phase.g_cordic[1].u_stage.out_valid_reg`` at 167 ps).

* DRC: 0 markers (862 rules of the kit's deck, density not checked, the
  SRAMs as the kit's black boxes); LVS clean (240,819 instances, 98,921
  nets and 266 ports compared); routing 0 opens, shorts or violations, 4.09
  m of wire and 650,137 vias;
* IR drop VDD 0.211% (2.53 mV), VSS 0.141% (1.69 mV) at the chip's 340 VDD
  and 311 VSS feed points; power 111.4 mW at the workload (clock 48.5 mW);
  81,483 cells after synthesis, 1.681 mm2 of routed cells and 0.542 mm2 of
  macros;
* record failed on one figure: 1,908 excepted endpoints against the 1,860
  of ``runs/signoff.csv`` (the netlist that keeps every register has more
  registers behind the same exceptions);
* verdict ``SIGNOFF FAIL``: 26 checks passed, clocks, electrical and record
  failed; lock (nothing to compare against in the clone),
  frozen, rebuilt, levels and faults not applicable. The sign-off command
  took 2 h 3 min (7,377 s for DRC) while run 14 shared the machine.

The project's own checks then ran on the same database: floorplan check 175
of 175 (utilization 53.42%), scan shift through all 24 chains (1118 shift
cycles) and four-state reset passed; the clock report (extracted, slow
corner) failed on the core tree only:

=======  ==============================  ==============================  ==============================
Mode     core: insertion / skew (ns)     sample                          fabric
=======  ==============================  ==============================  ==============================
fast     3.162 / 0.612                   1.983 / 0.332                   1.931 / 0.412
slow     3.704 / 0.612                   1.976 / 0.332                   1.931 / 0.412
shift    2.985 / 0.612                   1.888 / 0.332                   2.277 / 0.412
capture  2.985 / 0.612                   1.888 / 0.332                   2.277 / 0.412
=======  ==============================  ==============================  ==============================

``make signoff`` ended at 12:32:14 UTC with exit status 2 (the sign-off
verdict and the clock report failed): 6 h 2 min from the empty build folder
to the last own check.

6. Run 14: a third repair round on run 13's database
====================================================

Two misses of run 13 had causes that the repair stage could address: the
scan-out gates, which the repair mode holds constant, were never read for
their load, and a leaf clock buffer served flops on both sides of a macro.
Commit d28b65d reads the scan-out gates from their own net reports and adds
``FINISH_STAGE=eco3``, a third round on fresh extraction with the clock nets
as routed; commit 591e147 gives clock leaf sinks more than 120 um from their
buffer, where it keeps nearer ones, a buf_8 at their centre. Run 14 is
``make signoff FINISH_STAGE=eco3 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 591e147 that took run 13's build folder up to ``eco2.odb`` (``make
-o`` keeps that stage and all before it). It started at 10:59 UTC.

* The round added 82 far-sink clock buffers (21 nets left where the far
  sinks spread over more than 100 um), buffered 3 drivers over their load
  limit (``u_scan_out_gate_19`` among them), inserted 5 hold buffers and
  rerouted 180 nets to zero violations. GDS at 11:47 UTC.
* Setup WNS at the slow corner: fast and slow +0.039 ns, shift and capture
  +0.926 ns; hold WNS at the fast corner +0.063 ns in every mode; slack
  passed.
* Electrical failed again on another scan-out gate: ``u_scan_out_gate_23/X``
  at 329.8 fF against 300 fF in shift and capture. It stood under the limit
  in run 13 at the same place. Gates 19 and 23 sit near the east edge, at
  the ends of their chains, and drive 1.6 mm of wire to their port buffers
  on the north edge; the round read gate 23 under its 255 fF threshold, and
  why sign-off reads 329.8 fF is not established.
* Clock slew: three of run 13's four pins are mended; the fourth,
  ``u_phase.g_cordic[1].u_stage.out_valid_reg/CLK`` at 167.6 ps, hangs
  directly on a tree net that also drives four leaf buffers
  (``clknet_7_10__leaf_core_clk_regs``), 296 um from its driver, so the
  leaf rule skipped it.
* Own checks on run 14's final database: four-state reset PASS, scan shift
  through all 24 chains PASS (1118 shift cycles), clock report (extracted,
  slow corner) core 3.19 / 3.74 / 3.02 ns in fast / slow / shift with 0.644
  ns skew, sample 2.10 / 2.09 / 2.11 ns with 0.447 ns, fabric 2.02 / 2.02 /
  2.48 ns with 0.529 ns. The far-sink buffers made every domain worse than
  run 13 (core skew 0.612 to 0.644 ns, sample 0.332 to 0.447 ns, fabric
  0.412 to 0.529 ns), since the rule gave a buffer level to 82 small groups
  of sinks where only one group had a slew over the limit.

Sign-off of run 14 (``--record``): design, size, bench, placement,
structure, grid, antenna, equivalence, coverage, crossings, parasitics,
slack, corners, power, macros, routing, gatesim, exceptions, constrained,
sdc, IR drop, rtl, LVS and mutants passed; electrical and clocks failed as
above. DRC and the record were still running when this record was written
(13:05 UTC); their result is not part of it.
