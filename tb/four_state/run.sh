#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the four-state reset simulation
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tb/four_state/run.sh [--sources DIR] [--case FILE] [+plusarg ...]" >&2
  exit 2
}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

# --sources names a tree that holds designs/kdir.json, the RTL and tb/models,
# so that a run-time copy under build/ can stand in for the checkout.
sources=.
plusargs=()
while [[ $# -gt 0 ]]; do
  case "$1" in
    --sources) [[ $# -ge 2 ]] || usage; sources=$2; shift 2 ;;
    --case)
      [[ $# -ge 2 && -f "$2" ]] || { echo "four-state FAIL: case file ${2:-} missing"; exit 1; }
      while read -r word; do
        plusargs+=("$word")
      done < <(grep -v '^\s*#' "$2" | tr -s ' \t' '\n' | grep -v '^$')
      shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) usage ;;
  esac
done

build=${BUILD_DIR:-build/four_state}
time_limit=${FOUR_STATE_SECONDS:-600}
bench=tb/four_state/kdir_four_state_tb.sv
design=$sources/designs/kdir.json
mkdir -p "$build"

fail() {
  echo "four-state FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

[[ -f "$design" ]] || fail "$design missing"
[[ -f "$bench" ]] || fail "$bench missing"

rtl_list=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
' "$design") || fail "$design unreadable"
mapfile -t rtl_files <<< "$rtl_list"
[[ -n "$rtl_list" ]] || fail "$design lists no RTL"

source_files=()
for file in "${rtl_files[@]}"; do
  if [[ "$sources" == . ]]; then
    source_files+=("$file")
  else
    source_files+=("$sources/$file")
  fi
done
source_files+=("$sources/tb/models/fakeram_256x64.v" "$sources/tb/models/ICGx2_ASAP7_75t_L.v" "$bench")
for file in "${source_files[@]}"; do
  [[ -f "$file" ]] || fail "$file missing"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Concurrent assertions are left to the Verilator bench, because Icarus
# cannot elaborate them.
iverilog -g2012 -gno-assertions -s kdir_four_state_tb -o "$build/kdir_four_state.vvp" \
  "${source_files[@]}" > "$build/build.log" 2>&1 || {
  grep -v "constant selects in always_\* processes" "$build/build.log" | head -n 40
  fail "compile error (log in $build/build.log)"
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set +e
timeout "$time_limit" vvp -n "$build/kdir_four_state.vvp" "${plusargs[@]}" > "$build/run.log" 2>&1
status=$?
set -e

grep -m 8 "FOUR-STATE FAIL" "$build/run.log" || true
[[ $status -ne 124 ]] || fail "time-out after $time_limit s (log in $build/run.log)"
[[ $status -eq 0 ]] || fail "simulator exit status $status (log in $build/run.log)"
grep -q "FOUR-STATE FAIL" "$build/run.log" && fail "unknown or wrong outputs (log in $build/run.log)"
[[ "$(tail -n 1 "$build/run.log")" == "FOUR-STATE PASS" ]] || fail "no pass line (log in $build/run.log)"

grep -E "^(first credits|responses) " "$build/run.log" || true
echo "four-state PASS"
