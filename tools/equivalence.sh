#!/usr/bin/env bash
set -u

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ] || [ $# -ne 1 ]; then
  echo "usage: tools/equivalence.sh dbp_tile|dbp_top"
  echo "proves the level's final netlist equal to its RTL in eqcheck, with scan_en at 0 and the scan outputs left out"
  echo "environment: EQUIVALENCE_RTL and EQUIVALENCE_LIBS (required), EQUIVALENCE_DEFINES (macros for the RTL), BUILD,"
  echo "  NETLIST, SYNTH_NETLIST, STAGES, EQUIVALENCE_WALL (seconds), NUM_THREADS"
  exit 0
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${BUILD:-$root/build}")
level=$1
netlist=$(realpath -m "${NETLIST:-$build/$level/results/6_final.v}")
synthesized=$(realpath -m "${SYNTH_NETLIST:-$build/synth/$level.v}")
stages=$(realpath -m "${STAGES:-$build/synth/$level.stages}")
wall=${EQUIVALENCE_WALL:-1200}
threads=${NUM_THREADS:-4}
if [ "$threads" -gt 4 ]; then
  threads=4
fi

# level settings
# The top compares the tiles and memories at their pins. Its stitch feeds each tile's scan inputs from the top's
# chains, so the copy of the netlist takes them back from the synthesized netlist; with scan_en at 0 no flop reads
# them, which the tile's own proof covers.
case "$level" in
  dbp_tile)
    clocks="clk"
    control_rule=on
    box_pins=()
    ;;
  dbp_top)
    clocks="clk, cfg_clk"
    control_rule=off
    box_pins=(--box-pin dbp_tile/scan_in --synthesized "$synthesized")
    ;;
  *)
    echo "unknown level: $level"
    exit 1
    ;;
esac

# eqcheck refuses paths through links and inputs in its own folder
work=$build/equivalence/$level
rm -rf "$work"
mkdir -p "$work/in"
missing=0
libraries=()
for file in ${EQUIVALENCE_LIBS:-}; do
  libraries+=("$(realpath -m "$file")")
done
sources=()
for file in ${EQUIVALENCE_RTL:-}; do
  sources+=("$(realpath -m "$file")")
done
if [ ${#libraries[@]} -eq 0 ] || [ ${#sources[@]} -eq 0 ]; then
  echo "$level: EQUIVALENCE_RTL and EQUIVALENCE_LIBS must name the sources and libraries"
  missing=1
fi
needed=("$netlist" "${libraries[@]}" "${sources[@]}")
if [ ${#box_pins[@]} -gt 0 ]; then
  needed+=("$synthesized")
fi
for file in "${needed[@]}"; do
  if [ ! -s "$file" ]; then
    echo "$level: missing $file"
    missing=1
  fi
done
if [ ! -f "$stages/hints.lec" ]; then
  echo "$level: missing the synthesis stages in $stages"
  missing=1
fi
if [ $missing -ne 0 ]; then
  echo "$level: FAIL"
  exit 1
fi
echo "$level: $netlist of $(date -r "$netlist" '+%F %T')"
start=$(date +%s%N)

# reference from the RTL
library_options=()
for file in "${libraries[@]}"; do
  library_options+=(--lib "$file")
done
define_options=()
for define in ${EQUIVALENCE_DEFINES:-}; do
  define_options+=(-D "$define")
done
if ! (cd "$work" && gatesyn ref --top "$level" "${library_options[@]}" "${define_options[@]}" --remove-port scan_out \
      --findings in/reference.findings -o in/reference.v "${sources[@]}") > "$work/reference.log" 2>&1; then
  sed "s/^/$level: /" "$work/reference.log"
  echo "$level: FAIL, no reference"
  exit 1
fi
grep -vE '^(wire|memory|module|file) ' "$work/in/reference.findings" | sed "s/^/$level: reference: /"

# netlist copy without the scan outputs
if ! python3 "$root/tools/equivalence_netlist.py" --netlist "$netlist" --top "$level" --output "$work/in/netlist.v" \
      --remove-port scan_out "${box_pins[@]}" > "$work/netlist.log" 2>&1; then
  sed "s/^/$level: /" "$work/netlist.log"
  echo "$level: FAIL, no copy of the netlist"
  exit 1
fi
if [ ${#box_pins[@]} -gt 0 ]; then
  echo "$level: $(grep -c -- '->' "$work/netlist.log") box pins connected as synthesized"
fi
cp -r "$stages" "$work/in/stages"

# job
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: $level"
  echo "verilog_design2_top: $level"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "control_rule: $control_rule"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

(cd "$work" && timeout $((wall + 300)) eqcheck --config job.yaml) > "$work/run.log" 2>&1
status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))
seconds=$((tenths / 10)).$((tenths % 10))
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -n 1)
echo "$level: ${verdict:-no verdict}"
if [ $status -eq 0 ] && [[ "$verdict" == "Verdict: EQUIVALENT "* ]]; then
  echo "$level: PASS in $seconds s"
  exit 0
fi
grep -E 'diagnosis|difference' "$work/run.log" | tail -n 5 | sed "s/^/$level: /"
echo "$level: FAIL in $seconds s (exit $status), see $work"
exit 1
