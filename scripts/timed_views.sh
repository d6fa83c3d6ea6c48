#!/bin/bash
# =============================================================================
# timed_views.sh : SDF-timed netlists of a database for Icarus
# =============================================================================
# usage: scripts/timed_views.sh DATABASE.odb OUT_DIR
# Writes OUT_DIR/models.v, and for the slow and fast corners design_CORNER.sdf,
# icarus_CORNER.v (the netlist with that SDF's delays) and design_CORNER.txt
# (with the clk_fab arrival). A folder already made from the same database
# and scripts is kept.
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:?usage: scripts/timed_views.sh DATABASE.odb OUT_DIR}
out=${2:?usage: scripts/timed_views.sh DATABASE.odb OUT_DIR}
threads=${TIMED_THREADS:-2}
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=("$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
             "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v")

fail() {
  echo "TIMED-VIEWS FAIL: $*"
  exit 1
}

[[ -s "$database" ]] || fail "no database at $database"
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
[[ -s "$cells/sg13g2_stdcell.v" ]] || fail "no cell models under $cells"
command -v openroad >/dev/null || fail "openroad not found"

inputs=$( { sha1sum "$database" scripts/timed_views.tcl scripts/timed_views.sh scripts/icarus_timing.py \
              scripts/spef_corner.py flow/settings.tcl constraints/margilan_rve.sdc \
              constraints/margilan_rve_fast.sdc "$cells/sg13g2_stdcell.v" "${sram_models[@]}" \
              | awk '{print $1}'; } )
if [[ -s "$out/views.sum" && "$(cat "$out/views.sum")" == "$inputs" ]]; then
  echo "timed_views: $out is up to date for $database"
  exit 0
fi
rm -rf "$out"
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Netlist, SDF and clock arrival per corner
# -----------------------------------------------------------------------------

for corner in slow fast; do
  TIMED_DATABASE=$database TIMED_CORNER=$corner TIMED_DIR=$out \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/timed_views.tcl \
    < /dev/null > "$out/views_$corner.log" 2>&1 \
    || { tail -20 "$out/views_$corner.log"; fail "views at the $corner corner"; }
  grep "^timed_views:" "$out/views_$corner.log"
  [[ -s "$out/design_$corner.sdf" && -s "$out/design_$corner.txt" ]] || fail "no SDF at the $corner corner"
done
grep -q "^module margilan_rve" "$out/design.v" || fail "netlist has no margilan_rve module"

# -----------------------------------------------------------------------------
# Copies that Icarus reads
# -----------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one, so each takes
# the delay of its own side. The delays are written into the netlist copy,
# which is therefore one per corner.
python3 scripts/icarus_timing.py models "$out/models.v" "$cells/sg13g2_stdcell.v" "${sram_models[@]}"
python3 scripts/icarus_timing.py views "$out/models.v" "$out/design.v" "$out/design_slow.sdf" \
  "$out/icarus_slow.v" max
python3 scripts/icarus_timing.py views "$out/models.v" "$out/design.v" "$out/design_fast.sdf" \
  "$out/icarus_fast.v" min
rm -f "$out/design.spef" "$out"/design_slow.spef "$out"/design_fast.spef

echo "$inputs" > "$out/views.sum"
