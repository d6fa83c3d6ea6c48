#!/bin/bash
# =============================================================================
# scan_capture.sh : timed scan capture against the netlist without delays
# =============================================================================
# usage: scripts/scan_capture.sh [DATABASE.odb] [CHAIN_REPORT]
# SCAN_CAPTURE_DIR sets the output folder, TIMED_VIEWS the shared netlist and
# SDF folder, SCAN_CAPTURE_TIMEOUT the limit per run (s), and TIMED_FAULT a
# script that writes faulty copies of the views (called with the views and
# the fault folder). Flops that unload unknown are named from the chain
# description and must all take SRAM read data.
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/margilan_rve/final.odb}
report=${2:-build/margilan_rve/reports/scan_chains.txt}
out=${SCAN_CAPTURE_DIR:-build/scan_capture}
views=${TIMED_VIEWS:-build/timed_views}
limit=${SCAN_CAPTURE_TIMEOUT:-5400}
chains=24
started=$(date +%s)

fail() {
  echo "SCAN-CAPTURE FAIL: $*"
  exit 1
}

[[ -s "$report" ]] || fail "no chain report at $report"
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v openroad >/dev/null || fail "openroad not found"
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"

# -----------------------------------------------------------------------------
# Chain lengths from the report
# -----------------------------------------------------------------------------

# Every line after the title must read: index, domain, flops, first, last.
lengths=$(awk -v chains=$chains '
  function reject(message) { print message; bad = 1; exit 1 }
  NR == 1 { if ($1 != "Chain") reject("line 1 is not the title"); next }
  NF == 0 { next }
  NF != 5 || $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ || $3 == 0 { reject("line " NR " unparsed: " $0) }
  $1 >= chains || ($1 in seen) { reject("line " NR " repeats or exceeds a chain: " $0) }
  { seen[$1] = 1; line = line " +chain" $1 "=" $3 }
  END {
    if (bad) exit 1
    for (number = 0; number < chains; number++) {
      if (!(number in seen)) { print "chain " number " missing"; exit 1 }
    }
    print line
  }' "$report") || fail "chain report $report: $lengths"

scripts/timed_views.sh "$database" "$views" || fail "no netlist and SDF from $database"
rm -rf "$out"
mkdir -p "$out"

# The flops left out of scan are checked against the list beside the report.
FLOW_BUILD_DIR=$(dirname "$(dirname "$report")") SCAN_DATABASE=$database SCAN_REPORT=$report \
  SCAN_DESCRIPTION=$out/scan.json openroad -no_init -no_splash -exit scripts/scan_description.tcl \
  < /dev/null > "$out/scan_description.log" 2>&1 \
  || { grep "FAIL" "$out/scan_description.log" | head -10; fail "no chain description from $database"; }

inputs=$views
if [[ -n "${TIMED_FAULT:-}" ]]; then
  inputs=$out/fault
  mkdir -p "$inputs"
  cp "$views"/icarus_slow.v "$views"/icarus_fast.v "$inputs"/
  python3 "$TIMED_FAULT" "$views" "$inputs" || fail "fault script $TIMED_FAULT"
fi

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

# The reference is the netlist as written, without delays. Its flops get
# 10 ps on their outputs, as in the shift simulation, so that a flop further
# down a tree does not sample its neighbour's new value.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*)buf \((Q|Q_N),/\1buf #(0.01) (\2,/' \
  "$cells/sg13g2_stdcell.v" > "$out/cells_reference.v"
iverilog -g2012 -gno-specify -DFUNCTIONAL -o "$out/sim_reference" -s scan_capture_tb \
  tb/scan_capture_tb.sv "$views/design.v" "$out/cells_reference.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/compile_reference.log" 2>&1 || { tail -20 "$out/compile_reference.log"; fail "compile without delays"; }
for corner in slow fast; do
  iverilog -g2012 -gspecify -o "$out/sim_$corner" -s scan_capture_tb \
    tb/scan_capture_tb.sv "$inputs/icarus_$corner.v" "$views/models.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$out/compile_$corner.log" 2>&1 \
    || { grep -v "Timing checks are not supported" "$out/compile_$corner.log" | tail -20; fail "compile at $corner"; }
done

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# vvp ignores SIGTERM, so the limit ends it with SIGKILL.
run_one() {
  local name=$1
  shift
  local begin=$(date +%s) status=0
  # shellcheck disable=SC2086
  timeout -s KILL "$limit" vvp -n "$out/sim_$name" $lengths "$@" > "$out/$name.log" 2>&1 || status=$?
  echo "status $status seconds $(( $(date +%s) - begin ))" >> "$out/$name.log"
}

run_one reference +dump="$out/reference.txt"
grep -q "^SCAN-CAPTURE DUMP" "$out/reference.log" || { tail -5 "$out/reference.log"; fail "no unload without delays"; }
unknown_status=0
python3 scripts/scan_unknown.py "$out/scan.json" "$out/reference.txt" "$views/design.v" \
  > "$out/unknown.log" 2>&1 || unknown_status=$?
for corner in slow fast; do
  run_one "$corner" +expect="$out/reference.txt" +dump="$out/$corner.txt" &
done
wait

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

failed=0
for name in reference slow fast; do
  log=$out/$name.log
  read -r status seconds < <(awk '$1 == "status" {print $2, $4}' "$log")
  verdict=PASS
  if [[ "$status" == 137 ]]; then
    verdict="FAIL (no result within $limit s)"
  elif [[ "$status" != 0 ]]; then
    verdict="FAIL (simulator exited with $status)"
  elif grep -q "^SCAN-CAPTURE FAIL" "$log"; then
    verdict="FAIL ($(grep -m1 "^SCAN-CAPTURE FAIL" "$log" | sed 's/^SCAN-CAPTURE FAIL: //'))"
  elif [[ $name != reference ]] && ! grep -q "^SCAN-CAPTURE PASS" "$log"; then
    verdict="FAIL (no result line)"
  fi
  [[ "$verdict" == PASS ]] || failed=1
  echo "run $name: $verdict, $seconds s"
  grep -E "^(SCAN-CAPTURE DUMP|mismatch)" "$log" | sed 's/^/  /' || true
  if [[ $name != reference ]]; then
    grep "^FIGURE" "$log" | sed "s/^FIGURE \([^ ]*\)/FIGURE \1_$name/" || true
  fi
done

# Unknown flops of the reference unload, by register
cat "$out/unknown.log"
if [[ $unknown_status -ne 0 ]]; then
  echo "unknown flops: FAIL (scan_unknown.py exited with $unknown_status)"
  failed=1
fi
echo "FIGURE run_time $(( $(date +%s) - started )) s"

if [[ $failed -ne 0 ]]; then
  echo "SCAN-CAPTURE-TIMED FAIL"
  exit 1
fi
echo "SCAN-CAPTURE-TIMED PASS"
