#!/usr/bin/env bash
set -u

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ] || [ $# -gt 1 ]; then
  echo "usage: tools/scan_shift.sh [tile|top|all]"
  echo "shifts a pattern through every scan chain of the routed netlists in poppy"
  echo "environment: BUILD, TILE_NETLIST, TOP_NETLIST, NUM_THREADS, and for a metal-only change of the top USED_SPARES"
  echo "(its spare cells, one a line, traced as chained registers) and BASE_TOP_NETLIST (the top it starts from, whose"
  echo "chains must be as long, plus the used spare flops on them)"
  exit 0
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${BUILD:-$root/build}")/scan_shift
tile_netlist=$(realpath -m "${TILE_NETLIST:-$root/build/dbp_tile/results/6_final.v}")
top_netlist=$(realpath -m "${TOP_NETLIST:-$root/build/dbp_top/results/6_final.v}")
used_spares=${USED_SPARES:+$(realpath -m "$USED_SPARES")}
base_top_netlist=${BASE_TOP_NETLIST:+$(realpath -m "$BASE_TOP_NETLIST")}
threads=${NUM_THREADS:-4}
if [ "$threads" -gt 4 ]; then
  threads=4
fi
case "${1:-all}" in
  tile) levels="dbp_tile" ;;
  top) levels="dbp_top" ;;
  all) levels="dbp_tile dbp_top" ;;
  *) echo "unknown level: $1"; exit 1 ;;
esac

mkdir -p "$build"
if ! "$root/scripts/asap7_cell_models.sh" "$build/cells.v"; then
  echo "FAIL: no cell models"
  exit 1
fi

failed=0
for level in $levels; do
  work=$build/$level
  trace_arguments=()
  rm -rf "$work"
  mkdir -p "$work"
  if [ "$level" = "dbp_tile" ]; then
    netlists=("$tile_netlist")
    defines=()
    chains=2
  else
    netlists=("$tile_netlist" "$top_netlist")
    defines=(+define+SCAN_TOP)
    chains=17
    if [ -n "$used_spares" ]; then
      trace_arguments+=(--used-spares "$used_spares")
    fi
    if [ -n "$base_top_netlist" ]; then
      trace_arguments+=(--base-netlist "$tile_netlist" --base-netlist "$base_top_netlist")
    fi
  fi

  missing=0
  for netlist in "${netlists[@]}"; do
    if [ ! -s "$netlist" ]; then
      echo "$level: missing $netlist"
      missing=1
    else
      echo "$level: $netlist of $(date -r "$netlist" '+%F %T')"
    fi
  done
  if [ $missing -ne 0 ]; then
    echo "$level: FAIL"
    failed=1
    continue
  fi

  # chains traced in the netlists
  start=$(date +%s.%N)
  for netlist in "${netlists[@]}"; do
    trace_arguments+=(--netlist "$netlist")
  done
  python3 "$root/scripts/scan_chains.py" "${trace_arguments[@]}" --top "$level" --chains $chains \
    --header "$work/chains.svh" > "$work/trace.log" 2>&1
  trace_status=$?
  sed "s/^/$level: /" "$work/trace.log"
  if [ ! -s "$work/chains.svh" ]; then
    printf '%s: FAIL, the netlists were not read\n' "$level"
    failed=1
    continue
  fi

  # The shift runs even where the trace found a fault, so that the failing chains show where their pattern went.
  command=(poppy sim "$build/cells.v" "$root"/macros/*.sv "${netlists[@]}" "$root/tests/dbp_scan_shift_tb.sv"
           "${defines[@]}" -I "$work" -nospecify --top dbp_scan_shift_tb --seed 1 --threads "$threads")
  echo "${command[*]}" > "$work/command.txt"
  (cd "$work" && timeout 3600 "${command[@]}") > "$work/sim.log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  grep -v 'warning' "$work/sim.log" | grep -v '^SCAN SHIFT' | sed "s/^/$level: /"
  if [ $trace_status -eq 0 ] && [ $status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' "$work/sim.log" \
     && ! grep -qiE '(^|[: ])error:' "$work/sim.log"; then
    printf '%s: PASS in %.1f s\n' "$level" "$seconds"
  else
    printf '%s: FAIL in %.1f s (trace exit %d, simulation exit %d), see %s\n' "$level" "$seconds" "$trace_status" \
      "$status" "$work"
    failed=1
  fi
done

exit $failed
