#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds the kdir testbench and runs its twelve runs
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# ----------------------------------------------------------------------------
# Sources, in compile order
# ----------------------------------------------------------------------------

rtl_packages=(rtl/kdir_pkg.sv)
for file in rtl/*_pkg.sv; do
  [[ "$file" == rtl/kdir_pkg.sv ]] || rtl_packages+=("$file")
done
rtl_modules=()
for file in rtl/*.sv; do
  [[ "$file" == *_pkg.sv ]] || rtl_modules+=("$file")
done
model_files=(tb/models/*.v)
bench_files=(tb/kdir_tb_if.sv tb/kdir_tb_pkg.sv tb/kdir_tb.sv)
bench_include=tb

runs=(workload latency ordering spill errors disables table_full credits ring
      reset_core reset_ring reset_both)

build=${BUILD_DIR:-build/bench}
period_ns=1.176
seed=${SEED:-}
extra_options=${VERILATOR_OPTIONS:-}
read -r -a bench_options <<< "${BENCH_OPTIONS:-}"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

if [[ "${1:-}" == "--no-build" ]]; then
  shift
else
  mkdir -p "$build"
  verilator --binary --timing --assert -Wno-fatal -j 4 --top-module kdir_tb \
    --x-assign unique --x-initial unique $extra_options \
    -I"$bench_include" -Mdir "$build/obj" -o ../kdir_tb \
    "${rtl_packages[@]}" "${rtl_modules[@]}" "${model_files[@]}" "${bench_files[@]}" \
    > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; exit 1; }
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

if [[ $# -gt 0 ]]; then
  selected=("$@")
else
  selected=("${runs[@]}")
fi

# SEED reseeds both the stimulus and Verilator's start values. Left unset,
# the runs keep the stimulus of sign-off, which passes no +seed.
if [[ -n "$seed" ]]; then
  seed_options=(+verilator+seed+"$seed" +seed="$seed")
else
  seed_options=(+verilator+seed+1)
fi

status=0
total_start=$(date +%s.%N)
for run in "${selected[@]}"; do
  start=$(date +%s.%N)
  set +e
  "$build/kdir_tb" +verilator+rand+reset+2 "${seed_options[@]}" \
    +test="$run" +period_ns="$period_ns" "${bench_options[@]}" > "$build/$run.log" 2>&1
  set -e
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$build/$run.log" | tail -n 1)
  if [[ "$last" != "BENCH PASS" ]] || grep -q "BENCH FAIL" "$build/$run.log"; then
    status=1
    last=$(grep -m1 "BENCH FAIL" "$build/$run.log" || echo "$last")
  fi
  printf '%-11s %6.2f s  %s\n' "$run" "$(echo "$end - $start" | bc)" "$last"
done
printf '%-11s %6.2f s\n' "total" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
