# Margilan-RVE

Margilan-RVE is the chirp-linearizing range-velocity extractor of an FMCW
lidar receiver, one instance per chip, implemented flat in IHP SG13G2 at a
140 MHz core clock. It takes beat and reference-interferometer samples from
the ADC, resamples each chirp uniformly in optical frequency, computes a
256-point Hann-windowed power spectrum, detects peaks with a cell-averaging
CFAR, pairs up-chirp and down-chirp peaks into range and velocity, and
streams 64-bit point records to the fabric. An AHB-Lite slave holds
configuration and status. Seven SRAM macros hold the sample FIFO, the FFT
delay lines and the spectrum banks.

![Routed layout](doc/images/layout.png)

## Targets and results

The table gives each target of the specification against the measured
figure of the release database, run 40: `make signoff THREADS=8` from a
clean checkout of commit 89d46a1, whose design and flow release 1.2 ships,
finished from its first repair round (`runs/2026-12-22-release-1.2.rst`).
Runs are listed in `runs/README.rst`. Timing is sign-off's, with extracted
parasitics, 5% OCV and the specification's uncertainties. The SRAM timing
views are the kit's. The timed simulations were made on run 40's final
database.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, fast (`bench_chirp_cycles`) | at most 717 core cycles per chirp | 717 | sign-off, run 40 |
| Throughput, slow (`bench_chirp_cycles_slow`) | at most 717 | 717 | sign-off, run 40 |
| Pair latency, fast (`bench_pair_latency_cycles`) | at most 900 core cycles | 633 | sign-off, run 40 |
| Pair latency, slow (`bench_pair_latency_cycles_slow`) | at most 900 | 626 | sign-off, run 40 |
| Rate switch | within 8 slow-clock cycles (114.3 ns core, 160 ns sample) | met: core mux output 60.0 ns, `adc_clk` 83.0 ns (slow corner); 8 switches a corner, 48 records equal to the model's, every second write refused | `make rate-switch-final`, run 40 |
| Shortest clock pulse | at least 3.571 ns in the core clock, 5.0 ns in the sample clock | missed by the steady clock path: low phase 3.505 ns at the core mux output and 3.473 ns at the core tree root, high phase 4.981 ns at `adc_clk` (slow corner); the sample mux output and root within 8 ps; no pulse during a switch is shorter than the steady ones | `make rate-switch-final`, run 40 |
| Setup, slow corner, every mode | slack at least 0 | met: fast +0.456 ns, slow +1.668 ns, shift and capture +0.797 ns; TNS 0 | sign-off, run 40 |
| Hold, fast and slow corners, every mode | slack at least 0 | met in fast and slow (+0.035 ns at the fast corner); missed in shift and capture, -0.042 ns at the fast corner on stream outputs and one scan input | sign-off, run 40 |
| Insertion delay, core | 3.0 ns | met: fast 2.766 ns, slow 2.876 ns, shift and capture 2.749 ns | clock report, run 40 |
| Insertion delay, sample and fabric | 2.7 ns | met: sample 1.550, 1.246 and 1.762 ns, fabric 1.804, 1.804 and 1.660 ns (fast, slow, shift) | clock report, run 40 |
| Skew | 0.6 ns per domain | met: core 0.419 ns, sample 0.150 ns, fabric 0.165 ns | clock report, run 40 |
| Macro clock lead | 0.2 ns | met: core 0.164 ns, sample 0.053 ns | clock report, run 40 |
| Antennas, kit's deck made stricter | ratio at most 200, up to 220 listed | 0 markers | `make antenna-strict`, run 40 |
| Starting utilization | 53% | 53.42% on the fixed outline | floorplan check, run 40 |

Clock slew, driver loads, static IR drop, DRC and LVS of run 40 are given
in the run record, section 10.

## Power

The block's power at the workload of each functional mode, from
`make power-modes` on run 30's final database (release 1.1; not run on
release 1.2's database) (typical corner, extracted
parasitics, the sign-off command's own power runs):

| Figure | Fast mode | Slow mode |
|---|---|---|
| Core and sample tree clocks (MHz) | 139.7 and 99.8 | 70.6 and 50.4 |
| Total power (mW) | 85.43 | 41.67 |
| Clock tree cells and clock gates (mW, share) | 22.48 (26.3%) | 11.69 (28.0%) |
| Registers (mW, share) | 41.22 (48.3%) | 20.08 (48.2%) |
| Combinational logic (mW, share) | 10.81 (12.7%) | 4.71 (11.3%) |
| SRAM macros (mW, share) | 10.91 (12.8%) | 5.19 (12.5%) |
| Flops behind a clock gate | 68.5% | 68.5% |
| Flops behind an open / closed gate, time-weighted | 16.2% / 52.4% | 15.0% / 53.5% |
| Leakage, typical / slow corner (mW) | 0.022 / 0.079 | 0.022 / 0.079 |

## Release 1.2

Release 1.2 is the commit that adds its entry to `CHANGELOG.md`. Its design
and flow are those of commit 89d46a1, and its figures come from run 40. It
changes the clock block alone: NAND glitch-free muxes with enables taken on
the falling edge of the gated clock, NOR test muxes on the fast inputs, an
unbuffered divider held in reset in scan mode, and a clock tree with cloned
clock gates, gates raised one level, longer repeater steps and the fast
clocks' cells in path order. Core insertion fell from 3.044 to 2.766 ns in
fast mode and from 3.519 to 2.876 ns in slow mode, and the project's clock
report passes in every mode.

`make signoff THREADS=8` from a clean checkout of 89d46a1 (run 40) stopped
in its second repair round, whose own check found that the first round had
let core skew grow from 0.391 to 0.439 ns, when it copied the core root
buffer for an antenna diode. The same build folder was finished from the
first round (`FINISH_STAGE=eco`), 2 h 3 min to GDS and 3 h 30 min in all.
The sign-off command gave SIGNOFF FAIL with 27 checks passed (DRC 0
markers on 862 rules with the kit's extra rules, LVS 12 of 12, IR drop
0.102% and 0.090%, clock slew 103.9 ps) and slack, clocks and record
failed; the record was then written by a run of its own, and
`signoff run --release` on the same database gave SIGNOFF FAIL (28 passed,
slack and clocks failed). The open items are hold in shift and
capture (-0.042 ns, which the third repair round would have taken), the
port skew of the fast-side clock mux flops in scan mode, and the core
clock's duty cycle, whose low phase the root buffer's copy shortened below
release 1.1's (Status).

Release 1.1 stays buildable from its commit (d3fabfd for design and flow).

## Release 1.1

Release 1.1 is the commit that adds its entry to `CHANGELOG.md`. Its design
and flow are those of commit d3fabfd (the RTL is release 1.0's, frozen at
35b0721), and its figures come from run 30. It changes the clock-tree,
repair and routing scripts: clusters kept to one side of a macro, drivers
sized with a routed margin, repeaters laid around macros, clock wires on
Metal3 to Metal5, no clock cell in series in the repair rounds, a skew
check at every stage that fails a round which lets skew grow, inverter
pairs and smaller cells on the clock paths for the duty cycle, and reset
and scan-enable trees at placement. Core skew fell from 0.760 to 0.421 ns
and fast-mode core insertion from 3.370 to 3.044 ns; fast-mode setup rose
from +0.044 to +0.382 ns.

`make signoff THREADS=8` from a clean checkout of d3fabfd reached GDS in
59 min and ended after 1 h 39 min (run 30), on an idle 15-core machine.
The sign-off command failed only `record` there, since `--record` and
`--release` run apart; the record was then written by a run of its own, and
`signoff run --release` ran on the same final database. It gave SIGNOFF
PASS at the release bars: 30 checks passed in all four modes (`fast`,
`slow`, `shift` and the scan `capture` mode) on one routed database and one
clock tree, with frozen, rebuilt, levels and faults not applicable, in
11.5 min at 12 threads (DRC 590 rules, the kit's extra rules not run at
this size; record 19 of 19). The project's clock report fails on the same
database (Status), so the block is signed off by the sign-off command but
not by the specification's rule.

Release 1.0 stays buildable from its commit (3d5e66e for design and flow).

## Release 1.0

Release 1.0 is the commit that adds `CHANGELOG.md`. Its design and flow are
those of commit 3d5e66e, and its figures come from run 23. Every view is
rebuilt from committed files: `make signoff THREADS=8` writes the GDS and
runs the sign-off command and the project's own checks, and
`make handoff` and `make handoff-check` then write the hand-off views and
read each back (`doc/integration.rst`, section 2). The back-end stages run
at 8 threads whatever `THREADS` says, since the detailed router's result
depends on its thread count, and run 19's stages up to routing were
byte-identical to run 23's.

## Status

The design is not signed off. On run 40's database the project's clock
report passes in every mode for the first time, and the sign-off command
fails on two checks whose items stand in `signoff/pending` with their
figures:

- hold in shift and capture at the fast and typical corners, -0.042 ns on
  the stream outputs against the tester's 0.0 ns and -0.009 ns on one scan
  input, because the third repair round (shift mode) did not run;
- port skew in shift and capture, 1.62 ns against 1.2 ns, of the ten
  fast-side release, synchronizer and enable flops of the clock muxes,
  which scan_clk reaches at the test mux output and the reset ports reach
  through the scan bypass.

Fast-corner hold in the functional modes is met, at +0.035 ns, under the
0.05 ns margin that release 1.1 kept.

The timed rate-switch simulation fails on the pulse limit in steady
operation: low phase 3.505 ns at the core mux output and 3.473 ns at the
core root against 3.571 ns, below release 1.1's 3.565 and 3.526 ns, and
4.981 ns high at `adc_clk` against 5.0 ns (slow corner). The cause is the
first repair round's copy of the core root buffer on the 1x output NAND
(`runs/2026-12-22-release-1.2.rst`, section 9). The frame-spacing miss of
release 1.1 stands unchanged. The next job is an ECO on run 40's routed
database: a 2x output NAND, the root net without the diode's copy, the
third repair round, and constraints that leave the clock mux flops out of
the scan port budget.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the benches of the four-state reset, scan shift, timed scan capture and timed rate-switch checks, and the spectrum bank monitor of the frame spacing check |
| `model/` | bit-exact reference model |
| `formal/` | SymbiYosys proof that mutant 90 changes no output, and the undecided proof attempt on mutant 109 |
| `tests/cases/` | testbench vectors, generated by `tests/cases/gen_cases.py`, and the inputs and scripts of the fault targets |
| `constraints/` | SDC for the `fast`, `slow`, `shift` and `capture` modes |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing, repair, hand-off |
| `scripts/` | table generators and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, supply feed points and open items |
| `doc/` | specification, interface, plan, design review, integration notes, verification |
| `runs/` | run table, run records and `signoff.csv` |

## Tools

The project needs the installed `signoff` command (version 1.6d), Yosys with
`read_slang`, SymbiYosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT` with OpenROAD-flow-scripts'
platform files under `$FLOW_HOME`.

## Use

| Command | Result |
|---|---|
| `make ci` | the continuous-integration checks (the test command) |
| `make synth`, `make floorplan`, `make place` | the flow up to global placement, in `build/margilan_rve/` |
| `make cts`, `make route`, `make gds` | clock tree, routing, three repair rounds on the routed database (the first with the clock edits, the second in fast mode with buffers for slow clock edges, the third in shift mode), GDS |
| `make gds FINISH_STAGE=eco` | the GDS after the first repair round only |
| `make signoff` | everything to GDS, then `signoff` and, beside it, the project's own checks on the final database |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars (`--record` is refused there and runs on its own) |
| `make handoff` | GDS, LEF, netlists, SPEF at three corners, SDC and timing models for every mode, scan chain description |
| `make handoff-check`, `make handoff-fault` | read-back of every hand-off view, and each check on a bad view |
| `make bench-signoff` | `signoff` on the lock, design, testbench, mutants and coverage |
| `make cases` | regenerates the testbench vectors from the model |
| `make four-state`, `make scan-shift` | four-state reset and scan shift checks |
| `make formal`, `make formal-fault` | the resampler proof, and the same proof on a mutant that must fail it |
| `make formal-109`, `make formal-109-reach` | the pairing proof attempt on mutant 109, and the bounded check for its case without the numbering assumption (each fails unless it completes) |
| `make rate-switch-final`, `make scan-capture-final` | rate switching and scan capture on the final netlist with SDF delays at both corners (`TIMED_DATABASE` names another database) |
| `make frame-spacing`, `make frame-spacing-fault` | frames back to back at the power unit against the CFAR's bank release at both rates, and the same check failing when it sees every release one cycle late |
| `make clock-block`, `make clock-mutants`, `make clock-mutants-fault` | the clock block's own testbench, its five mux mutants (each must be killed), and the mutant run failing on a patch that changes nothing |
| `make gating-checks`, `make gating-checks-fault` | clock-gating setup and hold of the selected gate of each glitch-free mux per mode and corner, and the report failing where case analysis hides a gate's check |
| `make clock-report` | insertion delay and skew per domain and mode |
| `make tree-skew-fault` | the repair round's skew comparison failing on a stage that let skew grow |
| `make duty-cycle`, `make duty-cycle-fault` | rise and fall delays cell by cell along the clock paths at both corners, and the same measurement failing on a mux that lost its fast input |
| `make antenna-strict`, `make antenna-strict-fault` | antenna ratios of the final GDS by a stricter copy of the kit's deck, and the same check failing on a small bad layout |
| `make power-modes` | workload power of the fast and slow modes, the clock tree's share, gated flops and slow-corner leakage |
| `make picture` | the layout picture and the core clock tree picture from the final database |

The test command is `make ci` (CI: 1,163 s on commit 19b18bc, fresh
clone, empty HOME, beside a sign-off run at 8 threads). `make signoff` from
a clean checkout reached GDS in 2 h 3 min at 8 threads in run 40, with a
stop in the second repair round and a restart from the first, and ended
after 3 h 30 min. It runs the project's own checks on the
final database beside the sign-off command: the floorplan check, the scan
shift simulation, the four-state reset simulation, the clock report and
the strict antenna deck. `make scan-unknown-fault` shows the scan capture's
unknown-flop check failing on a small bad netlist.
