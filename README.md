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
figure of run 44, the release run of release 1.3
(`runs/2026-12-23-release-1.3.rst`). Run 43 is `make signoff THREADS=8`
from a clean checkout of commit fe22369 up to its GDS, and run 44 continues
its build folder in a clean checkout of commit bb10999, where the trim
stage evens the sample clock's phases and sizes up the slowest fast-mode
logic. Runs are listed in `runs/README.rst`. Timing is sign-off's, with
extracted parasitics, 5% OCV and the specification's uncertainties. The SRAM
timing views are the kit's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, fast (`bench_chirp_cycles`) | at most 717 core cycles per chirp | 717 | sign-off, run 44 |
| Throughput, slow (`bench_chirp_cycles_slow`) | at most 717 | 717 | sign-off, run 44 |
| Pair latency, fast (`bench_pair_latency_cycles`) | at most 900 core cycles | 633 | sign-off, run 44 |
| Pair latency, slow (`bench_pair_latency_cycles_slow`) | at most 900 | 626 | sign-off, run 44 |
| Rate switch | within 8 slow-clock cycles (114.3 ns core, 160 ns sample) | met: core root 60.1 ns, `adc_clk` 83.0 ns (slow corner); 8 switches a corner, 48 records equal to the model's | `make rate-switch-final`, run 44 |
| Shortest clock pulse | at least 3.571 ns in the core clock, 5.0 ns in the sample clock | missed by the steady clock path: low phase 3.558 ns at the core mux output and 3.539 ns at the core tree root (slow corner); in the sample clock 4.988 ns at `adc_clk` (fast corner), 4.996 ns at the sample root and 4.999 ns at the sample mux output (slow corner); no pulse during a switch is shorter than the steady ones | `make rate-switch-final`, run 44 |
| Setup, slow corner, every mode | slack at least 0 | met: fast +0.549 ns, slow +2.390 ns, shift and capture +3.757 ns; TNS 0 | sign-off, run 44 |
| Hold, fast and slow corners, every mode | slack at least 0 | met: fast and slow +0.079 ns, shift and capture +0.053 ns (fast corner) | sign-off, run 44 |
| `scan_en` setup and hold to `scan_clk` | slack at least 0 at every scan flop and clock gate | met: hold +0.351 ns (fast corner), setup +21.2 ns | `make scan-enable-timing`, run 44 |
| Insertion delay, core | 3.0 ns | met: fast 2.602 ns, slow 2.669 ns, shift and capture 2.616 ns | clock report, run 44 |
| Insertion delay, sample and fabric | 2.7 ns | met: sample 1.450, 1.232 and 1.733 ns, fabric 1.838, 1.838 and 1.667 ns (fast, slow, shift) | clock report, run 44 |
| Skew | 0.6 ns per domain | met: core 0.312 ns, sample 0.099 ns, fabric 0.225 ns | clock report, run 44 |
| Macro clock lead | 0.2 ns | met: core 0.106 ns, sample 0.050 ns | clock report, run 44 |
| Antennas, kit's deck made stricter | ratio at most 200, up to 220 listed | 0 markers | `make antenna-strict`, run 44 |
| Starting utilization | 53% | 53.43% on the fixed outline | floorplan check, run 44 |

Static IR drop on run 44 is 0.11% on VDD (1.35 mV) and 0.10% on VSS
(1.23 mV), LVS passed 12 of 12 and DRC 3 of 3 (the kit's deck with its
extra rules). Sign-off's port skew in scan mode, failed in run 40, is met.

## Power

The block's power at the workload of each functional mode, from
`make power-modes` on run 44's final database (typical corner, extracted
parasitics, the sign-off command's own power runs):

| Figure | Fast mode | Slow mode |
|---|---|---|
| Core and sample tree clocks (MHz) | 139.7 and 99.8 | 70.6 and 50.4 |
| Total power (mW) | 83.61 | 40.64 |
| Clock tree cells and clock gates (mW, share) | 20.53 (24.6%) | 10.57 (26.0%) |
| Registers (mW, share) | 41.40 (49.5%) | 20.19 (49.7%) |
| Combinational logic (mW, share) | 10.77 (12.9%) | 4.69 (11.5%) |
| SRAM macros (mW, share) | 10.91 (13.0%) | 5.19 (12.8%) |
| Flops behind a clock gate | 68.3% | 68.3% |
| Flops behind an open / closed gate, time-weighted | 16.1% / 52.2% | 14.9% / 53.4% |
| Leakage, typical / slow corner (mW) | 0.022 / 0.078 | 0.022 / 0.079 |

## Release 1.3

Release 1.3 is the commit that adds its entry to `CHANGELOG.md`. Its design
is that of commit c0b407a and its flow and hand-off scripts those of commit
bb10999, and its figures come from run 44. It mends six
faults of release 1.2 at their cause: the core's status snapshot is kept
through a core reset, both FIFOs' write sides ignore a pointer that a reset
clears ahead of its flush request, `OVERFLOW` crosses a sample reset whole,
a start waiting for its spacing at a discard opens no chirp, the CFAR starts
in the cycle of a peak-list take or release, and `scan_en` is timed in shift
mode. Each has a test that failed on release 1.2 (`make release-faults`,
`make release-faults-fault`, `make frame-spacing`,
`make scan-enable-timing-fault`). No ECO script or metal patch of an earlier
release is needed by this layout, and none is in the tree. Two stages
after the third repair round finish the routed database: the slew stage
buffers data nets still over the slew limit, and the trim stage makes the
sample root an 8x buffer and the forwarded clock's buffers 16x and 2x, so
that no sample phase is shorter than 4.988 ns, and sizes up the logic of
fast-mode paths under 0.5 ns of setup slack. The timing models are written
from constraints in which `adc_clk` is a combinational generated clock, and
they now agree with the flat block within 30 ps in every mode and corner
(`make handoff-check`).

Release 1.2 stays buildable from its commit (89d46a1 for design and flow).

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

The design is not signed off by the specification's rule, because one of
the project's own checks fails. On run 44 the sign-off command passed 29
checks in `make signoff`, DRC (the kit's deck with its extra rules), LVS,
electrical, slack in all four modes and clocks among them, and failed only
`record`, because fast-mode setup slack rose from run 42's recorded
+0.288 ns to +0.549 ns, outside the record's tolerance. The record was then
written by a run of its own (`runs/signoff.csv`), and `signoff run
--release` on the same database gave SIGNOFF PASS: 30 checks passed in all four
modes, record 19 of 19, with frozen, rebuilt, levels and faults not
applicable (17.8 min at 8 threads).

One own check fails and stands in `signoff/pending`:

- `rate_switch_pulse`: the steady pulse limit. Both steady phases add up to
  the period, so the limit asks for equal rise and fall delays along each
  clock path. The core phases are 3.558 ns at the mux output and 3.539 ns
  at the root (3.505 and 3.473 ns in run 40), and the shortest sample phase
  is 4.988 ns at `adc_clk` at the fast corner (4.981 ns in run 40). At the
  fast corner the sample mux output's and `adc_clk`'s low phases are 1 and
  7 ps below run 40's at those points. Three releases have each tried a
  different cell choice, so the item stays listed with its best figures.

Mutant 91 (the status acknowledge held for one cycle only) survives the
top-level testbench, which sees no difference at the ports, and mutant 110
(109 in release 1.2) is still undecided. The mode constraints define
`adc_clk` without `-combinational`, so sign-off and the hand-off SDC carry
about 1.8 ns of extra late latency on it (ADC-bus setup pessimistic); the
timing models do not.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the directed testbench of resets across domains and its synchronizer skew model, the benches of the four-state reset, scan shift, timed scan capture and timed rate-switch checks, and the spectrum bank monitor of the frame spacing check |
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
| `make cts`, `make route`, `make gds` | clock tree, routing, three repair rounds on the routed database (the first with the clock edits, the second in fast mode with buffers for slow clock edges, the third in shift mode), the slew stage (buffers for data nets still over the slew limit), the trim stage (sample clock cells, fast-mode setup sizing), GDS |
| `make gds FINISH_STAGE=slew` | the GDS after the slew stage, without the trim stage |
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
| `make release-faults`, `make release-faults-fault` | the directed testbench of resets across domains (with one-cycle synchronizer skew) and of starts waiting at a discard, 17 runs, and each release 1.2 fault restored by a patch failing its runs (`make reset-crossings` and `make waiting-start` run the two groups) |
| `make scan-enable-timing`, `make scan-enable-timing-fault` | setup and hold from `scan_en` at every scan flop and clock gate in shift mode at both corners (`SCAN_ENABLE_DATABASE` names the database, `make scan-enable-placed` the placed one), and the check failing where case analysis holds `scan_en` |
| `make clock-block`, `make clock-mutants`, `make clock-mutants-fault` | the clock block's own testbench, its five mux mutants (each must be killed), and the mutant run failing on a patch that changes nothing |
| `make gating-checks`, `make gating-checks-fault` | clock-gating setup and hold of the selected gate of each glitch-free mux per mode and corner, and the report failing where case analysis hides a gate's check |
| `make clock-report` | insertion delay and skew per domain and mode |
| `make tree-skew-fault` | the repair round's skew comparison failing on a stage that let skew grow |
| `make duty-cycle`, `make duty-cycle-fault` | rise and fall delays cell by cell along the clock paths at both corners, and the same measurement failing on a mux that lost its fast input |
| `make antenna-strict`, `make antenna-strict-fault` | antenna ratios of the final GDS by a stricter copy of the kit's deck, and the same check failing on a small bad layout |
| `make power-modes` | workload power of the fast and slow modes, the clock tree's share, gated flops and slow-corner leakage |
| `make picture` | the layout picture and the core clock tree picture from the final database |

The test command is `make ci` (CI: 792 s on commit 97e9e93, fresh clone,
empty HOME). `make signoff` from
a clean checkout reached the slew stage's GDS in 1 h 45 min at 8 threads in
run 43, with all three repair rounds, and the trim stage with its GDS took
9 min more in run 44, whose sign-off run took 51 min. It runs the
project's own checks on the final database beside the sign-off command: the
floorplan check, the scan shift simulation, the four-state reset
simulation, the clock report and the strict antenna deck. `make scan-unknown-fault` shows the scan capture's
unknown-flop check failing on a small bad netlist.
