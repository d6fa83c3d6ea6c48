# Changelog

## 1.3

Release 1.3 mends six faults of release 1.2 at their cause, in the RTL of
the status snapshot, both FIFOs' write sides, the OVERFLOW crossing, the
phase unit and sample FIFO, and the CFAR, and in the constraints of
`scan_en`. Its design is that of commit c0b407a and its flow that of the
commit that adds this entry. Its figures come from run 44, run 43's build
folder (`make signoff THREADS=8` from a clean checkout of commit fe22369,
stopped at its GDS) continued in a clean checkout of commit bb10999, where
`make signoff` redid the trim stage, the GDS and sign-off
(`runs/2026-12-23-release-1.3.rst`).

### Changed

- The core's status snapshot and its handshake are cleared only at
  power-on (new release synchronizer `u_core_keep_reset`), the snapshot is
  taken only outside a core reset, and the acknowledge rises one cycle
  after it, so the counters keep their last values through a core reset.
- The sample FIFO's write side counts a loss only when the read pointer of
  the cycle before also reads full, and the point FIFO's write side reads
  fullness from that older pointer, so a pointer cleared by a reset never
  acts ahead of the flush request.
- `OVERFLOW` crosses through three stages, and the fabric holds its copy
  while it sees the sample side's flush request.
- A sample FIFO discard empties the FIFO's capture register, and the phase
  unit drops every start from the discard marker until it leaves the
  framing, so a start waiting for its spacing opens no chirp after a
  discard.
- A CFAR start is no longer held by a peak-list take or release in its
  cycle, so three frames back to back meet the bank release handshake
  (`make frame-spacing` passes all four runs).
- `scan_en` is a tester input with the 12 ns budget in shift mode, timed at
  every scan flop and clock gate (`make scan-enable-timing`), and the reset
  paths to the clock muxes' fast sides in scan mode get the release
  synchronizers' bound.
- Flow: antenna diodes are not counted in the clock fanout split, a slew
  stage after the third repair round buffers data nets still over the slew
  limit, and a trim stage makes the sample root an 8x buffer, the
  forwarded clock's buffers 16x and 2x, and sizes up logic on fast-mode
  paths under 0.5 ns of setup slack.
- Hand-off: the timing models are written with `adc_clk` as a
  combinational generated clock and without the clock block's side arcs,
  so they agree with the flat block in every mode (`make handoff-check`).
- Verification: a directed testbench of resets across domains with a
  synchronizer skew model and of waiting starts at a discard
  (`make release-faults`, 17 runs), with each release 1.2 fault restored by
  a patch (`make release-faults-fault`). The specification and interface
  description also close the nine gaps and the false kept-sample figure
  found in release 1.2's documents.

### Figures, release 1.2 (run 40) and release 1.3 (run 44)

| Figure | Limit | 1.2 | 1.3 |
|---|---|---|---|
| Setup, fast / slow / shift and capture, slow corner | at least 0 | +0.456 / +1.668 / +0.797 ns | +0.549 / +2.390 / +3.757 ns |
| Hold, fast corner, fast and slow modes / shift and capture | at least 0 | +0.035 / -0.042 ns | +0.079 / +0.053 ns |
| `scan_en` hold / setup to `scan_clk` | at least 0 | not timed | +0.351 / +21.2 ns |
| Core insertion, fast / slow / shift and capture | 3.0 ns | 2.766 / 2.876 / 2.749 ns | 2.602 / 2.669 / 2.616 ns |
| Core skew | 0.6 ns | 0.419 ns | 0.312 ns |
| Macro clock lead, core | 0.2 ns | 0.164 ns | 0.106 ns |
| Sample, fabric insertion (fast) | 2.7 ns | 1.550, 1.804 ns | 1.450, 1.838 ns |
| Shortest phase, core mux output / core root (slow corner) | 3.571 ns | 3.505 / 3.473 ns | 3.558 / 3.539 ns |
| Shortest phase, sample mux output / sample root / `adc_clk` (slow corner) | 5.0 ns | 4.995 / 4.992 / 4.981 ns | 4.999 / 4.996 / 4.998 ns |
| Shortest phase, sample mux output / sample root / `adc_clk` (fast corner) | 5.0 ns | 4.998 / 4.990 / 4.995 ns | 4.997 / 4.994 / 4.988 ns |
| Sign-off port skew, shift and capture | 1.2 ns | 1.62 ns | met |
| Sign-off slew | Liberty's | met | met |
| Timing models against flat timing | 30 ps | not checked | met in every mode and corner |
| Power, fast / slow mode | | not measured (85.43 / 41.67 mW in 1.1) | 83.61 / 40.64 mW |
| Strict antenna deck | 0 markers | 0 | 0 |
| Sign-off command, `make signoff` | | FAIL: slack, clocks, record | FAIL: record only (29 passed, DRC and LVS included), run 42's record |
| Sign-off command, `--release` | | FAIL: slack, clocks (28 passed) | PASS: 30 passed, record 19 of 19 |
| Time to GDS | | 2 h 3 min | 1 h 45 min to the slew stage (run 43), 9 min for the trim stage |

At the fast corner the sample mux output's and `adc_clk`'s low phases are
1 and 7 ps below release 1.2's figures, while the shortest sample phase of
all rose from 4.981 to 4.988 ns (run record, section 12).

## 1.2

Release 1.2 changes the clock block's RTL (`rve_clocks`, `rve_clock_mux`
and the cell wrappers that they use), its constraints and the clock-tree
scripts. Nothing else in the RTL changes. The reason is the failing clock
report of release 1.1 (run 30): core insertion 3.044 ns in fast mode and
3.519 ns in slow mode against 3.0 ns. Its design and flow are those of
commit 89d46a1, and its figures come from run 40 (`make signoff THREADS=8`
from a clean checkout of that commit, `runs/2026-12-22-release-1.2.rst`).

### Changed

- Each glitch-free mux gates its inputs with NAND cells and joins them with
  a NAND. Each enable is taken on the falling edge of the clock that it
  gates, after the unchanged synchronizer and interlock, and `scan_mode`
  forces the fast enable high and the slow enable low. No cell in the clock
  path holds state, so a stopped or resting input clock cannot hold a tree
  in scan mode.
- The test muxes sit on the fast inputs (`clk_core`, `clk_smp_f`) and on
  `clk_fab`, each a pair of NOR cells whose slow rise cancels the NAND
  pair's slow fall.
- The divider's inverted output drives its own data input and the core
  mux's slow gate with no buffer. It is held in reset in scan mode, and its
  clock pin sits on the port wire.
- `clk_core_div2_src` is defined on the divider's `Q_N`, `clk_core_div2` and
  the source of `adc_clk` on the mux outputs. Each mode stops the
  unselected gate's clock arc with `set_disable_timing`, so the selected
  gate's clock-gating checks are timed (`make gating-checks`).
- Clock tree: clock arrivals read without the enables that reach the trees
  as data, clock gates cloned across a macro, gates with a top buffer one
  level higher below the net's natural height, repeaters every 1,000 um, the
  fast clocks' cells laid in path order, and no chain buffer on the core
  port wire.
- Verification: a testbench of the clock block with five mux mutants, all
  killed (`make clock-block`, `make clock-mutants`); four-state and
  scan-shift runs with the functional clocks running, resting low and
  resting high; the timed rate-switch bench holds every pulse to half the
  faster input's period in absolute terms at both mux outputs, both tree
  roots and `adc_clk`.

### Figures, release 1.1 (run 30) and release 1.2 (run 40)

| Figure | Limit | 1.1 | 1.2 |
|---|---|---|---|
| Setup, fast mode, slow corner | at least 0 | +0.382 ns | +0.456 ns |
| Setup, slow mode / shift and capture, slow corner | at least 0 | +2.169 / +3.957 ns | +1.668 / +0.797 ns |
| Hold, fast corner, fast and slow modes / shift and capture | at least 0 | +0.080 / +0.080 ns | +0.035 / -0.042 ns |
| Core insertion, fast / slow / shift and capture | 3.0 ns | 3.044 / 3.519 / 2.584 ns | 2.766 / 2.876 / 2.749 ns |
| Core root (mux output in 1.2), fast / slow mode | | 1.241 / 1.717 ns | 1.052 / 1.162 ns |
| Core skew | 0.6 ns | 0.421 ns | 0.419 ns |
| Macro clock lead, core | 0.2 ns | 0.211 ns | 0.164 ns |
| Sample, fabric insertion (fast) | 2.7 ns | 1.902, 2.041 ns | 1.550, 1.804 ns |
| Shortest phase, core mux output / core root / `adc_clk` (slow corner) | 3.571 / 3.571 / 5.0 ns | 3.565 / 3.526 / 4.985 ns | 3.505 / 3.473 / 4.981 ns |
| Sign-off port skew, shift and capture | 1.2 ns | met | 1.62 ns |
| Strict antenna deck | 0 markers | 0 | 0 |
| Time to GDS / whole `make signoff` | | 59 min / 1 h 39 min | 2 h 3 min / 3 h 30 min |

The core phases fell below release 1.1's because the first repair round
copied the core root buffer for an antenna diode, which doubled the load of
the 1x output NAND (run record, section 9).

## 1.1

Release 1.1 keeps the RTL of release 1.0 (frozen at commit 35b0721) and
changes the clock-tree, repair, routing and placement scripts. Its design
and flow are those of commit d3fabfd, and its figures come from run 30:
`make signoff THREADS=8` from a clean checkout of that commit, 59 min to
GDS and 1 h 39 min in all, then the record and `signoff run --release` on
the same final database (`runs/2026-12-22-release-1.1.rst`). The release 1.0
figures are those of run 23.

### Changed

- Clock tree: clusters are cut along a macro wherever they have sinks on
  both sides, a net that must pass a macro is estimated with its route
  around it, drivers are sized on 1.15 times the estimated load (the 99th
  percentile of extracted over estimated load in run 23), and a group over
  0.40 pF is split at its level.
- Clock repeaters are laid around macros, and clock wires route on Metal3
  to Metal5.
- Repair rounds mend a slow clock edge with a larger driver or a copy on the
  same parent net, never with a cell in series; the skew below the test
  muxes is written at the clock-tree stage, global route, routing and each
  round, and a round fails if skew grew past the stage before it
  (`make tree-skew-fault` shows the check failing).
- A clock net that an antenna diode takes over the fanout limit is shared
  out among copies of its driver beside it, inside the global router's
  incremental window.
- Inverter pairs in place of the clock port and chain buffers, and smaller
  OR and test mux cells, for an even duty cycle (`flow/clock_duty.tcl`);
  `make duty-cycle` reports rise and fall delays cell by cell.
- Reset and scan-enable nets are built as trees at placement, and placement
  buffers are sized up to 0.2 ns of output slew.
- The frame spacing at the power unit is settled in the specification and
  tested by `make frame-spacing` (a listed miss, below).
- The mutant 109 proof attempt and its bounded reach check are make targets
  (`make formal-109`, `make formal-109-reach`), each failing while
  undecided.
- The timed rate-switch bench counts a clock that is unknown while the
  power-on reset is asserted instead of failing on it.

### Figures, release 1.0 (run 23) and release 1.1 (run 30)

| Figure | Limit | 1.0 | 1.1 |
|---|---|---|---|
| Setup, fast mode, slow corner | at least 0 | +0.044 ns | +0.382 ns |
| Setup, slow mode / shift and capture, slow corner | at least 0 | +0.701 / +0.633 ns | +2.169 / +3.957 ns |
| Hold, fast corner, worst mode | at least 0 | +0.033 ns | +0.080 ns |
| Core skew | 0.6 ns | 0.760 ns | 0.421 ns |
| Core insertion, fast / slow / shift and capture | 3.0 ns | 3.370 / 3.871 / 3.010 ns | 3.044 / 3.519 / 2.584 ns |
| Core root (test mux output), fast mode | | 1.144 ns | 1.241 ns |
| Macro clock lead, core | 0.2 ns | | 0.211 ns |
| Sample, fabric insertion (fast) | 2.7 ns | 1.657, 2.138 ns | 1.902, 2.041 ns |
| Clock slew, worst pin | 150 ps | 135.3 ps | 58.2 ps |
| Low phase at the core root / `adc_clk` (slow corner) | 3.571 / 5.0 ns | 3.467 / 4.952 ns | 3.526 / 5.015 ns (high 4.985 ns) |
| Static IR drop VDD / VSS | 2% | 0.149% / 0.105% | 0.108% / 0.117% |
| DRC, LVS, strict antenna deck | no error | 0, clean, 0 | 0, clean, 0 |
| Power, fast / slow mode (typical) | reported | 83.30 / 40.58 mW | 85.43 / 41.67 mW |
| `sg13g2_buf_1` in the final netlist | | 8,525 | 732 |
| Cell area, wire length | | 1.570 mm2, 3.98 m | 1.589 mm2, 4.00 m |

### Open

- Core insertion is 3.044 ns in fast mode and 3.519 ns in slow mode against
  3.0 ns, and the clock of `u_fft.u_delay32` leads the core flops by
  0.211 ns against 0.2 ns (`clock_tree_targets` in `signoff/pending`).
  The late pins are below clock gates whose subtrees are slower than
  ungated branches of the same height; slow mode adds the divider,
  0.48 ns.
- The steady clock path still shortens a phase: 3.526 ns low at the core
  root, 3.565 ns at the core mux output, 4.993 ns at the sample mux
  output, 4.985 ns high at `adc_clk` (`rate_switch_pulse`).
- Frame spacing: the third of three frames back to back writes into a
  spectrum bank one cycle before the CFAR releases it (`frame_spacing`);
  the RTL is unchanged.
- Mutant 109 is still neither killed nor proved.
- The timing models carry no on-chip variation (integration guide).

## 1.0

Margilan-RVE 1.0 is the flat `margilan_rve` block in IHP SG13G2 at a
140 MHz core clock. It captures beat and reference-interferometer samples
from the ADC, resamples each chirp uniformly in optical frequency, computes
a 256-point Hann-windowed power spectrum per chirp, detects up to `PEAKS` = 8
peaks per chirp with a cell-averaging CFAR, pairs the peaks of an up chirp
with those of the following down chirp into range and velocity, and streams
64-bit point records to the fabric. An AHB-Lite slave holds configuration
and status. The block runs in `fast` and `slow` mode (half rate for the
sensor head's thermal budget, switched by software with a busy bit), and in
the scan modes `shift` and `capture`, on one routed database and one clock
tree. It holds seven SRAM macros and 24 scan chains over 12,194 flops.

The figures below come from run 23: `make signoff` from a clean checkout of
commit 3d5e66e at 8 threads, then `make signoff SIGNOFF_FLAGS=--release` on
the same final database (`runs/2026-12-21-release-run.rst`). The timed
simulations, the power table and the hand-off views were made on run 22's
final database, which is identical to run 23's.

### Targets

The table gives each target of the specification against the release
database.

| Target | Limit | Release figure | Status |
|---|---|---|---|
| Throughput, fast and slow | at most 717 core cycles per chirp | 717 and 717 | met |
| Pair latency, fast and slow | at most 900 core cycles | 633 and 626 | met |
| Setup, slow corner, every mode | slack at least 0 | fast +0.044 ns, slow +0.701 ns, shift and capture +0.633 ns | met |
| Hold, fast and slow corners, every mode | slack at least 0 | fast corner +0.033 ns (fast, slow), +0.081 ns (shift, capture) | met |
| Clock slew | 150 ps at typical | 135.3 ps | met |
| Static IR drop | 2% per rail | VDD 0.149%, VSS 0.105% | met |
| DRC, LVS | no error | DRC 0 markers (the kit's deck with its extra rules, density not checked), LVS 12 of 12 | met |
| Antennas, stricter deck | ratio at most 200 | 0 markers | met |
| Core insertion delay | 3.0 ns | fast 3.370 ns, slow 3.871 ns, shift 3.010 ns | open |
| Sample and fabric insertion delay | 2.7 ns | at most 1.837 ns and 2.138 ns | met |
| Skew | 0.6 ns per domain | core 0.760 ns, sample 0.112 ns, fabric 0.279 ns | core open |
| Rate switch | within 8 slow-clock cycles | core root 57.9 ns, `adc_clk` 77.4 ns (slow corner) | met |
| Shortest clock pulse | half the faster period (3.571 ns, 5.0 ns) | low phase 3.467 ns at the core root, 4.952 ns at `adc_clk` (slow corner) | open |
| Power at the workload | reported | 83.30 mW fast, 40.58 mW slow (typical corner) | reported |
| Starting utilization | 53% | 53.42% | met |

### Closed

- Every check of the sign-off command in every mode at the release bars.
- The project's own checks: floorplan and scan targets, scan shift through
  all 24 chains, four-state reset, stricter antenna deck, timed rate
  switching and timed scan capture on the routed netlist.
- Hand-off views (`make handoff`), each read back by `make handoff-check`:
  GDS, LEF, netlists, SPEF at three corners, SDC of every mode, timing
  models of the four modes at the slow and fast corners, scan chain
  description and power table. `doc/integration.rst` is the integration
  guide.

### Open

- Core clock tree: insertion and skew miss their targets (figures above).
  The route from the `clk_core` pin to the furthest core flop is 3,045 um,
  slow mode adds the divider (about 0.47 ns), and the buffers that mend slow
  clock edges add a level under some subtrees. Three trees were tried (the
  tree builder's and two designed ones). The block is therefore not signed
  off by the specification's rule, and the row stands in `signoff/pending`.
- Shortest clock pulse: the clock path's rise and fall delays shorten the
  low phase at the core root and at `adc_clk` in steady operation. No pulse
  during a switch is shorter than the steady ones.
- Mutant 109 of the pairing unit has neither a killing test nor a proof.
- 160 flops on SRAM read data are unknown in every scan pattern, because the
  SRAM wrappers hold the macros idle in scan mode.
- The timing models carry no on-chip variation, so the chip must keep the
  margin given in the integration guide.

### Rebuilding

Every view is rebuilt from committed files with `make signoff` (GDS, sign-off
and own checks) followed by `make handoff` and `make handoff-check`. The
tools are listed in the README.
