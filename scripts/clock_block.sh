#!/bin/bash
# =============================================================================
# clock_block.sh : Icarus unit testbench of the clock block
# =============================================================================
# usage: scripts/clock_block.sh [RTL_FOLDER]
# CLOCK_BLOCK_DIR and CLOCK_BLOCK_TIMEOUT (s) set the output folder and limit
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${CLOCK_BLOCK_DIR:-build/clock_block}
limit=${CLOCK_BLOCK_TIMEOUT:-120}

fail() {
  echo "CLOCK-BLOCK FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
[[ -s "$cells/sg13g2_stdcell.v" ]] || fail "no cell models under $cells"

sources=()
for module in rve_clocks rve_clock_mux rve_clock_nand rve_clock_enable rve_clock_divider \
              rve_clock_test_mux rve_clock_buffer rve_reset_sync rve_sync; do
  [[ -s "$rtl/$module.sv" ]] || fail "no $rtl/$module.sv"
  sources+=("$rtl/$module.sv")
done
rm -rf "$out"
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The kit's flops change Q in zero time. A run-time copy gives every flop
# output 100 ps, so that an enable taken on the wrong clock edge cuts its
# gate's pulse short instead of changing within the edge's own time step.
sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*)buf \((Q|Q_N),/\1buf #(0.1) (\2,/' \
  "$cells/sg13g2_stdcell.v" > "$out/cells.v"
delayed=$(grep -c 'buf #(0.1) (Q' "$out/cells.v" || true)
[[ "$delayed" -gt 0 ]] || fail "no flop output found in the cell models"

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------

iverilog -g2012 -gno-specify -o "$out/sim" -s clock_block_tb \
  tb/clock_block_tb.sv "${sources[@]}" "$out/cells.v" "$cells/sg13g2_udp.v" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile"; }

status=0
timeout "$limit" vvp -n "$out/sim" > "$out/sim.log" 2>&1 || status=$?
grep -E "^(FAIL|switches|shortest|scan cases|CLOCK-BLOCK)" "$out/sim.log" || true
[[ $status -ne 124 ]] || fail "simulation did not finish within $limit s"

grep -q "^CLOCK-BLOCK FAIL" "$out/sim.log" && exit 1
[[ $status -eq 0 ]] || fail "simulator exited with status $status"
grep -q "^CLOCK-BLOCK PASS" "$out/sim.log" || fail "no result line in $out/sim.log"
