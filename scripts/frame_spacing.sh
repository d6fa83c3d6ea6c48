#!/bin/bash
# =============================================================================
# frame_spacing.sh : close frames against the spectrum bank release
# =============================================================================
# usage: scripts/frame_spacing.sh [extra plusargs for every run]
# FRAME_SPACING_DIR, FRAME_SPACING_RUNS and FRAME_SPACING_TIMEOUT (s) set the
# output folder, the runs and the limit of each run
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FRAME_SPACING_DIR:-build/frame_spacing}
runs=${FRAME_SPACING_RUNS:-fast slow fast_pairing slow_pairing}
limit=${FRAME_SPACING_TIMEOUT:-120}

# The closest three frame ends that the specification allows, which every
# run must reach
three_ends=516

fail() {
  echo "FRAME-SPACING FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[[ -s "$cells/sg13g2_stdcell.v" ]] || fail "no cell models under $cells"
[[ -s "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" ]] || fail "no SRAM models under $srams"
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Verilator ignores the specify blocks, which drive the delayed pins of the
# kit's flops and latches, so those cells would never clock or leave reset.
# A run-time copy ties each delayed pin to its port.
python3 - "$cells/sg13g2_stdcell.v" "$out/cells.v" <<'EOF' || fail "no cell model copy"
import re
import sys

text = open(sys.argv[1]).read()

def tie(match):
    names = re.findall(r"delayed_(\w+)", match.group(0))
    return match.group(0) + "".join(f"\n\tassign delayed_{name} = {name};" for name in names)

text, count = re.subn(r"wire\s+delayed_\w+(?:\s*,\s*delayed_\w+)*\s*;", tie, text)
if count == 0:
    sys.exit("no delayed pins found")
open(sys.argv[2], "w").write(text)
EOF

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The sign-off testbench is built unchanged, with the monitor bound into the
# power unit beside it.
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json unreadable"
timeout 900 verilator --binary --timing --assert --timescale 1ns/1ps -O1 --build-jobs 3 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  -DFUNCTIONAL --Mdir "$out/obj" --top-module margilan_rve_tb -o frame_spacing \
  "$out/cells.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $design tb/margilan_rve_tb.sv tb/frame_spacing_monitor.sv \
  < /dev/null > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build, see $out/build.log"; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

failed=0
for run in $runs; do
  log=$out/$run.log
  [[ -s tests/cases/frame_spacing/$run/samples.hex ]] || fail "no vectors for run $run"
  status=0
  timeout "$limit" "$out/obj/frame_spacing" +test=frame_spacing/$run +period_ns=7.143 \
    +expect_three_ends=$three_ends "$@" < /dev/null > "$log" 2>&1 || status=$?
  grep -h "^frame spacing:" "$log" | sed "s/^/run $run: /" || true
  grep -h "FAIL\|Assertion failed\|%Error" "$log" | sed "s/^/run $run: /" || true

  # A run passes only with every record and counter equal to the model's and
  # the monitor's own verdict, from a run that ended by itself.
  if [[ $status -eq 0 ]] && grep -q "^BENCH PASS" "$log" && grep -q "^FRAME-SPACING PASS" "$log" \
     && ! grep -q "FAIL\|Assertion failed\|%Error" "$log"; then
    echo "run $run: PASS"
  else
    echo "run $run: FAIL (exit status $status, see $log)"
    failed=$((failed + 1))
  fi
done

if [[ $failed -gt 0 ]]; then
  fail "$failed of $(wc -w <<< "$runs") runs"
fi
echo "FRAME-SPACING PASS"
