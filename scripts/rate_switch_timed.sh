#!/bin/bash
# =============================================================================
# rate_switch_timed.sh : rate switches on a database's netlist with SDF
# =============================================================================
# usage: scripts/rate_switch_timed.sh [DATABASE.odb]
# TIMED_DIR sets the output folder, TIMED_VIEWS the shared netlist and SDF
# folder, TIMED_RUNS a subset (name:corner ...), TIMED_JOBS the parallel runs,
# TIMED_TIMEOUT the limit per run (s), and TIMED_FAULT a script that writes
# faulty copies of the views (called with the views and the fault folder).
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/margilan_rve/final.odb}
out=${TIMED_DIR:-build/rate_switch_timed}
views=${TIMED_VIEWS:-build/timed_views}
jobs=${TIMED_JOBS:-2}
limit=${TIMED_TIMEOUT:-5400}
started=$(date +%s)

fail() {
  echo "RATE-SWITCH-TIMED FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
scripts/timed_views.sh "$database" "$views" || fail "no netlist and SDF from $database"
rm -rf "$out"
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Each run switches both muxes to slow and back under load, with a refused
# second write in each switch. The core phase moves clk_core against clk_fab,
# which launches the request, because the core mux's second input is the
# divided clk_core itself. The sample phase delays clk_smp_s against
# clk_smp_f.
#   name        case                core phase (ns)  sample phase (ns)
matrix="
  aligned     rate_switch         0.0              0.0
  sample_4ns  rate_switch_phase   0.0              4.0
  core_4ns    rate_switch         4.0              7.5
  offset_mix  rate_switch_phase   2.5              13.0
"
selected=${TIMED_RUNS:-}

# -----------------------------------------------------------------------------
# Inputs, faulty where asked
# -----------------------------------------------------------------------------

inputs=$views
if [[ -n "${TIMED_FAULT:-}" ]]; then
  inputs=$out/fault
  mkdir -p "$inputs"
  cp "$views"/icarus_slow.v "$views"/icarus_fast.v "$inputs"/
  python3 "$TIMED_FAULT" "$views" "$inputs" || fail "fault script $TIMED_FAULT"
fi

# -----------------------------------------------------------------------------
# Tree roots
# -----------------------------------------------------------------------------

# Each mux output drives the root buffer of its tree, whose instance name the
# clock tree step numbers anew in every build, and at most the copies that a
# repair round made of it for the fanout limit. The tree builder's own
# buffer is measured.
tree_root() {
  python3 - "$views/icarus_slow.v" "$1" <<'EOF'
import re
import sys

netlist, driver = sys.argv[1:3]
text = open(netlist).read()
instance = re.compile(r"^ *(sg13g2_\w+) +(?:#\((?:[^()]|\([^()]*\))*\) +)?(\w+) +\((.*?)\);$", re.M | re.S)
cells = {}
for match in instance.finditer(text):
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    cells[match.group(2)] = (match.group(1), pins)
if driver not in cells or "Y" not in cells[driver][1]:
    sys.exit(f"no output Y of {driver} in {netlist}")
net = cells[driver][1]["Y"]
loads = [(name, cell) for name, (cell, pins) in cells.items()
         if name != driver and any(pin == "A" and value == net for pin, value in pins.items())]
roots = [(name, cell) for name, cell in loads if re.match(r"sg13g2_(buf|inv)_", cell)]
built = [(name, cell) for name, cell in roots if re.match(r"clkbuf_\w+_root_\d+$", name)]
if len(built) != 1:
    sys.exit(f"{driver} drives {len(built)} root buffers of the tree builder on {net}, one expected")
name, cell = built[0]
print(name, "X" if cell.startswith("sg13g2_buf_") else "Y", cell, len(loads))
EOF
}

read -r core_root core_pin core_cell core_loads < <(tree_root u_clocks_u_core_mux_u_join_u_cell) \
  || fail "no core tree root in $views/icarus_slow.v"
read -r sample_root sample_pin sample_cell sample_loads < <(tree_root u_clocks_u_smp_mux_u_join_u_cell) \
  || fail "no sample tree root in $views/icarus_slow.v"
echo "rate_switch_timed: core tree root $core_root ($core_cell), mux output loads $core_loads"
echo "rate_switch_timed: sample tree root $sample_root ($sample_cell), mux output loads $sample_loads"

# -----------------------------------------------------------------------------
# Compile, once per corner
# -----------------------------------------------------------------------------

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for corner in slow fast; do
  iverilog -g2012 -gspecify -o "$out/sim_$corner" -s rate_switch_timed_tb \
    -DCORE_ROOT="dut.$core_root.$core_pin" -DSAMPLE_ROOT="dut.$sample_root.$sample_pin" \
    tb/rate_switch_timed_tb.sv "$inputs/icarus_$corner.v" "$views/models.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$out/compile_$corner.log" 2>&1 \
    || { grep -v "Timing checks are not supported" "$out/compile_$corner.log" | tail -20; fail "compile"; }
done

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

run_one() {
  local name=$1 test=$2 core=$3 sample=$4 corner=$5
  local arrival log=$out/${name}_$corner.log
  arrival=$(awk '$1 == "fabric_arrival_ns" {print $2}' "$views/design_$corner.txt")
  local begin=$(date +%s) status=0
  # vvp ignores SIGTERM, so the limit ends it with SIGKILL.
  timeout -s KILL "$limit" vvp -n "$out/sim_$corner" +test="$test" +core_phase_ns="$core" \
    +smp_phase_ns="$sample" +fabric_latency_ns="$arrival" > "$log" 2>&1 || status=$?
  echo "status $status seconds $(( $(date +%s) - begin ))" >> "$log"
}

names=()
while read -r name test core sample; do
  [[ -n "$name" ]] || continue
  for corner in slow fast; do
    if [[ -n "$selected" && " $selected " != *" $name:$corner "* ]]; then
      continue
    fi
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
      wait -n || true
    done
    run_one "$name" "$test" "$core" "$sample" "$corner" &
    names+=("${name}_$corner")
  done
done <<< "$matrix"
wait
[[ ${#names[@]} -gt 0 ]] || fail "no run selected by '$selected'"

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

failed=0
logs=()
for run in "${names[@]}"; do
  log=$out/$run.log
  logs+=("$log")
  read -r status seconds < <(awk '$1 == "status" {print $2, $4}' "$log")
  verdict=PASS
  if [[ "$status" == 137 ]]; then
    verdict="FAIL (no result within $limit s)"
  elif [[ "$status" != 0 ]]; then
    verdict="FAIL (simulator exited with $status)"
  elif grep -q "^TIMED-SWITCH FAIL" "$log"; then
    verdict="FAIL ($(grep -m1 "^TIMED-SWITCH FAIL" "$log" | sed 's/^TIMED-SWITCH FAIL: //'))"
  elif ! grep -q "^TIMED-SWITCH PASS" "$log"; then
    verdict="FAIL (no result line)"
  fi
  [[ "$verdict" == PASS ]] || failed=1
  echo "run $run: $verdict, $seconds s"
  grep -E "^(run |NOTE |PULSE |adc_clk: |core_root: |core_mux: |smp_root: |smp_mux: )" "$log" | sed 's/^/  /' || true
done

# Worst figures of each corner over the runs that printed them
for corner in slow fast; do
  corner_logs=()
  for log in "${logs[@]}"; do
    if [[ "$log" == *_$corner.log ]]; then
      corner_logs+=("$log")
    fi
  done
  [[ ${#corner_logs[@]} -gt 0 ]] || continue
  awk -v corner=$corner '
    $1 == "FIGURE" {
      name = $2; value = $3; unit[name] = $4
      if (name ~ /_min_/) { if (!(name in worst) || value < worst[name]) worst[name] = value }
      else if (name ~ /_max$/) { if (!(name in worst) || value > worst[name]) worst[name] = value }
      else { worst[name] += value }
      if (!(name in seen)) { seen[name] = 1; order[++count] = name }
    }
    END { for (i = 1; i <= count; i++) printf "FIGURE %s_%s %s %s\n", order[i], corner, worst[order[i]], unit[order[i]] }
  ' "${corner_logs[@]}"
done
echo "FIGURE timed_runs ${#names[@]} count"
echo "FIGURE run_time $(( $(date +%s) - started )) s"

if [[ $failed -ne 0 ]]; then
  echo "RATE-SWITCH-TIMED FAIL"
  exit 1
fi
echo "RATE-SWITCH-TIMED PASS"
