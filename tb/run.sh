#!/bin/bash
# =============================================================================
# run.sh  Build the testbench and run every run
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/bench
mkdir -p "$build"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

runs=(
  "+test=workload"
  "+test=latency"
  "+test=random +seed=1"
  "+test=reissue +seed=2"
  "+test=invalidate +seed=3"
  "+test=queue_full +seed=4"
  "+test=fill_race +seed=5"
  "+test=ring +seed=6"
  "+test=core_reset +seed=7"
  "+test=ring_reset +seed=8"
  "+test=queue_head +seed=9"
  "+test=stale +seed=10 +random_macros"
  "+test=fault_set +seed=11"
  "+test=fault_clears +seed=12"
  "+test=fault_clear_pair +seed=13"
  "+test=fault_after_clear +seed=14"
  "+test=fault_resets +seed=15"
  "+test=fault_first_frame +seed=16"
  "+test=snapshot_reset +seed=17"
)
period_ns=1.25

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

if [ ! -f rtl/files.f ]; then
  echo "run.sh: rtl/files.f is missing"
  exit 1
fi

# The clock-gate wrapper instantiates a kit cell, whose model comes from the kit
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$kit_cells" ]; then
  echo "run.sh: kit cell models not found at $kit_cells"
  exit 1
fi

# The macro scrambler reaches inside the design, so sign-off's bench leaves it out
bench_files="tb/tru_tb_pkg.sv tb/tru_tb_model.sv tb/tru_tb_source.sv tb/tru_tb_sink.sv
             tb/tru_tb_mmu.sv tb/tru_tb_ring.sv tb/tru_tb_monitor.sv tb/tru_tb.sv
             tb/tru_tb_scramble.sv"

{
  grep -v '^\s*\(#\|//\|$\)' rtl/files.f
  ls rtl/macros/*.v
  echo "$kit_cells"
  for file in $bench_files; do
    echo "$file"
  done
} > "$build/files.f"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

echo "building the testbench in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       -j 4 --top-module tru_tb -Mdir "$build/obj" -o tru_tb -f "$build/files.f" \
       > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "FAIL build (see $build/build.log)"
  exit 1
fi

if [ "${1:-}" = "--build-only" ]; then
  exit 0
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run passes when its last line of its own is BENCH PASS, with no failure
# before it; Verilator's closing report lines start with "- ".
verdict() {
  local log=$1
  local status=$2
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -ne 0 ]; then
    echo "FAIL (exit $status)"
  elif grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '%Fatal' "$log"; then
    echo "FAIL"
  elif [ "$last" != "BENCH PASS" ]; then
    echo "FAIL (last line: $last)"
  else
    echo "PASS"
  fi
}

selected=("$@")
failures=0
total_start=$(date +%s.%N)

for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$plusargs" | sed 's/^+test=\([a-z_]*\).*/\1/')
  if [ ${#selected[@]} -gt 0 ] && ! printf '%s\n' "${selected[@]}" | grep -qx "$test"; then
    continue
  fi

  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/tru_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(verdict "$log" "$status")
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-28s %-40s %6.1f s  %s\n' "$name" "$result" "$seconds" "$figures"
  if [ "$result" != "PASS" ]; then
    failures=$((failures + 1))
    grep -m 5 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" | sed 's/^/    /'
  fi

  # SIM takes "-f LIST --top TOP +ARGS"
  if [ -n "${SIM:-}" ]; then
    log="$build/$name.four_state.log"
    # shellcheck disable=SC2086
    $SIM -f "$build/files.f" --top tru_tb $plusargs "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    result=$(verdict "$log" "$status")
    printf '%-28s %-40s\n' "$name (four-state)" "$result"
    if [ "$result" != "PASS" ]; then
      failures=$((failures + 1))
    fi
  fi
done

printf 'total %.1f s, %d failing\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failures"
[ "$failures" -eq 0 ]
