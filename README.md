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

The table gives each target of the specification against the latest
measured figure, with the run that produced it. Runs are listed in
`runs/README.rst`. Timing is sign-off's, with extracted parasitics, 5% OCV
and the specification's uncertainties. The SRAM timing views are the kit's.
Run 18 is the final database: run 16 (`make signoff` from a fresh clone of
commit a63ac47) with a second repair round (run 17) and a third that only
buffers slow clock edges.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, fast (`bench_chirp_cycles`) | at most 717 core cycles per chirp | 717 | sign-off, run 18 |
| Throughput, slow (`bench_chirp_cycles_slow`) | at most 717 | 717 | sign-off, run 18 |
| Pair latency, fast (`bench_pair_latency_cycles`) | at most 900 core cycles | 633 | sign-off, run 18 |
| Pair latency, slow (`bench_pair_latency_cycles_slow`) | at most 900 | 626 | sign-off, run 18 |
| Rate switch | within 8 slow-clock cycles (114.3 ns core, 160 ns sample) | met: core root 58.0 ns, `adc_clk` 77.3 ns (slow corner); 8 switches a corner, 48 records equal to the model's, every second write refused | `make rate-switch-final`, run 18 |
| Shortest clock pulse during a switch | at least 3.571 ns at the core root, 5.0 ns at `adc_clk` | missed by the steady clock path: core root low 3.468 ns, `adc_clk` low 4.938 ns (slow corner); no pulse during a switch is shorter than the steady ones | `make rate-switch-final`, run 18 |
| Setup, slow corner, every mode | slack at least 0 | met: fast +0.147 ns, slow +1.007 ns, shift and capture +0.246 ns; TNS 0 | sign-off, run 18 |
| Hold, fast and slow corners, every mode | slack at least 0 | met: fast corner +0.048 ns (fast, slow), +0.010 ns (shift, capture); slow corner +0.165 ns; TNS 0 | sign-off, run 18 |
| Clock slew at every clock pin | 150 ps at typical | met: worst 142.6 ps | sign-off, run 18 |
| Load of every driver | its Liberty limit | met | sign-off, run 18 |
| Insertion delay, core | 3.0 ns | fast 3.306 ns and slow 3.800 ns missed; shift and capture 2.942 ns | clock report, run 18 |
| Insertion delay, sample and fabric | 2.7 ns | sample 1.647, 1.651 and 1.851 ns, fabric 2.042, 2.042 and 2.004 ns (fast, slow, shift) | clock report, run 18 |
| Skew | 0.6 ns per domain | core 0.626 ns missed (0.443 ns in run 17); sample 0.149 ns, fabric 0.317 ns | clock report, run 18 |
| Static IR drop | 2% per rail | VDD 0.09% (1.06 mV), VSS 0.10% (1.19 mV) | sign-off, run 18 |
| DRC and LVS | no error | DRC 0 markers (the kit's deck, density not checked, SRAMs as the kit's black boxes); LVS clean (12 of 12) | sign-off, run 18 |
| Antennas, kit's deck made stricter | ratio at most 200, up to 220 listed | 0 markers (21.7 min) | `make antenna-strict`, run 18 |
| Starting utilization | 53% | 53.42% on the fixed outline | floorplan check, run 18 |

## Power

The block's power at the workload of each functional mode, from
`make power-modes` on run 18's final database (typical corner, extracted
parasitics, the sign-off command's own power runs):

| Figure | Fast mode | Slow mode |
|---|---|---|
| Core and sample tree clocks (MHz) | 139.7 and 99.8 | 70.6 and 50.4 |
| Total power (mW) | 83.06 | 40.39 |
| Clock tree cells and clock gates (mW, share) | 20.51 (24.7%) | 10.58 (26.2%) |
| Registers (mW, share) | 41.14 (49.5%) | 20.04 (49.6%) |
| Combinational logic (mW, share) | 10.50 (12.6%) | 4.58 (11.3%) |
| SRAM macros (mW, share) | 10.91 (13.1%) | 5.19 (12.8%) |
| Flops behind a clock gate | 68.5% | 68.5% |
| Flops behind an open / closed gate, time-weighted | 16.2% / 52.4% | 15.0% / 53.5% |
| Leakage, typical / slow corner (mW) | 0.021 / 0.075 | 0.021 / 0.075 |

## Status

The design is not signed off by the specification's rule, which asks for
SIGNOFF PASS and passing own checks from one `make signoff` on a clean
checkout. Run 18's sign-off gives SIGNOFF PASS: 28 checks passed in all four modes
(`fast`, `slow`, `shift` and the scan `capture` mode) on one routed
database and one clock tree, with lock, frozen, rebuilt, levels and faults
not applicable and the record written (`--record`, since the new clock
tree moves the recorded figures: power 83.1 mW against 109.8 mW). Setup,
hold, clock slew, load limits, DRC, LVS, IR drop, antennas, equivalence,
the RTL comparison, gate simulation, mutants and coverage pass. The
project's own checks on the same database: scan shift through all 24
chains, the four-state reset simulation, the strict antenna deck and the
timed rate-switch and scan-capture simulations pass; the clock report
fails on the core tree (below).

Each clock tree is built by `flow/clock_tree.tcl` in clusters of at most 8,
with the clock gates at the level of their own subtree (the plan, section
3.3). `make signoff` from a fresh clone of commit a63ac47 (run 16, 8
threads) reached GDS in 1 h 37 min against 3 h 41 min for run 13, with one
repair round after routing. That round left six hold misses at a macro
input and four clock pins over the slew limit, so the final database came
from two more rounds, each a scripted stage on the routed database: run
17 (`FINISH_STAGE=eco2`) mended the hold misses, and run 18
(`FINISH_STAGE=eco3 ECO3_CLOCK_MOVES=slew`) the clock slew. The final
database is therefore not one `make signoff` from a clean checkout: the
commits after a63ac47 place the tree's buffers on the node nearest each
cluster's centre, keep diodes off clock nets and buffer slow clock edges
in the first round, which should need no further round, but have not been
through a routed run.

The core tree misses its insertion target in fast mode (3.306 ns) and
slow mode (3.800 ns), and its skew target (0.626 ns) since run 18's
buffers for slow edges; run 17 had 3.148 ns, 3.642 ns and 0.443 ns. The
route from the `clk_core` pin to the furthest core flop is 3,045 um, and
slow mode adds the divider. Two designed trees were tried after the tree
builder's (`runs/2026-12-21-designed-clock-tree.rst`). The shortest clock
pulses at the core root and at `adc_clk` are also short of half the faster
period in steady operation, by the rise and fall delays of the clock path,
though no pulse during a switch is shorter. Both stand in
`signoff/pending`.

The RTL is frozen at commit 35b0721, which every routed run was built from.
The outline is fixed at 2211.84 um by 1704.78 um (3,770,701 um2), the one
declared at RTL freeze; the synthesis that keeps every register gives
53.42% starting utilization on it.

The size follows the function and is far above the planned 35,000
instances: 81,490 cells and 12,213 flops before scan at `PEAKS` = 8, the
smallest accepted value.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, four-state reset bench and scan shift bench |
| `model/` | bit-exact reference model |
| `formal/` | SymbiYosys proof that mutant 90 changes no output |
| `tests/cases/` | testbench vectors, generated by `tests/cases/gen_cases.py` |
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
| `make cts`, `make route`, `make eco`, `make gds` | clock tree, routing, one repair round on the routed database, GDS |
| `make gds FINISH_STAGE=eco2` | a second repair round on fresh extraction, and the GDS from it |
| `make gds FINISH_STAGE=eco3 ECO3_CLOCK_MOVES=slew` | a third round that also buffers clock loads with a slow edge |
| `make signoff` | everything to GDS, then `signoff` and the project's own checks on the final database |
| `make handoff` | GDS, LEF, netlists, SPEF at three corners, SDC and timing models for every mode, scan chain description |
| `make handoff-check`, `make handoff-fault` | read-back of every hand-off view, and each check on a bad view |
| `make bench-signoff` | `signoff` on the lock, design, testbench, mutants and coverage |
| `make cases` | regenerates the testbench vectors from the model |
| `make four-state`, `make scan-shift` | four-state reset and scan shift checks |
| `make formal`, `make formal-fault` | the resampler proof, and the same proof on a mutant that must fail it |
| `make rate-switch-final`, `make scan-capture-final` | rate switching and scan capture on the final netlist with SDF delays at both corners (`TIMED_DATABASE` names another database) |
| `make clock-report` | insertion delay and skew per domain and mode |
| `make antenna-strict`, `make antenna-strict-fault` | antenna ratios of the final GDS by a stricter copy of the kit's deck, and the same check failing on a small bad layout |
| `make power-modes` | workload power of the fast and slow modes, the clock tree's share, gated flops and slow-corner leakage |
| `make picture` | the layout picture and the core clock tree picture from the final database |

The test command is `make ci` (CI: 753 s on commit d5e976b, fresh clone,
empty HOME). `make signoff` from a fresh clone reached GDS in 1 h 37 min at
8 threads in run 16, while CI and the trials of the hand-off scripts shared
the machine. The sign-off command took 58 min in run 18, 55 of them in DRC, with the
hand-off, power and timed simulation runs on the machine. `make signoff` also runs the project's own
checks on the final database: the floorplan check, the scan shift
simulation, the four-state reset simulation, the clock report and the
strict antenna deck (23 min).
