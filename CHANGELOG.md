# Changelog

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
