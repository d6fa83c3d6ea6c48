#!/bin/bash
# =============================================================================
# clock_mutants.sh : clock block unit testbench against mux mutants
# =============================================================================
# usage: scripts/clock_mutants.sh [PATCH_FOLDER]
# CLOCK_MUTANTS_DIR sets the output folder
set -euo pipefail
cd "$(dirname "$0")/.."

patches=${1:-tests/cases/clock_mux_mutants}
out=${CLOCK_MUTANTS_DIR:-build/clock_mutants}

fail() {
  echo "CLOCK-MUTANTS FAIL: $*"
  exit 1
}

command -v patch >/dev/null || fail "patch not found"
[[ -d "$patches" ]] || fail "no patch folder $patches"
shopt -s nullglob
list=("$patches"/*.patch)
[[ ${#list[@]} -gt 0 ]] || fail "no patches in $patches"
rm -rf "$out"
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Unmodified RTL
# -----------------------------------------------------------------------------

mkdir -p "$out/original"
cp -r rtl "$out/original/rtl"
CLOCK_BLOCK_DIR="$out/original/run" scripts/clock_block.sh "$out/original/rtl" > "$out/original.log" 2>&1 \
  || { cat "$out/original.log"; fail "the unmodified RTL fails the testbench"; }
echo "original: $(tail -1 "$out/original.log")"

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------

# A mutant is killed when the testbench itself reports a failed check or runs
# out of time. A patch that does not apply, changes no file or does not
# compile stops the script, because that mutant was never tested.
survivors=()
for file in "${list[@]}"; do
  name=$(basename "$file" .patch)
  copy=$out/$name
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  patch -s -p1 -d "$copy" < "$file" > "$out/$name.patch.log" 2>&1 \
    || { cat "$out/$name.patch.log"; fail "$name: patch does not apply"; }
  ! diff -rq rtl "$copy/rtl" > /dev/null || fail "$name: patch changes no file"

  CLOCK_BLOCK_DIR="$copy/run" scripts/clock_block.sh "$copy/rtl" > "$out/$name.log" 2>&1 || true
  if grep -q "^CLOCK-BLOCK PASS" "$out/$name.log"; then
    echo "$name: SURVIVED"
    survivors+=("$name")
  elif grep -qE "^CLOCK-BLOCK FAIL: ([0-9]+ failed checks|simulation did not finish)" "$out/$name.log"; then
    echo "$name: killed, $(grep -m1 -E "^FAIL|^CLOCK-BLOCK FAIL" "$out/$name.log")"
  else
    cat "$out/$name.log"
    fail "$name: the testbench did not run"
  fi
done

[[ ${#survivors[@]} -eq 0 ]] || fail "${#survivors[@]} of ${#list[@]} mutants survived: ${survivors[*]}"
echo "CLOCK-MUTANTS PASS: ${#list[@]} of ${#list[@]} mutants killed"
