#!/usr/bin/env bash
# ============================================================================
# measure_throughput.sh
# Workload throughput, sign-off mix and full directory
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/bench}
seeds=(${MEASURE_SEEDS:-1 2 3 4})
period_ns=1.176

# Figure of one log, or a failure when the run did not pass
figure_of() {
  local log=$1
  local name=$2
  local value
  if ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "measure_throughput: $log did not pass" >&2
    grep -m1 "BENCH FAIL" "$log" >&2 || tail -n 5 "$log" >&2
    exit 1
  fi
  value=$(sed -n "s/^FIGURE $name \([0-9]*\)$/\1/p" "$log")
  if [[ -z "$value" ]]; then
    echo "measure_throughput: $log has no FIGURE $name" >&2
    exit 1
  fi
  echo "$value"
}

# ----------------------------------------------------------------------------
# Sign-off mix
# ----------------------------------------------------------------------------

# Builds the bench and runs the workload run as sign-off does
BUILD_DIR=$build tb/run.sh workload > "$build/measure_build.txt" 2>&1 || {
  cat "$build/measure_build.txt"
  exit 1
}
workload=$(figure_of "$build/workload.log" lookups_per_kcycle)

# ----------------------------------------------------------------------------
# Full directory, one run a seed
# ----------------------------------------------------------------------------

lowest=
highest=
for seed in "${seeds[@]}"; do
  log=$build/full_directory_seed$seed.log
  set +e
  "$build/kdir_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
    +test=workload +full_directory +period_ns="$period_ns" > "$log" 2>&1
  set -e
  value=$(figure_of "$log" full_directory_lookups_per_kcycle)
  if [[ -z "$lowest" || "$value" -lt "$lowest" ]]; then lowest=$value; fi
  if [[ -z "$highest" || "$value" -gt "$highest" ]]; then highest=$value; fi
done

echo "throughput: workload mix $workload, full directory $lowest to $highest (seeds ${seeds[*]}) lookups per kcycle"
