#!/bin/bash
# =============================================================================
# four_state_reset.sh : Icarus four-state reset check of RTL or netlist
# =============================================================================
# usage: scripts/four_state_reset.sh [NETLIST.v] [extra plusargs]
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/four_state
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

design=(rtl/*.sv)
if [[ $# -gt 0 && "$1" == *.v ]]; then
  design=("$1")
  shift
fi

iverilog -g2012 -gno-specify -gsupported-assertions -DFUNCTIONAL -o "$out/sim" -s four_state_tb \
  tb/four_state_tb.sv "${design[@]}" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "FOUR-STATE FAIL: compile"; exit 1; }

timeout 600 vvp -n "$out/sim" "$@" | tee "$out/sim.log"
grep -q "^FOUR-STATE PASS" "$out/sim.log"
