#!/bin/bash
# =============================================================================
# scan_shift.sh : shift simulation of every chain on a placed database
# =============================================================================
# usage: scripts/scan_shift.sh [DATABASE.odb] [CHAIN_REPORT]
# SCAN_SHIFT_DIR, SCAN_SHIFT_RUNS and SCAN_SHIFT_TIMEOUT (s) set the output
# folder, a subset of the runs and the limit of each run
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/margilan_rve/place.odb}
report=${2:-build/margilan_rve/reports/scan_chains.txt}
out=${SCAN_SHIFT_DIR:-build/scan_shift}
limit=${SCAN_SHIFT_TIMEOUT:-1200}
chains=24

fail() {
  echo "SCAN-SHIFT FAIL: $*"
  exit 1
}

[[ -s "$database" ]] || fail "no database at $database"
[[ -s "$report" ]] || fail "no chain report at $report"
command -v openroad >/dev/null || fail "openroad not found"
command -v iverilog >/dev/null || fail "iverilog not found"
rm -rf "$out"
mkdir -p "$out"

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

# -----------------------------------------------------------------------------
# Netlist from the database
# -----------------------------------------------------------------------------

cp "$database" "$out/design.odb"
cat > "$out/netlist.tcl" <<EOF
read_db $out/design.odb
write_verilog $out/design.v
EOF
openroad -no_init -no_splash -threads 4 -exit "$out/netlist.tcl" < /dev/null > "$out/netlist.log" 2>&1 \
  || { tail -20 "$out/netlist.log"; fail "netlist not written"; }
grep -q "^module margilan_rve" "$out/design.v" || fail "netlist has no margilan_rve module"
rm -f "$out/design.odb"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The kit's flops change Q in zero time, so in Icarus a flop further down a
# clock tree can sample its neighbour's new value. A run-time copy gives every
# flop output 10 ps of delay, and the clock path stays at zero delay.
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[[ -s "$cells/sg13g2_stdcell.v" ]] || fail "no cell models under $cells"
sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*)buf \((Q|Q_N),/\1buf #(0.01) (\2,/' \
  "$cells/sg13g2_stdcell.v" > "$out/cells.v"
delayed=$(grep -c 'buf #(0.01) (Q' "$out/cells.v" || true)
[[ "$delayed" -gt 0 ]] || fail "no flop output found in the cell models"

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

iverilog -g2012 -gno-specify -DFUNCTIONAL -o "$out/sim" -s scan_shift_tb \
  tb/scan_shift_tb.sv "$out/design.v" "$out/cells.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile"; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# The functional clocks run, rest low or rest high while the chains shift on
# scan_clk. The divider's clock (clk_core) and clk_smp_s resting high is the
# case where a gate holding state on a mux's slow input would keep a tree
# high. The runs go in parallel, one simulator each.
#   name       clk_core  clk_smp_f  clk_smp_s  clk_fab
matrix="
  low        low       low        low        low
  running    running   running    running    running
  high       high      high       high       high
  slow_high  high      running    high       running
"
selected=${SCAN_SHIFT_RUNS:-}

names=()
pids=()
while read -r name core fast slow fabric; do
  [[ -n "$name" ]] || continue
  [[ -z "$selected" || " $selected " == *" $name "* ]] || continue
  # shellcheck disable=SC2086
  timeout "$limit" vvp -n "$out/sim" $lengths +core_clock="$core" +fast_clock="$fast" +slow_clock="$slow" \
    +fabric_clock="$fabric" > "$out/$name.log" 2>&1 &
  names+=("$name")
  pids+=($!)
done <<< "$matrix"
[[ ${#names[@]} -gt 0 ]] || fail "no run selected by '$selected'"

failed=()
for index in "${!names[@]}"; do
  name=${names[$index]}
  status=0
  wait "${pids[$index]}" || status=$?
  grep -E "^(FAIL|SCAN-SHIFT)" "$out/$name.log" | sed "s/^/run $name: /" || true
  if [[ $status -eq 124 ]]; then
    echo "run $name: SCAN-SHIFT FAIL: simulation did not finish within $limit s"
    failed+=("$name")
  elif [[ $status -ne 0 ]]; then
    echo "run $name: SCAN-SHIFT FAIL: simulator exited with status $status"
    failed+=("$name")
  elif ! grep -q "^SCAN-SHIFT PASS" "$out/$name.log"; then
    grep -q "^SCAN-SHIFT FAIL" "$out/$name.log" || echo "run $name: SCAN-SHIFT FAIL: no result line in $out/$name.log"
    failed+=("$name")
  fi
done

[[ ${#failed[@]} -eq 0 ]] || fail "${#failed[@]} of ${#names[@]} runs: ${failed[*]}"
echo "SCAN-SHIFT PASS: ${#names[@]} runs"
