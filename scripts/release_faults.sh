#!/bin/bash
# =============================================================================
# release_faults.sh : domain resets against counters and waiting starts
# =============================================================================
# usage: scripts/release_faults.sh [RTL_FOLDER] [extra plusargs for every run]
# RELEASE_FAULTS_DIR, RELEASE_FAULTS_RUNS and RELEASE_FAULTS_TIMEOUT (s) set
# the output folder, the runs and the limit of each run. A word in the run
# list selects every run whose name it is or begins with.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
if [[ $# -gt 0 && "$1" != +* ]]; then
  rtl=${1%/}
  shift
fi
out=${RELEASE_FAULTS_DIR:-build/release_faults}
limit=${RELEASE_FAULTS_TIMEOUT:-120}
selected=${RELEASE_FAULTS_RUNS:-status_core_reset ingress_core_reset overflow_sample_reset point_fifo_fabric_reset waiting_start}

fail() {
  echo "RELEASE-FAULTS FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[[ -s "$cells/sg13g2_stdcell.v" ]] || fail "no cell models under $cells"
[[ -s "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" ]] || fail "no SRAM models under $srams"
[[ -d "$rtl" ]] || fail "no RTL folder $rtl"
for file in tb/release_faults_tb.sv tb/rve_sync_skew.sv; do
  [[ -s "$file" ]] || fail "no $file"
done

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# The skew build replaces rve_sync with a model that lets each changing bit
# enter one cycle late. Each waiting start run gives D1's length, the reset's
# offset after U2 in samples and the reset's length. A waiting down start run
# gives U1's length and the reset's offset after D instead.
#   name                              build  plusargs
table="
  status_core_reset_fast            plain  +test=status_core_reset
  status_core_reset_slow            plain  +test=status_core_reset +slow +align_request +offset_step=7.5
  ingress_core_reset_seed1          skew   +test=ingress_core_reset +skew_seed=1 +skew_trace=u_ingress
  ingress_core_reset_seed2          skew   +test=ingress_core_reset +skew_seed=2 +skew_trace=u_ingress
  overflow_sample_reset_fast_seed1  skew   +test=overflow_sample_reset +skew_seed=1 +skew_trace=u_overflow_sync
  overflow_sample_reset_fast_seed2  skew   +test=overflow_sample_reset +skew_seed=2 +skew_trace=u_overflow_sync
  overflow_sample_reset_slow_seed1  skew   +test=overflow_sample_reset +slow +skew_seed=1 +skew_trace=u_overflow_sync
  overflow_sample_reset_slow_seed2  skew   +test=overflow_sample_reset +slow +skew_seed=2 +skew_trace=u_overflow_sync
  point_fifo_fabric_reset_seed1     skew   +test=point_fifo_fabric_reset +skew_seed=1 +skew_trace=u_point_fifo
  point_fifo_fabric_reset_seed2     skew   +test=point_fifo_fabric_reset +skew_seed=2 +skew_trace=u_point_fifo
  waiting_start_fast_15_15          plain  +test=waiting_start_discard +down_length=15 +reset_after=15 +release_ns=30
  waiting_start_fast_20_20          plain  +test=waiting_start_discard +down_length=20 +reset_after=20 +release_ns=50
  waiting_start_slow_15_20          plain  +test=waiting_start_discard +slow +down_length=15 +reset_after=20 +release_ns=30
  waiting_start_slow_25_15          plain  +test=waiting_start_discard +slow +down_length=25 +reset_after=15 +release_ns=50
  waiting_start_down_fast_40_20     plain  +test=waiting_down_discard +up_length=40 +reset_after=20 +release_ns=30
  waiting_start_down_fast_25_25     plain  +test=waiting_down_discard +up_length=25 +reset_after=25 +release_ns=50
  waiting_start_down_slow_40_15     plain  +test=waiting_down_discard +slow +up_length=40 +reset_after=15 +release_ns=50
"

names=()
builds=()
arguments=()
while read -r name build plusargs; do
  [[ -n "$name" ]] || continue
  for word in $selected; do
    if [[ "$name" == "$word" || "$name" == "${word}_"* ]]; then
      names+=("$name")
      builds+=("$build")
      arguments+=("$plusargs")
      break
    fi
  done
done <<< "$table"
[[ ${#names[@]} -gt 0 ]] || fail "no run selected by '$selected'"
rm -rf "$out"
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Verilator ignores the specify blocks, which drive the delayed pins of the
# kit's flops and latches, so those cells would never clock. A run-time copy
# ties each delayed pin to its port.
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

design=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  file=$rtl/${file#rtl/}
  [[ -s "$file" ]] || fail "no $file"
  design+=("$file")
done
[[ ${#design[@]} -gt 0 ]] || fail "design.json names no files"

build() {
  local kind=$1
  local sources=()
  local defines=()
  local file
  for file in "${design[@]}"; do
    if [[ $kind == skew && $file == "$rtl/rve_sync.sv" ]]; then
      file=tb/rve_sync_skew.sv
      defines=(-DRVE_SYNC_SKEW)
    fi
    sources+=("$file")
  done
  [[ $kind == plain || ${#defines[@]} -gt 0 ]] || fail "no $rtl/rve_sync.sv to replace"
  timeout 900 verilator --binary --timing --assert --timescale 1ns/1ps -O1 --build-jobs 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    -DFUNCTIONAL "${defines[@]}" --Mdir "$out/$kind" --top-module release_faults_tb -o release_faults \
    "$out/cells.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "${sources[@]}" tb/release_faults_tb.sv \
    < /dev/null > "$out/build_$kind.log" 2>&1 || { tail -20 "$out/build_$kind.log"; fail "$kind build, see $out/build_$kind.log"; }
}

for kind in plain skew; do
  if printf '%s\n' "${builds[@]}" | grep -qx "$kind"; then
    build "$kind"
  fi
done

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

failed=()
for i in "${!names[@]}"; do
  name=${names[$i]}
  log=$out/$name.log
  status=0
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout "$limit" "$out/${builds[$i]}/release_faults" ${arguments[$i]} "$@" < /dev/null > "$log" 2>&1 \
    || status=$?
  grep -hE "^(FAIL|status core|ingress|overflow sample|point fifo|D1 |U1 |counters:|record )|%Error|Assertion failed" "$log" \
    | sed "s/^/run $name: /" || true

  # A run passes only with its own verdict, from a run that ended by itself.
  took=$((SECONDS - start))
  if [[ $status -eq 124 ]]; then
    echo "run $name: FAIL (did not finish within $limit s)"
    failed+=("$name")
  elif [[ $status -eq 0 ]] && grep -q "^RELEASE-FAULTS PASS" "$log" \
       && ! grep -qE "^FAIL|%Error|Assertion failed" "$log"; then
    echo "run $name: PASS ($took s)"
  else
    echo "run $name: FAIL (exit status $status, $took s, see $log)"
    failed+=("$name")
  fi
done

[[ ${#failed[@]} -eq 0 ]] || fail "${#failed[@]} of ${#names[@]} runs: ${failed[*]}"
echo "RELEASE-FAULTS PASS"
