.. ============================================================================
.. 2026-12-23-release-1.3.rst : run 41, release 1.3
.. ============================================================================

===========================================================
Run 41: reset-safe crossings, scan_en timing, release 1.3
===========================================================

1. Cause
========

Release 1.2 (run 40) left faults that simulation at the ports and a reading
of the crossings and constraints found:

* A core reset cleared the status snapshot while the fabric could still copy
  it behind an acknowledge already in its synchronizer, so ``CHIRPS`` and
  ``PAIRS`` read 0 during the reset.
* A core reset clears the sample FIFO's read pointer as it raises the flush
  request, and the two cross on separate synchronizers, so the write side
  could count a sample lost in ``OVERFLOW`` that was never lost. The point
  FIFO's write side had the same fault at a fabric reset, where a stalled
  pair could begin in the cycle before the flush and be aborted.
* A sample reset cleared the Gray-coded ``OVERFLOW`` count in one step, and
  the fabric could take a mix of old and cleared bits.
* A start waiting for its spacing at a sample FIFO discard opened a chirp
  after the discard and restarted the spacing, so the next chirp waited a
  second time (``OVERFLOW`` about 400).
* A CFAR start waited one cycle when pairing took or released a peak list in
  that cycle, so the third of three frames back to back was written one
  cycle before its bank was released (``make frame-spacing``).
* ``scan_en`` carried case analysis in every mode, so no path from it was
  timed.

The layout of run 40 also missed hold in shift and capture (-0.042 ns),
because its third repair round never ran, and the sign-off port skew in scan
mode (1.62 ns against 1.2 ns).

2. Changes
==========

Commits f8667f1, c0b407a and fe922dd change the RTL and add the directed
testbench ``tb/release_faults_tb.sv`` (verification plan, section 3.1).
Commit f1d104d changes the constraints and the clock-tree script:

* Shift mode leaves ``scan_en`` to the tester, with the 12 ns budget on
  ``scan_clk``, so its setup and hold are timed at every scan flop and clock
  gate (``make scan-enable-timing``).
* In shift and capture, the reset paths to the ten fast-side flops of the
  glitch-free muxes get the bound of the release synchronizers instead of
  the tester's budget, because with ``scan_mode`` high the gates pass input a
  whatever those flops hold.
* ``tree_fanout_split`` no longer counts antenna diodes, which sign-off does
  not count as fanout, so a diode on the core root net no longer makes a
  repair round copy the root buffer.

3. Run
======

Run 41 is ``make signoff THREADS=8`` from a clean checkout of commit c0b407a
with an empty build folder, started at 09:22:51. Later commits change only
the testbench, scripts of the project's own checks and documents.

==========================  ========  ===========
Stage                       Ended     Minutes
==========================  ========  ===========
synthesis                   09:25:16  2.4
floorplan, scan, placement  09:29:20  4.1
clock tree (4 modes)        09:46:35  17.3
global route                09:54:02  7.5
detailed route, antennas    10:57:13  63.2
first repair round          11:14:33  17.3
second repair round         11:36:01  21.5
third repair round (shift)  12:26:52  50.9
GDS                         12:27:17  0.4
==========================  ========  ===========

All three repair rounds ran. Core skew, written by the tree builder at each
stage in fast mode, was 0.298 ns at the clock-tree stage, 0.408 ns at global
route (run 40: 0.497 ns) and 0.303 ns after the first and second rounds
(run 40: 0.439 ns after the first), and no round copied the core root
buffer. The third round found shift-mode hold at -0.054 ns (fast corner)
before its repair::

  before   shift    slow       1.587      0.000    -0.052     -0.053
  before   shift    fast       4.887      0.000    -0.054     -0.061

4. Sign-off of run 41
=====================

The sign-off command ran on run 41's final database from ``make signoff``.
Every check up to LVS ended before the run was stopped during DRC (the
kit's extra rules), at 14:03, to give run 42 the machine:

==============  ==========================================================
Check           Result
==============  ==========================================================
bench           19 of 19, throughput 717 / 717, pair latency 633 / 626
mutants         pass, survivors 90, 91 and 110 (section 8)
slack           fail only on the two pending rows of hold in shift and
                capture, under which nothing fails any more
clocks          fail only on the pending row of port skew in scan mode,
                under which nothing fails any more
electrical      fail, 2 pins over the slew limit in every mode
                (section 5)
crossings       22 of 22
constrained     33 of 33, exceptions 3 of 3, sdc 42 of 42
ir              VDD 1.36 mV, VSS 1.29 mV (0.11%)
lvs             12 of 12
drc             not finished
==============  ==========================================================

Worst slack from the command's timing tables, in ns (setup at the slow
corner, hold at the fast corner, register and port paths):

=============  ===============  ===============  ===============  ===============
Mode           Setup, run 40    Setup, run 41    Hold, run 40     Hold, run 41
=============  ===============  ===============  ===============  ===============
fast           +0.456           +0.288           +0.035           +0.079
slow           +1.668           +2.390           +0.035           +0.079
shift          +0.797           +3.761           -0.042           +0.053
capture        +0.797           +3.761           -0.042           +0.053
=============  ===============  ===============  ===============  ===============

The worst fast-mode setup path is again in the FFT's first twiddle product
(``u_fft.u_twiddle0.u_imag.held_second_one[1]_reg``), 0.168 ns worse than in
run 40 on a new placement of the same logic. The worst hold in shift and
capture is the output ``ahb_hrdata[21]``.

5. Slew stage (run 42)
======================

The one electrical miss is a data net::

  fail slew/fast/slow_1p08V_125C: 2 pins over; worst u_phase.cordic_y[258]_reg/D 3.04 ns (at most 2.507), _108599_/Y 3.037 ns (at most 2.507)

``_108599_`` is an ``sg13g2_o21ai_1`` at (478, 571) um driving a CORDIC
register at (276, 722) um. The repair rounds size drivers on extracted
parasitics but cannot buffer, and the cell has no larger size. Commit
aa7f586 adds ``flow/eco_slew.tcl`` after the third round, which puts a
buffer beside each such driver and reroutes the touched nets. Run 42 is
run 41's build folder copied into a clean checkout of aa7f586, where
``make signoff THREADS=8`` redid only the slew stage, the GDS and sign-off
(started 13:16, GDS at 14:02). It found the one driver and rerouted 2 nets.

6. Clock report
===============

``make clock-report`` on run 41's final database (slow corner, extracted)
passes in every mode. Times in ns as in release 1.2's record.

===========  ======  =============  =====  =====  =====  =====  =====  ======
Mode         Domain  Clock          Root   Min    Max    Skew   Lead   Status
===========  ======  =============  =====  =====  =====  =====  =====  ======
fast         core    clk_core       0.946  2.290  2.602  0.312  0.106  ok
slow         core    clk_core_div2  1.012  2.357  2.669  0.312  0.106  ok
shift        core    scan_clk       0.960  2.304  2.616  0.312  0.106  ok
fast         sample  clk_smp_f      0.659  1.307  1.424  0.117  0.055  ok
slow         sample  clk_smp_s      0.443  1.090  1.207  0.117  0.055  ok
shift        sample  scan_clk       0.942  1.590  1.707  0.117  0.055  ok
fast, slow   fabric  clk_fab        0.674  1.613  1.838  0.225  0.000  ok
shift        fabric  scan_clk       0.503  1.442  1.667  0.225  0.000  ok
===========  ======  =============  =====  =====  =====  =====  =====  ======

Capture equals shift. Against run 40, core insertion fell from 2.766 to
2.602 ns in fast mode and from 2.876 to 2.669 ns in slow mode, core skew
from 0.419 to 0.312 ns and the core macro lead from 0.164 to 0.106 ns. The
fabric tree is 0.034 ns later in fast mode (1.838 against 1.804 ns).

7. Pulse widths
===============

``make rate-switch-final`` on run 41's final database (8 runs, 1,598 s)
fails, as in run 40, on the pulse limit in steady operation only. Shortest
high and low phases in ns:

==========================  ===============  ===============  ===============  ===============
Point                       Slow, run 40     Slow, run 41     Fast, run 40     Fast, run 41
==========================  ===============  ===============  ===============  ===============
core mux output             3.638 / 3.505    3.585 / 3.558    3.607 / 3.536    3.584 / 3.559
core tree root              3.670 / 3.473    3.604 / 3.539    3.621 / 3.522    3.595 / 3.548
sample mux output           4.995 / 5.005    5.007 / 4.993    5.002 / 4.998    5.006 / 4.994
sample tree root            5.008 / 4.992    5.020 / 4.980    5.010 / 4.990    5.014 / 4.986
``adc_clk``                 4.981 / 5.019    4.995 / 5.005    5.005 / 4.995    5.009 / 4.991
==========================  ===============  ===============  ===============  ===============

The limits are 3.571 ns for the core clock and 5.0 ns for the sample
clock. The core mux output now drives the root buffer alone (the bench
reports one load), and the core phases come 0.05 to 0.07 ns nearer the
limit. The sample root's low phase is 12 ps shorter than in run 40.
``make duty-cycle`` shows why: the root buffer (``sg13g2_buf_16``) falls
0.181 ns against a 0.168 ns rise, because its input falls with a slew of
0.118 ns against 0.094 ns from the 2x output NAND. Rate switches took at
most 60.1 ns at the core root and 82.9 ns at ``adc_clk`` (slow corner),
against 114.3 and 160 ns, and all 48 records matched.

8. Checks
=========

==================================  ================================================  ========
Check                               Result                                            Verdict
==================================  ================================================  ========
``make check-floorplan``            175 of 175                                        pass
``make scan-shift-final``           24 chains, 1118 cycles, four clock settings       pass
``make four-state-final``           5 runs                                            pass
``make clock-report``               every mode (section 6)                            pass
``make antenna-strict``             0 markers, 33.7 min                               pass
``make scan-enable-timing``         12,229 scan flops and 133 clock gates timed;      pass
                                    worst hold +0.947 ns (slow), +0.308 ns (fast),
                                    setup +21.2 ns
``make scan-enable-timing-fault``   12,362 of 12,362 pins untimed                     pass
``make gating-checks``              every selected gate has both checks               pass
``make rate-switch-final``          pulse limit missed in steady operation            fail
                                    (section 7)
==================================  ================================================  ========

Clock-gating setup and hold slack in ns: fast mode at the slow corner core
2.138 / 1.017, sample 2.499 / 1.828; slow mode at the slow corner core
5.322 / 0.945, sample 7.053 / 1.504; fast mode at the fast corner core
2.913 / 0.337, sample 3.932 / 0.607.

The mutant check kept three survivors. 90 and 110 are the known ones
(110 is the former 109, renumbered by the new logic in ``rve_config``).
91 removes the acknowledge's hold term, so the acknowledge is a one-cycle
pulse and the core takes a new snapshot every three cycles. A probe of the
top-level testbench found no difference at the ports in any run: the
fabric copies more often, each copy is whole in RTL simulation, and no
counter rule of the interface description fails. A check on the handshake
nets kills it (every run fails), but the sign-off command's design check
rejects a testbench that reaches inside the design, so it is not kept.

Not run on run 41's or run 42's database: ``make power-modes``,
``make handoff``, ``make handoff-check`` and ``make scan-capture-final``.

9. Run 42
=========

``make signoff THREADS=8`` in the clean checkout of aa7f586 on run 41's
build folder redid the slew stage (one buffer, 2 nets rerouted, one antenna
repair pass), the GDS (14:02) and the sign-off command with the project's
own checks. The command's checks up to mutants all passed, electrical
37 of 37 and slack 96 of 96 among them, clocks 26 of 26 with the scan port
skew met, crossings 22 of 22, LVS 12 of 12 and IR drop, and DRC passed 3
of 3 items (the kit's deck with its extra rules, 6,167 s into the run). The
verdict::

  FAIL  record       15 of 19 items passed, 0 s
          fail excepted_endpoints: 1896, recorded as 1852 (within 0.02)
          fail exceptions: 28, recorded as 26 (within 0.02)
          fail setup_slack_ns: 0.28751, recorded as 0.45632 (within 0.143)
          fail timed_endpoints: 1.585e+05, recorded as 1.4572e+05 (within 2.91e+03)
  SIGNOFF FAIL margilan_rve (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record is run 40's. The two new exceptions are the scan-mode reset
bound to the clock muxes' fast sides, the timed endpoints grew with
``scan_en``'s 12,362 test-enable pins, and setup slack is the fast-mode
loss of section 4. Figures of the run: setup slack 0.288 ns, hold 0.053 ns,
power 83.61 mW, 81,413 synthesized cells, cell area 1.587 mm2, wire length
3.98 m. The own checks of ``make signoff`` passed (floorplan 175 of 175, scan shift 4 runs, four-state 5
runs, clock report, strict antenna deck).

On run 42's final database:

==============================  =================================================================  ========
Check                           Result                                                             Verdict
==============================  =================================================================  ========
``make scan-capture-final``     12,229 flops, 0 mismatches, 160 unknown, all on SRAM read data     pass
``make power-modes``            fast 83.61 mW (clock 20.54), slow 40.64 mW, 100% of pins           pass
                                annotated
``make handoff``                every view written (18.6 min)                                      pass
``make handoff-check``          layout, netlists, SPEF and SDC read back; timing models miss the   fail
                                flat timing at the ADC inputs and at ``scan_out[22]``
==============================  =================================================================  ========

The model check compares each timing model with flat timing without
derates, within 0.030 ns. The fast and slow modes fail at every ADC input
(191 ports at the slow corner, 46 at the fast corner), whose hold reads up
to 2.15 ns apart and setup up to 0.056 ns, against the forwarded
``adc_clk``. Release 1.2 moved that clock's source to the sample mux
output, and its database never ran the check. Shift and capture fail at
``scan_out[22]`` hold at the slow corner (0.509 ns flat, 0.559 ns model).
The item stands in ``signoff/pending`` as ``handoff_models``; the cause in
the model writer was not traced.

A record run on the same database,
``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions --record``,
wrote run 42's 17 figures into ``runs/signoff.csv`` (8 checks passed, 20
min at 12 threads). ``signoff run --release`` was not run on run 42's database for lack of
time in the session.

10. Runs 43 and 44
==================

Run 42 left three figures open: the sample root's low phase (4.980 ns,
below run 40's 4.992 ns), fast-mode setup slack (+0.288 ns against
+0.456 ns in run 40) and the timing models, which missed the flat timing at
the ADC inputs.

Run 43 is ``make signoff THREADS=8`` from a clean checkout of commit
fe22369 (run 42's design and flow) with an empty build folder, started at
17:10, and stopped once its GDS was written. It reached that GDS in 1 h
45 min, against run 41's 3 h 4 min at the same thread count, and its
figures follow run 41 and run 42: the second round starts at +0.288 ns
fast-mode setup slack, the third finds shift-mode hold at -0.052 and
-0.054 ns, and the slew stage buffers the same driver (``_108599_``).

==========================  ========  =======
Stage                       Ended     Minutes
==========================  ========  =======
synthesis                   17:11:32  0.9
floorplan, scan, placement  17:12:50  1.3
clock tree (4 modes)        17:20:17  7.5
global route                17:23:09  2.9
detailed route, antennas    17:53:03  29.9
first repair round          18:04:17  11.2
second repair round         18:13:42  9.4
third repair round (shift)  18:40:00  26.3
slew stage                  18:55:44  15.7
==========================  ========  =======

Trial swaps with ``make duty-cycle`` on run 43's slew-stage database
(``DUTY_CHANGE``, in memory) gave the steady phases of the sample paths one
cell at a time. An ``sg13g2_buf_8`` root evened out the root, but moved the
mux output and ``adc_clk`` 12 and 28 ps towards a short high phase at the
slow corner. The forwarded clock's buffer at 16x and the ``adc_clk`` port
buffer at 2x gave 5 and 23 ps of that back on ``adc_clk`` alone. Predicted
high and low phases in ns, slow corner, fast mode:

======================  ===============  ===============  ===============
Cells                   Mux output       Sample root      ``adc_clk``
======================  ===============  ===============  ===============
as routed               5.001 / 4.999    5.013 / 4.987    4.986 / 5.014
root 8x                 4.989 / 5.011    4.991 / 5.009    4.958 / 5.042
root 8x, 16x and 2x     4.989 / 5.011    4.991 / 5.009    4.985 / 5.015
======================  ===============  ===============  ===============

The prediction and the timed simulation differ by a few picoseconds, and
the simulation's high phase was 4 to 9 ps longer than the prediction on
this database and on run 44's, so the choice was judged from both corners
together. Commit 15cca21 adds the trim
stage (``flow/eco_trim.tcl``) after the slew stage with these three cells.
It also sizes up logic cells of fast-mode paths under 0.5 ns of setup
slack, registers held at their size. Commit bb10999 mends the timing
models (section 11).

Run 44 is run 43's build folder copied into a clean checkout of bb10999,
where ``make signoff THREADS=8`` redid only the trim stage, the GDS and
sign-off, started at 19:34. The trim stage swapped the three cells, found
two fast-mode endpoints under the margin and sized up four cells, and
rerouted 14 nets; GDS at 19:43::

  before   fast     slow       0.288      0.000     0.165      0.000
  before   fast     fast       1.467      0.000     0.079      0.000
  after    fast     slow       0.563      0.000     0.165      0.000
  after    fast     fast       1.478      0.000     0.079      0.000

11. Timing models
=================

The model check failed for two reasons, both from release 1.2's clock
block, whose gate enables carry no case analysis.

* ``adc_clk`` is a generated clock on the port with the sample mux output
  as its source. Without ``-combinational``, OpenSTA also traces its late
  latency through the mux's falling-edge enable flop into the gate NAND's
  enable pin, a path that no clock edge takes while the mux is settled. On
  the clock-tree database at the slow corner this gave ``adc_clk`` 1.622 ns
  early and 3.508 ns late latency. The model kept the late figure in its one
  arc and used it for hold too, so ADC input hold read about 1.9 ns better
  in the model than flat.
* OpenSTA takes a pin's late slew from every arc into it, also from an input
  held by case analysis (``scan_mode`` at the test muxes) or driven only by
  a mux enable. The late clock then runs up to 60 ps behind the early one,
  which the model keeps as its clock-to-output and the flat block credits
  back. This moved the hold of ``scan_out[22]`` and of the fabric outputs by
  up to 55 ps.

Commit bb10999 changes only ``scripts/model_sdc.tcl``, which writes the
constraints that the model writer and the check's flat side both read:
``adc_clk`` becomes a combinational generated clock, and the arcs from the
clock block's non-clock inputs to its clock outputs are disabled. Sign-off
and the hand-off SDC keep the mode files as they are, where the extra late
latency makes ADC-bus setup about 1.8 ns pessimistic. On the clock-tree
database the check went from 191 failing port checks (fast mode, slow
corner) to none, and ``make handoff-check-models-fault`` still fails.

12. Sign-off of run 44
======================

The sign-off command in ``make signoff`` passed every check but the record
(29 passed; DRC 3 of 3 with the kit's extra rules in 3,088 s, LVS 12 of 12,
electrical 37 of 37, slack 96 of 96, clocks 26 of 26, crossings 22 of 22,
IR drop 1.35 mV on VDD and 1.23 mV on VSS)::

  FAIL  record       18 of 19 items passed, 0 s
          fail setup_slack_ns: 0.54866, recorded as 0.28751 (within 0.143)
  SIGNOFF FAIL margilan_rve (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record held run 42's figures, and the trim stage raised setup slack
beyond its tolerance. A record run
(``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions --record``)
then wrote run 44's figures into ``runs/signoff.csv``, and
``signoff run --release`` on the same database gave SIGNOFF PASS (30 passed, record 19 of 19,
frozen, rebuilt, levels and faults not applicable, 17.8 min at 8 threads)::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS margilan_rve: 30 passed; not applicable: frozen, rebuilt, levels, faults

The design is signed off by the command, not by the specification's rule,
since ``make rate-switch-final`` fails.

Worst slack from the command's timing tables, in ns (setup checks at the
slow corner, hold at the fast corner):

=============  ===============  ===============  ===============  ===============
Mode           Setup, run 40    Setup, run 44    Hold, run 40     Hold, run 44
=============  ===============  ===============  ===============  ===============
fast           +0.456           +0.549           +0.035           +0.079
slow           +1.668           +2.390           +0.035           +0.079
shift          +0.797           +3.757           -0.042           +0.053
capture        +0.797           +3.757           -0.042           +0.053
=============  ===============  ===============  ===============  ===============

The command's overall worst late slack also counts recovery and
clock-gating checks, which are lower in slow mode (+1.760 ns, recovery of
the core mux's fast enable flop from its release synchronizer) and in shift
and capture (+0.968 ns, the reset ports' bound to the sample mux's enable
flops). The fast-mode path is again the FFT's first twiddle product
(``u_fft.u_twiddle0.u_imag.held_second_one[1]_reg``).

``make rate-switch-final`` on run 44's final database (8 runs, 728 s)
fails on the steady pulse limit only. Shortest high and low phases in ns:

==========================  ===============  ===============  ===============  ===============
Point                       Slow, run 40     Slow, run 44     Fast, run 40     Fast, run 44
==========================  ===============  ===============  ===============  ===============
core mux output             3.638 / 3.505    3.585 / 3.558    3.607 / 3.536    3.584 / 3.559
core tree root              3.670 / 3.473    3.604 / 3.539    3.621 / 3.522    3.595 / 3.548
sample mux output           4.995 / 5.005    4.999 / 5.001    5.002 / 4.998    5.003 / 4.997
sample tree root            5.008 / 4.992    5.004 / 4.996    5.010 / 4.990    5.006 / 4.994
``adc_clk``                 4.981 / 5.019    5.002 / 4.998    5.005 / 4.995    5.012 / 4.988
==========================  ===============  ===============  ===============  ===============

Every sample point at the slow corner and the sample root at the fast
corner are nearer 5.0 ns than in run 40 or run 41, and the shortest sample
phase rose from 4.981 ns (run 40) and 4.980 ns (run 41) to 4.988 ns. At the
fast corner the mux output's low phase is 1 ps and ``adc_clk``'s 7 ps
below run 40's at those points (3 ps below run 41's at ``adc_clk``). The
core phases are run 41's. Switches took at most 60.1 ns at the core root
and 83.0 ns at ``adc_clk`` (slow corner), and all 48 records matched.

Other checks on run 44's final database:

==================================  =================================================  ========
Check                               Result                                             Verdict
==================================  =================================================  ========
``make check-floorplan``            175 of 175                                         pass
``make scan-shift-final``           24 chains, 1118 cycles, four clock settings        pass
``make four-state-final``           5 runs                                             pass
``make clock-report``               every mode; sample 1.450 ns fast, skew 0.099 ns    pass
``make antenna-strict``             0 markers, 22.1 min                                pass
``make scan-capture-final``         12,229 flops, 0 mismatches, 160 unknown, all on    pass
                                    SRAM read data
``make scan-enable-timing``         12,362 pins timed; hold +0.987 ns (slow),          pass
                                    +0.351 ns (fast), setup +21.2 ns
``make gating-checks``              every selected gate has both checks                pass
``make power-modes``                fast 83.61 mW (clock 20.53), slow 40.64 mW         pass
``make handoff``                    every view written                                 pass
``make handoff-check``              every view read back; models within 1.6 ps of      pass
                                    flat timing at the slow corner, 15 ps in shift
``make rate-switch-final``          pulse limit missed in steady operation (above)     fail
==================================  =================================================  ========

Clock-gating setup and hold slack in ns: fast mode at the slow corner core
2.138 / 1.017, sample 2.509 / 1.819; slow mode at the slow corner core
5.322 / 0.945, sample 7.056 / 1.503; fast mode at the fast corner core
2.913 / 0.337, sample 3.935 / 0.604.

The mutant check kept survivors 90, 91 and 110, as in run 41. Not run on
run 44's database: ``make frame-spacing`` and ``make release-faults``
(RTL simulations, unchanged since run 41).
