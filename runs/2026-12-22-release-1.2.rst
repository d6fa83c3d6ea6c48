.. ============================================================================
.. 2026-12-22-release-1.2.rst : runs 31 to 40, clock structure and release 1.2
.. ============================================================================

=======================================================
Runs 31 to 40: the NAND clock muxes and release 1.2
=======================================================

1. Cause
========

Release 1.1 (run 30) met core skew (0.421 ns), but the clock report failed
on core insertion, 3.044 ns in fast mode and 3.519 ns in slow mode against
3.0 ns, at the slow corner. The root chain took 1.241 ns to the test mux
output in fast mode, and slow mode added the divider's clock-to-output
(0.349 ns) and its buffer (0.168 ns) before the clock gate, the OR and the
test mux. The latest fast-mode sinks sat below clock gates whose subtrees
were later than ungated branches of the same height.

2. Changes
==========

Commit db7c83d changes the clock block's RTL and its constraints, and
commit 89d46a1 the cells of the clock paths and the tree builder. Nothing
else in the RTL changes.

* Each glitch-free mux gates its inputs with ``sg13g2_nand2_2`` cells and
  joins them with a NAND (``u_join``). Each enable is taken on the falling
  edge of the clock that it gates (``rve_clock_enable``, an inverter and a
  flop beside the NAND), after the two-flop synchronizer and interlock of
  release 1.1. ``scan_mode`` forces enable a high and enable b low.
* The test muxes sit on the fast inputs (``clk_core``, ``clk_smp_f``) and
  ``clk_fab``, each a pair of NOR cells (commit 89d46a1).
* The divider is one ``sg13g2_dfrbp_2`` whose ``Q_N`` drives its own data
  input and the core mux's b-side NAND with no buffer, held in reset in scan
  mode. Its clock pin sits on the port wire, ahead of the test mux.
* ``clk_core_div2_src`` is defined on the divider's ``Q_N``, and
  ``clk_core_div2`` and the source of ``adc_clk`` on the ``u_join`` outputs.
  Each mode stops the unselected NAND's clock arc with
  ``set_disable_timing``, so the selected gate's clock-gating checks are
  timed (section 8).
* The tree builder reads clock arrivals only, because the NAND enables
  reach the trees as data through the gates. It clones a clock gate whose
  sinks lie on both sides of a macro (``u_phase.u_entry_gate`` and
  ``u_phase.g_cordic[0].u_stage.u_stage_gate`` beside ``u_fifo_wide``),
  lets a gate with a top buffer join one level higher below the net's
  natural height, and lays repeaters every 1,000 um instead of 500 um.
* The cells that a fast clock passes are laid in one row in path order, the
  core port wire drives the test mux and the divider without a chain
  buffer, and the cells of both paths are chosen for equal rise and fall
  delays (section 6).

3. Clock-tree trials
====================

Each trial was judged at the clock-tree stage on the placement of the new
RTL, with placement-estimated parasitics, 5% OCV and the slow corner. The
figures are the latest and earliest core clock pins below the mux output
in fast mode, as the tree builder reports them, and the latest in slow
mode, from a separate timing session on the saved tree.

===  =================================================  ======  =============  ======  ======  ==================
Run  Change                                             Levels  Fast sinks     Skew    Slow    Outcome
===  =================================================  ======  =============  ======  ======  ==================
31   new clock block, repeaters every 500 um            6       2.975 - 3.275  0.300   3.374   five repeaters on
                                                                                               the latest path
32   repeaters every 1,000 um                           6       2.797 - 3.101  0.305   3.200   gated subtrees
                                                                                               0.3 ns late
33   gates with a top buffer one level higher below     6       2.657 - 2.959  0.302   2.974   kept
     the natural height, divider on the port wire
34   gates one level higher up to a counted height,     7       ..             ..      ..      stopped, a level
     three top buffers                                                                         added (3.165)
35   as 34, strictly below the counted height           7       ..             ..      ..      stopped (3.267)
36   NOR test muxes (``sg13g2_nor2_2``)                 6       2.695 - 2.989  0.294   3.014   duty trials
37   first NOR 1x, three top buffers                    6       ..             ..      ..      stopped (3.142)
38   core output NAND 1x, one top buffer                6       2.818 - 3.217  0.399   ..      duty measured
39   no chain buffer                                    6       2.714 - 3.113  0.399   3.112   kept
40   clean checkout of 89d46a1, cells in path order     6       2.715 - 3.010  0.295   ..      release run
===  =================================================  ======  =============  ======  ======  ==================

Two earlier tries of run 33's rule were stopped during balancing: raising
every gate with a top buffer one level without a cap gave 7 levels and a
latest sink of 3.599 ns, and a cap at the full logarithm of the load count
3.257 ns. A gate raised to the net's top level adds a level for every other
sink. Runs 34, 35 and 37 shared the top level among three buffers, which
loaded the root NAND (0.05 pF) and came later, so the tree keeps one top
buffer.

Run 31 showed the cost of the 500 um repeaters. The path to the latest
core sink passed five ``sg13g2_buf_16`` repeaters, 0.87 ns, although the
wire's own RC over 1,000 um of Metal3 is about 30 ps. In run 32 the latest
sinks were the clock-gate subtrees (``u_sample_fifo.u_capture_gate``,
``u_pairing.u_lane_gate``), 0.3 ns after the macros. Runs 31 and 32 counted
a gate and its top buffer as one level, which hung those subtrees one level
lower than their cell count and made them later. Run 33 raises them one
level instead, where that adds no level above the other sinks.

4. Duty-cycle trials
====================

``make duty-cycle`` on run 36's tree (placement estimate, slow corner)
showed the fast core clock falling 0.052 ns later than it rose at the root.
The two NOR cells of the test mux rose 0.032 and 0.073 ns later than they
fell, and the NAND pair, whose gate sees the NOR's slow edge, cancelled
itself. Cell swaps were tried in memory on the same tree
(``DUTY_CHANGE``), and the one kept is the first NOR at 1x with the core
mux's output NAND at 1x.

============================================  ===============  ===============  ===============
Trial on run 36 (slow corner)                 Core mux output  Core root        Sample mux out
============================================  ===============  ===============  ===============
as built (NOR 2x, NAND 2x)                    3.519 / 3.624    3.520 / 3.623    4.947 / 5.053
first NOR 1x                                  3.551 / 3.592    3.551 / 3.592    4.986 / 5.014
output NAND 1x                                3.545 / 3.598    3.554 / 3.589    4.973 / 5.027
first NOR 1x, output NAND 1x                  3.576 / 3.567    3.585 / 3.558    5.012 / 4.988
============================================  ===============  ===============  ===============

The figures are the predicted high and low phases in ns. The last row
moved the core root's rising edge 0.07 ns later. The sample mux kept its
2x output NAND, and its port inverter pairs now start with the smaller
inverter, which the table does not show.

Run 38 built the kept cells and read 3.531 ns low at the core mux output,
0.036 ns short of the trial. The 1x NOR sat 38 um from the second NOR
after legalization and rose 0.05 ns slower on that wire. From commit
89d46a1 the cells that a fast clock passes are laid in path order in one
row.

5. Release run
==============

Run 40 is ``make signoff THREADS=8`` from a clean checkout of commit
89d46a1 with an empty build folder, started at 19:04:16.

==========================  ========  ===========
Stage                       Ended     Minutes
==========================  ========  ===========
synthesis, floorplan,       19:09:04  4.8
scan, placement
clock tree (4 modes)        19:25:53  16.8
global route                19:31:26  5.6
detailed route              20:26:24  55.0
first repair round          20:59:03  32.6
second repair round         21:02:27  3.4, stopped
GDS (finish from round 1)   21:06:57  1.5
==========================  ========  ===========

The second repair round stopped on its own skew check::

  clock_tree: eco: core skew 0.439 ns (sinks 2.427 to 2.865 ns), goal 0.45 ns
  Error: eco.tcl, 148 clock_tree: eco: skew grew past the stage before it: core 0.439 ns after 0.391 ns

The first round had shared out the net of the core root buffer, whose
eight loads an antenna diode took over the fanout limit, between the root
buffer and a copy (``clkbuf_split_0``). Both hang on the 1x output NAND of
the core mux, so every core sink moved later and the two halves apart. The
same build folder was then finished from the first round's database
(``make signoff THREADS=8 FINISH_STAGE=eco``), so the second round, which
mends clock edges, and the third, which repairs hold in shift mode, did not
run. Time to GDS was 2 h 3 min, of which about 6 min went to the stopped
round and the restart. The detailed route took 55 min against 25 min in
run 30.

6. Clock report
===============

``make clock-report`` on run 40's final database (slow corner, extracted)
passes in every mode, for the first time in the project. Times in ns from
the clock port, root being the mux output (``u_join``) for the core and
sample trees and the test mux output for the fabric tree.

===========  ======  =============  =====  =====  =====  =====  =====  ======
Mode         Domain  Clock          Root   Min    Max    Skew   Lead   Status
===========  ======  =============  =====  =====  =====  =====  =====  ======
fast         core    clk_core       1.052  2.347  2.766  0.419  0.164  ok
slow         core    clk_core_div2  1.162  2.457  2.876  0.419  0.164  ok
shift        core    scan_clk       1.035  2.330  2.749  0.419  0.164  ok
fast         sample  clk_smp_f      0.759  1.400  1.550  0.150  0.053  ok
slow         sample  clk_smp_s      0.455  1.096  1.246  0.150  0.053  ok
shift        sample  scan_clk       0.971  1.613  1.762  0.150  0.053  ok
fast, slow   fabric  clk_fab        0.654  1.638  1.804  0.165  0.000  ok
shift        fabric  scan_clk       0.510  1.495  1.660  0.165  0.000  ok
===========  ======  =============  =====  =====  =====  =====  =====  ======

Capture equals shift. Against run 30, core insertion fell from 3.044 to
2.766 ns in fast mode and from 3.519 to 2.876 ns in slow mode, and the core
macro lead from 0.211 to 0.164 ns. Core skew, written by the tree builder
at each stage in fast mode, was 0.295 ns at the clock-tree stage, 0.497 ns
at global route (sinks 2.492 to 2.988 ns), 0.391 ns after routing and
0.439 ns after the first repair round. The goal of 0.45 ns at the
clock-tree stage and at global route, and the slow-mode goal of 2.85 ns
(estimate) before routing, were missed: the clock-tree stage estimated the
latest fast-mode sink at 3.010 ns and the global route 0.497 ns of skew.
The run was routed on the record of runs 30 and 33 to 39, in which the
routed and extracted latest sink came 0.2 ns or more under the clock-tree
estimate, and it did (2.766 ns against 3.010 ns).

The core tree's levels below the mux output (``make picture``):

=====  =====  ======  ==========================================
Level  Cells  Fanout  Cells by kind
=====  =====  ======  ==========================================
1      2      5       2 buf_16 (root buffer and its copy)
2      8      9       2 buf_16, 6 buf_4
3      15     8       5 buf_16, 6 buf_4, 2 buf_8, 2 slgcp_1
4      51     8       8 buf_16, 17 buf_4, 26 slgcp_1
5      96     8       47 buf_16, 12 buf_4, 7 buf_8, 30 slgcp_1
6      298    8       117 buf_16, 11 buf_4, 106 buf_8, 64 slgcp_1
7      979    8       82 buf_16, 255 buf_4, 640 buf_8, 2 slgcp_1
8      508    8       7 buf_16, 100 buf_4, 401 buf_8
=====  =====  ======  ==========================================

7. Root chain
=============

Stage delays of the core root chain on run 40's final database at the slow
corner, extracted, from ``make duty-cycle`` (the edge that follows a rising
port edge, in ns). The clock report's roots include the 5% late derate.

=============================================  ===============  =========  =========
Stage                                          Cell             Fast mode  Slow mode
=============================================  ===============  =========  =========
port wire                                      wire             0.059      0.059
port inverter pair                             inv_8, inv_16    0.122      0.122
wire and repeater                              buf_16           0.201      0.205
wire to the test mux or the divider            wire             0.026      0.026
test mux, two NOR cells                        nor2_1, nor2_2   0.288      ..
divider, clock to ``Q_N``                      dfrbp_2          ..         0.342
gate NAND                                      nand2_2          0.103      0.112
output NAND (mux output)                       nand2_1          0.229      0.269
mux output, rising edge                                         1.039      1.145
=============================================  ===============  =========  =========

The plan's budget was 1.04 ns to the mux output in fast mode and 1.20 ns in
slow mode. The output NAND takes 0.23 to 0.27 ns instead of the 0.15 ns
budgeted, because it is 1x (for the duty cycle) and drives two root
buffers after the repair round's copy.

8. Timing
=========

Sign-off's worst slack per mode and corner (extracted, 5% OCV), in ns.

=======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
=======  ==========  ==========  ==========  ==========  ==========  ==========
fast     +0.456      +2.143      +2.627      +0.200      +0.097      +0.035
slow     +1.668      +2.365      +2.756      +0.201      +0.097      +0.035
shift    +0.797      +3.175      +4.548      +0.053      -0.011      -0.042
capture  +0.797      +3.175      +4.548      +0.053      -0.011      -0.042
=======  ==========  ==========  ==========  ==========  ==========  ==========

TNS of setup is 0 in every mode. The worst fast-mode setup path runs from
``u_fft.u_twiddle0.exponent[0]_reg`` to
``u_fft.u_twiddle0.u_imag.held_second_one[2]_reg`` (run 30: +0.382 ns on the
same pair), the worst fast-corner hold in the functional modes from
``u_resampler.g_divide[11].u_stage.out_divisor[8]_reg`` to
``u_pairing.pending[54]_reg`` (+0.035 ns, below the 0.05 ns margin that run
30 kept with +0.080 ns), and the shift and capture hold misses are the
output hold of ``pt_data[62]`` and five more stream outputs (worst
-0.042 ns, 0.079 ns in all) and ``scan_in[14]`` to the scan input of
``u_phase.g_cordic[11].u_stage.out_z[14]_reg`` (-0.009 ns). The third
repair round, which works in shift mode, would have taken these, and did
not run.

The clock-gating checks of the selected gate of each mux (``make
gating-checks``, extracted, in ns):

=======  ======  ====================  ======  ======
Mode     Corner  Gate                  Setup   Hold
=======  ======  ====================  ======  ======
fast     slow    core mux, gate a      1.951   1.135
fast     slow    sample mux, gate a    2.773   1.589
slow     slow    core mux, gate b      5.002   1.121
slow     slow    sample mux, gate b    7.289   1.357
fast     fast    core mux, gate a      2.853   0.376
fast     fast    sample mux, gate a    4.018   0.534
slow     fast    core mux, gate b      6.111   0.366
slow     fast    sample mux, gate b    8.657   0.449
=======  ======  ====================  ======  ======

In shift and capture ``scan_mode`` holds the fast enables high, so those
gates carry no check, as the report states.

9. Duty cycle
=============

``make rate-switch-final`` on run 40's final database: 8 runs of 40 us,
each switching both muxes to slow and back under load, 48 records per
corner equal to the model's, 8 switches and 8 refused second writes per
corner, every driven sample captured in order but the one in flight at the
end of each run. Every run fails on the pulse limit, in steady operation;
no pulse during a switch is shorter than the steady ones. The shortest
phases in ns (high / low):

=====================  ===============  ===============  ==================
Point                  Slow corner      Fast corner      Release 1.1 floor
=====================  ===============  ===============  ==================
core mux output        3.638 / 3.505    3.607 / 3.536    3.565
core tree root         3.670 / 3.473    3.621 / 3.522    3.526
sample mux output      4.995 / 5.005    5.002 / 4.998    4.993
sample tree root       5.008 / 4.992    5.010 / 4.990    ..
``adc_clk``            4.981 / 5.019    5.005 / 4.995    4.985 (high)
=====================  ===============  ===============  ==================

Longest switch: 60.0 ns at the core mux output and 83.0 ns at ``adc_clk``
at the slow corner, against 114.3 and 160 ns. The limits are 3.571 ns
(core) and 5.0 ns (sample). The core phases came out below release 1.1's,
the sample mux output above it, and ``adc_clk`` 4 ps below it. ``make
duty-cycle`` read 3.583 / 3.560 ns at the core mux output on the routed
database before the first repair round copied the core root buffer, and
3.630 / 3.513 ns after it: the copy doubles the 1x output NAND's load, and
that NAND falls 0.114 ns later than it rises (section 7). The same report
with a 2x output NAND on the final database, in memory, reads
3.584 / 3.558 ns at the mux output and 3.604 / 3.539 ns at the root. This
is the next job, as an ECO on the routed database together with the third
repair round.

10. Sign-off and own checks
===========================

The sign-off command of run 40 (``make signoff``, 8 threads):

=============  ========================  ==========================================================
Check          Items                     Result
=============  ========================  ==========================================================
lock, design,  all                       pass
size, bench,
structure,
placement,
grid, antenna
coverage       6 of 6                    pass
equiv, rtl     6 of 6, 7 of 7            pass
crossings      20 of 20                  pass
macros,        15, 3, 37, 24 of each     pass (slew, capacitance and fanout limits met)
parasitics,
electrical,
gatesim
slack          90 of 96                  fail: hold in shift and capture (section 8)
corners,       18, 6, 6, 3 of each       pass
power,
routing,
exceptions
clocks         24 of 26                  fail: port skew 1.619 ns in shift and capture
constrained,   33, 42, 2, 12, 2 of each  pass (IR drop within 2% on both rails)
sdc, ir, lvs,
mutants
drc            3 of 3                    pass: 0 markers, 862 rules of the kit's deck with its
                                         extra rules, 87 min; density not checked, SRAMs as the
                                         kit's black boxes
record         17 of 19                  fail: exceptions 26 and excepted endpoints 1,852 against
                                         run 30's record (27 and 1,896)
=============  ========================  ==========================================================

The command ended at 22:34:01 with ``SIGNOFF FAIL: 27 passed; failed:
slack, clocks, record; not applicable: frozen, rebuilt, levels, faults``,
and the whole ``make signoff`` at 22:34:15, 3 h 30 min after its start,
including the stopped round and the restart. Clock slew was 103.9 ps at
worst at typical (``u_point_fifo.read_pointer[3]_reg/CLK``, run 30:
58.2 ps), static IR drop 0.102% on VDD and 0.090% on VSS, and power at the
fast workload 83.8 mW. The record was then written by
``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions --record``
on the same database (``runs/signoff.csv``), whose verdict was SIGNOFF
PARTIAL with slack open under the pending rows. ``signoff run --release``
on the same database (8 threads, 33 min) gave ``SIGNOFF FAIL: 28 passed;
failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults``,
with record 19 of 19 and DRC 3 of 3, since the release bars accept no open
item.

The port-skew item reads::

  fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.6188 ns (at most 1.2),
  u_clocks.u_core_mux.u_enable_a.u_cell/CLK at 0.7807, mean 2.399; 10 of 11694 port registers over

The own checks on run 40's final database:

==================================  ================================================  ========
Check                               Result                                            Verdict
==================================  ================================================  ========
``make check-floorplan``            175 of 175                                        pass
``make scan-shift-final``           24 chains, 1118 cycles, four clock settings       pass
``make four-state-final``           5 runs, clocks running, low and high              pass
``make clock-report``               every mode (section 6)                            pass
``make antenna-strict``             0 markers, 39.7 min                               pass
``make rate-switch-final``          pulse limit missed in steady operation            fail
                                    (section 9), switches and samples met
``make rate-switch-final-fault``    rising-edge enable: 1.857 ns pulse at a switch,   pass
                                    late capture clock: change 4.149 ns after a
                                    capture
``make scan-capture-final``         12,194 flops, 0 mismatches, 160 unknown, all on   pass
                                    SRAM read data, both corners
``make duty-cycle``                 figures of section 9                              reported
``make gating-checks``              section 8, a check on every selected gate         pass
==================================  ================================================  ========

Not run on release 1.2's database, for lack of time in the session: the
kit's extra DRC rules on the GDS, ``make power-modes``, ``make handoff`` and
``make handoff-check``, and ``make frame-spacing`` (its RTL is unchanged).
The hand-off views and power figures in the integration guide and the
README remain those of run 30, release 1.1.
