#!/bin/bash
# =============================================================================
# four_state_reset.sh : Icarus four-state reset check of RTL or netlist
# =============================================================================
# usage: scripts/four_state_reset.sh [NETLIST.v] [extra plusargs]
# FOUR_STATE_DIR, FOUR_STATE_RUNS and FOUR_STATE_TIMEOUT (s) set the output
# folder, a subset of the runs and the limit of each run
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOUR_STATE_DIR:-build/four_state}
limit=${FOUR_STATE_TIMEOUT:-600}

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[[ -s "$cells/sg13g2_stdcell.v" ]] || fail "no cell models under $cells"

design=(rtl/*.sv)
netlist=
if [[ $# -gt 0 && "$1" == *.v ]]; then
  netlist=$1
  [[ -s "$netlist" ]] || fail "no netlist at $netlist"
  design=("$netlist")
  shift
fi
rm -rf "$out"
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Clock pins watched in scan mode
# -----------------------------------------------------------------------------

# Every flop and clock gate of a netlist, with the polarity of its clock and
# whether a gate lies on its path. Few flops of the RTL are cell instances,
# so for the RTL the three tree roots stand in.
if [[ -n "$netlist" ]]; then
  command -v python3 >/dev/null || fail "python3 not found"
  python3 scripts/scan_clock_pins.py "$netlist" "$out/clock_pins.vh" || fail "no clock pins from $netlist"
else
  cat > "$out/clock_pins.vh" <<'EOF'
localparam int CLOCK_PINS = 3;
wire   [CLOCK_PINS-1:0] clock_pins = {dut.u_clocks.fab_clk, dut.u_clocks.smp_clk, dut.u_clocks.core_clk};
logic  [CLOCK_PINS-1:0] clock_inverted = '0;
logic  [CLOCK_PINS-1:0] clock_gated = '0;
string clock_pin_names [CLOCK_PINS] = '{"u_clocks.core_clk", "u_clocks.smp_clk", "u_clocks.fab_clk"};
EOF
fi

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

iverilog -g2012 -gno-specify -gsupported-assertions -DFUNCTIONAL -o "$out/sim" -s four_state_tb -I "$out" \
  tb/four_state_tb.sv "${design[@]}" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile"; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# The divider's clock (clk_core) and clk_smp_s run, rest low or rest high,
# and scan mode follows the functional reset or comes from power-up.
#   name              clk_core  clk_smp_s  scan mode first
matrix="
  running           running   running    0
  low               low       low        0
  high              high      high       0
  high_power_up     high      high       1
  core_high_power_up high     low        1
"
selected=${FOUR_STATE_RUNS:-}

failed=()
count=0
while read -r name core slow scan_first; do
  [[ -n "$name" ]] || continue
  [[ -z "$selected" || " $selected " == *" $name "* ]] || continue
  count=$((count + 1))
  log=$out/$name.log
  status=0
  timeout "$limit" vvp -n "$out/sim" +core_clock="$core" +slow_clock="$slow" +scan_first="$scan_first" "$@" \
    > "$log" 2>&1 || status=$?
  grep -E "^(clk_core|X on|clock pins|FOUR-STATE)" "$log" | sed "s/^/run $name: /" || true
  if [[ $status -eq 124 ]]; then
    echo "run $name: FOUR-STATE FAIL: did not finish within $limit s"
    failed+=("$name")
  elif [[ $status -ne 0 ]] || ! grep -q "^FOUR-STATE PASS" "$log"; then
    failed+=("$name")
  fi
done <<< "$matrix"

[[ $count -gt 0 ]] || fail "no run selected by '$selected'"
[[ ${#failed[@]} -eq 0 ]] || fail "${#failed[@]} of $count runs: ${failed[*]}"
echo "FOUR-STATE PASS: $count runs"
