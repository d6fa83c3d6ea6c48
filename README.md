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
figure of the release database, run 23: `make signoff` from a clean checkout
of commit 3d5e66e at 8 threads, with the sign-off command at the release
bars (`runs/2026-12-21-release-run.rst`). Runs are listed in
`runs/README.rst`. Timing is sign-off's, with extracted parasitics, 5% OCV
and the specification's uncertainties. The SRAM timing views are the kit's.
The timed simulations, the power table and the hand-off views were made on
run 22's final database, which is identical to run 23's (same `final.odb`
and `final.v`, and a GDS that differs only in its record dates).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, fast (`bench_chirp_cycles`) | at most 717 core cycles per chirp | 717 | sign-off, run 23 |
| Throughput, slow (`bench_chirp_cycles_slow`) | at most 717 | 717 | sign-off, run 23 |
| Pair latency, fast (`bench_pair_latency_cycles`) | at most 900 core cycles | 633 | sign-off, run 23 |
| Pair latency, slow (`bench_pair_latency_cycles_slow`) | at most 900 | 626 | sign-off, run 23 |
| Rate switch | within 8 slow-clock cycles (114.3 ns core, 160 ns sample) | met: core root 57.9 ns, `adc_clk` 77.4 ns (slow corner); 8 switches a corner, 48 records equal to the model's, every second write refused | `make rate-switch-final`, run 22 |
| Shortest clock pulse during a switch | at least 3.571 ns at the core root, 5.0 ns at `adc_clk` | missed by the steady clock path: core root low 3.467 ns, `adc_clk` low 4.952 ns (slow corner); no pulse during a switch is shorter than the steady ones | `make rate-switch-final`, run 22 |
| Setup, slow corner, every mode | slack at least 0 | met: fast +0.044 ns, slow +0.701 ns, shift and capture +0.633 ns; TNS 0 | sign-off, run 23 |
| Hold, fast and slow corners, every mode | slack at least 0 | met: fast corner +0.033 ns (fast, slow), +0.081 ns (shift, capture); slow corner at least +0.203 ns; TNS 0 | sign-off, run 23 |
| Clock slew at every clock pin | 150 ps at typical | met: worst 135.3 ps | sign-off, run 23 |
| Load of every driver | its Liberty limit | met | sign-off, run 23 |
| Insertion delay, core | 3.0 ns | missed: fast 3.370 ns, slow 3.871 ns, shift and capture 3.010 ns | clock report, run 23 |
| Insertion delay, sample and fabric | 2.7 ns | sample 1.657, 1.672 and 1.837 ns, fabric 2.138, 2.138 and 2.094 ns (fast, slow, shift) | clock report, run 23 |
| Skew | 0.6 ns per domain | core 0.760 ns missed (best 0.443 ns, run 17); sample 0.112 ns, fabric 0.279 ns | clock report, run 23 |
| Static IR drop | 2% per rail | VDD 0.149% (1.79 mV), VSS 0.105% (1.26 mV) | sign-off, run 23 |
| DRC and LVS | no error | DRC 0 markers (590 rules of the kit's deck at the release bars, and 862 with the kit's extra rules in `signoff run --only drc`, 38 min; density not checked, SRAMs as the kit's black boxes); LVS clean (12 of 12) | sign-off, run 23 |
| Antennas, kit's deck made stricter | ratio at most 200, up to 220 listed | 0 markers (14.3 min) | `make antenna-strict`, run 23 |
| Starting utilization | 53% | 53.42% on the fixed outline | floorplan check, run 23 |

## Power

The block's power at the workload of each functional mode, from
`make power-modes` on run 22's final database (typical corner, extracted
parasitics, the sign-off command's own power runs):

| Figure | Fast mode | Slow mode |
|---|---|---|
| Core and sample tree clocks (MHz) | 139.7 and 99.8 | 70.6 and 50.4 |
| Total power (mW) | 83.30 | 40.58 |
| Clock tree cells and clock gates (mW, share) | 20.61 (24.7%) | 10.72 (26.4%) |
| Registers (mW, share) | 41.13 (49.4%) | 20.04 (49.4%) |
| Combinational logic (mW, share) | 10.65 (12.8%) | 4.64 (11.4%) |
| SRAM macros (mW, share) | 10.91 (13.1%) | 5.19 (12.8%) |
| Flops behind a clock gate | 68.5% | 68.5% |
| Flops behind an open / closed gate, time-weighted | 16.2% / 52.4% | 15.0% / 53.5% |
| Leakage, typical / slow corner (mW) | 0.021 / 0.075 | 0.021 / 0.075 |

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

The design is not signed off by the specification's rule, which asks for
SIGNOFF PASS and passing own checks from one `make signoff` on a clean
checkout: the project's clock report fails on the core tree. Its insertion
and skew targets have been missed by three trees, the tree builder's and
two designed ones (`runs/2026-12-21-designed-clock-tree.rst`), and stand in
`signoff/pending` with the shortest clock pulse. The release goes on from
the release database, as the specification allows.

The frame spacing check (`make frame-spacing`) fails on the RTL by one
cycle. When pairing holds the CFAR start for a cycle, the third of three
frames back to back writes its first point into the first frame's spectrum
bank one cycle before the CFAR releases it, two cycles after the CFAR's last
read of it, so nothing changes at the ports. It stands in `signoff/pending`,
and the verification description gives the runs (section 3) and the gap
(section 5).

In the release run (run 23) `make signoff` built everything from a clean
checkout, but the command refused `--release` and `--record` together. The
record was then written by a run of its own on the final database, and a
second `make signoff THREADS=8 SIGNOFF_FLAGS=--release` in the same
checkout, with every stage current, gave SIGNOFF PASS at the release bars:
30 checks passed in all four modes (`fast`, `slow`, `shift` and the scan
`capture` mode) on one routed database and one clock tree, with frozen,
rebuilt, levels and faults not applicable. Setup, hold, clock slew, load
limits, DRC, LVS, IR drop, antennas, equivalence, the RTL comparison, gate
simulation, mutants (30 of 30, control logic 18 of 20) and coverage (100%
of lines, 99.9% of branches) pass. The project's own checks on the same
database: the floorplan check (175 of 175), scan shift through all 24
chains (1118 cycles), the four-state reset simulation and the strict
antenna deck pass, and the clock report fails on the core tree. The timed
rate-switch and scan-capture simulations pass on run 22's identical
database.

`make signoff` from a clean checkout reached GDS in 1 h 20 min at 8
threads in run 23, with 10.6 min from synthesis through the clock tree,
36.8 min of routing and three repair rounds on the routed database of 12.8,
7.2 and 12.3 min. The first round moves clock cells, takes delay buffers
out of padded subtrees and buffers slow clock edges. The second repairs
fast mode on fresh extraction and buffers the slow edges that the moves
left, and the third repairs shift mode, whose scan-in paths fast mode does
not time. The sign-off command took 14 min at the release bars, with the
project's own checks running beside it.

The RTL is frozen at commit 35b0721, which every routed run was built from.
The outline is fixed at 2211.84 um by 1704.78 um (3,770,701 um2), the one
declared at RTL freeze; the synthesis that keeps every register gives
53.42% starting utilization on it.

The size follows the function and is far above the planned 35,000
instances: 81,483 cells and 12,213 flops after synthesis at `PEAKS` = 8, the
smallest accepted value.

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
| `make clock-report` | insertion delay and skew per domain and mode |
| `make antenna-strict`, `make antenna-strict-fault` | antenna ratios of the final GDS by a stricter copy of the kit's deck, and the same check failing on a small bad layout |
| `make power-modes` | workload power of the fast and slow modes, the clock tree's share, gated flops and slow-corner leakage |
| `make picture` | the layout picture and the core clock tree picture from the final database |

The test command is `make ci` (CI: 546 s on commit ba7d43f, fresh
clone, empty HOME). `make signoff` from a fresh clone reached GDS in 1 h
20 min at 8 threads in run 23. It runs the project's own checks on the
final database beside the sign-off command: the floorplan check, the scan
shift simulation, the four-state reset simulation, the clock report and
the strict antenna deck. `make scan-unknown-fault` shows the scan capture's
unknown-flop check failing on a small bad netlist.
