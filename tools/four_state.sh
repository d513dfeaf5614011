#!/usr/bin/env bash
set -u

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ] || [ $# -gt 1 ]; then
  echo "usage: tools/four_state.sh [rtl|netlist|all]"
  echo "runs tests/dbp_four_state_tb.sv in poppy on the top's RTL, on its routed netlist with the tile's, or on both"
  echo "environment: BUILD, SOURCE_ROOT (rtl/ and macros/), FOUR_STATE_TB, DEFINES (macros for the simulator),"
  echo "  TILE_NETLIST, TOP_NETLIST, NUM_THREADS"
  exit 0
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${BUILD:-$root/build}")/four_state
source_root=${SOURCE_ROOT:-$root}
bench=${FOUR_STATE_TB:-$root/tests/dbp_four_state_tb.sv}
tile_netlist=${TILE_NETLIST:-$root/build/dbp_tile/results/6_final.v}
top_netlist=${TOP_NETLIST:-$root/build/dbp_top/results/6_final.v}
defines=()
for define in ${DEFINES:-}; do
  defines+=(-D "$define")
done
threads=${NUM_THREADS:-4}
if [ "$threads" -gt 4 ]; then
  threads=4
fi
case "${1:-all}" in
  rtl) views="rtl" ;;
  netlist) views="netlist" ;;
  all) views="rtl netlist" ;;
  *) echo "unknown view: $1"; exit 1 ;;
esac

mkdir -p "$build"
if ! "$root/scripts/asap7_cell_models.sh" "$build/cells.v"; then
  echo "FAIL: no cell models"
  exit 1
fi

failed=0
for view in $views; do
  mkdir -p "$build/$view"
  log=$build/$view/sim.log
  sources=("$build/cells.v" "$source_root"/macros/*.sv)
  if [ "$view" = "rtl" ]; then
    sources+=("$source_root/rtl/dbp_pkg.sv")
    for file in "$source_root"/rtl/*.sv; do
      if [ "$(basename "$file")" != "dbp_pkg.sv" ]; then
        sources+=("$file")
      fi
    done
  else
    sources+=("$source_root/rtl/dbp_pkg.sv" "$tile_netlist" "$top_netlist")
  fi
  sources+=("$bench")

  missing=0
  for file in "${sources[@]}"; do
    if [ ! -f "$file" ]; then
      echo "$view: missing $file"
      missing=1
    fi
  done
  if [ $missing -ne 0 ]; then
    echo "$view: FAIL"
    failed=1
    continue
  fi

  # the netlist runs without timing, from unknown register contents
  start=$(date +%s.%N)
  command=(poppy sim "${defines[@]}" "${sources[@]}" --timescale 1ns/1ps -nospecify --top dbp_four_state_tb --seed 1
           --threads "$threads")
  echo "${command[*]}" > "$build/$view/command.txt"
  (cd "$build/$view" && timeout 1800 "${command[@]}") > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  grep -v 'warning' "$log" | grep -v '^FOUR-STATE' | sed "s/^/$view: /"
  if [ $status -eq 0 ] && grep -qx 'FOUR-STATE PASS' "$log" && ! grep -qiE '(^|[: ])error:' "$log"; then
    printf '%s: PASS in %.1f s\n' "$view" "$seconds"
  else
    printf '%s: FAIL in %.1f s (exit %d), see %s\n' "$view" "$seconds" "$status" "$log"
    failed=1
  fi
done

exit $failed
