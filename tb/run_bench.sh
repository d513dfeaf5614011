#!/usr/bin/env bash
set -u

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  echo "usage: tb/run_bench.sh [+test=NAME,+seed=N ...]"
  exit 0
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period_ns=${PERIOD_NS:-0.7407}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$build/cells"

runs=(
  "+test=workload +seed=1"
  "+test=subcarrier_rate +seed=2"
  "+test=random_gaps +seed=3"
  "+test=empty_edge +seed=4"
  "+test=overflow +seed=5"
  "+test=profile_switch +seed=6"
  "+test=impulse +seed=7"
  "+test=core_reset +seed=8"
  "+test=cfg_reset +seed=9"
  "+test=reset_offsets +seed=10"
  "+test=saturation +seed=11"
  "+test=host_order +seed=13"
)

# The kit's behavioural clock gate is RVT only and the RTL uses the LVT cell, whose function is the same,
# so a renamed copy is made at run time in the build folder.
cell_source=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cell_copy=$build/cells/asap7_icg_lvt.v
if [ ! -f "$cell_source" ]; then
  echo "clock gate model not found: $cell_source"
  exit 1
fi
sed 's/\bICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_L/g' "$cell_source" > "$cell_copy"

# one build serves every run
for file in "$root"/rtl/*.sv; do
  if ! grep -qx "rtl/$(basename "$file")" "$root/tb/files.f"; then
    echo "tb/files.f does not list rtl/$(basename "$file")"
    exit 1
  fi
done
sources=$(sed "s|^|$root/|" "$root/tb/files.f")
if ! verilator --binary --timing -j 4 --top-module dbp_tb -Wno-fatal -Wno-lint -Wno-style ${BENCH_VERILATOR_FLAGS:-} \
       -Mdir "$build/obj" -o dbp_tb "$cell_copy" $sources > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    selected+=("${name//,/ }")
  done
else
  selected=("${runs[@]}")
fi

# runs, from the repository root as in sign-off
cd "$root"
passed=0
failed=0
start=$(date +%s.%N)
for plusargs in "${selected[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log=$build/$name.log
  run_start=$(date +%s.%N)
  "$build/obj/dbp_tb" ${BENCH_RUN_FLAGS:-} $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-36s %s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf 'runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
