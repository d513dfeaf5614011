#!/usr/bin/env bash
# The flush check (tests/dbp_flush_tb.sv) in poppy on the top's RTL, and on a copy of the RTL with one mutation,
# which it must fail.
set -u

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ] || [ $# -gt 0 ]; then
  echo "usage: tools/flush_test.sh"
  echo "runs tests/dbp_flush_tb.sv in poppy on the top's RTL, which must pass, and on a copy in which the feeder's"
  echo "slice 3 loads the buffer's read data at a step without a read, which must fail"
  echo "environment: BUILD, SOURCE_ROOT (rtl/ and macros/), DEFINES (macros for the simulator), NUM_THREADS"
  exit 0
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${BUILD:-$root/build}")/flush_test
source_root=${SOURCE_ROOT:-$root}
bench=$root/tests/dbp_flush_tb.sv
defines=()
for define in ${DEFINES:-}; do
  defines+=(-D "$define")
done
threads=${NUM_THREADS:-4}
if [ "$threads" -gt 4 ]; then
  threads=4
fi
rm -rf "$build"
mkdir -p "$build"
if ! "$root/scripts/asap7_cell_models.sh" "$build/cells.v"; then
  echo "FAIL: no cell models"
  exit 1
fi

# the mutant: slice 3 of the feeder takes the read data at a step without a read, as if its read flag were 1
mutant=$build/mutant_rtl
mkdir -p "$mutant"
cp "$source_root"/rtl/*.sv "$mutant"/
original='      if (read_valid) begin'
changed='      if (read_valid || t == 3) begin'
if [ "$(grep -cxF "$original" "$mutant/dbp_top_feeder.sv")" -ne 1 ]; then
  echo "FAIL: the mutation's line is not in dbp_top_feeder.sv once"
  exit 1
fi
sed -i "s/^      if (read_valid) begin$/      if (read_valid || t == 3) begin/" "$mutant/dbp_top_feeder.sv"
if ! grep -qxF "$changed" "$mutant/dbp_top_feeder.sv"; then
  echo "FAIL: the mutation was not applied"
  exit 1
fi

# $1: name, $2: folder of the RTL; prints PASS or FAIL of the bench and returns 0 for a pass
run_bench() {
  local name=$1 rtl=$2
  local sources=("$build/cells.v" "$source_root"/macros/*.sv "$rtl/dbp_pkg.sv")
  local file
  for file in "$rtl"/*.sv; do
    if [ "$(basename "$file")" != "dbp_pkg.sv" ]; then
      sources+=("$file")
    fi
  done
  sources+=("$bench")
  mkdir -p "$build/$name"
  local command=(poppy sim "${defines[@]}" "${sources[@]}" --timescale 1ns/1ps --top dbp_flush_tb --seed 1
                 --threads "$threads")
  echo "${command[*]}" > "$build/$name/command.txt"
  (cd "$build/$name" && timeout 1800 "${command[@]}") > "$build/$name/sim.log" 2>&1
  local status=$?
  grep -E '^FLUSH steps|error' "$build/$name/sim.log" | head -n 5 | sed "s/^/$name: /"
  if [ $status -eq 0 ] && grep -qx 'FLUSH PASS' "$build/$name/sim.log"; then
    echo "$name: bench PASS"
    return 0
  fi
  if grep -qx 'FLUSH FAIL' "$build/$name/sim.log"; then
    echo "$name: bench FAIL"
  else
    echo "$name: bench did not finish (exit $status), see $build/$name/sim.log"
  fi
  return 1
}

failed=0
if ! run_bench rtl "$source_root/rtl"; then
  echo "FAIL: the flush check fails on the RTL"
  failed=1
fi
run_bench mutant "$mutant"
mutant_status=$?
if [ $mutant_status -eq 0 ]; then
  echo "FAIL: the flush check passes with the feeder's slice 3 loading stale read data"
  failed=1
elif ! grep -qx 'FLUSH FAIL' "$build/mutant/sim.log"; then
  echo "FAIL: the bench did not finish on the mutant, so it did not judge it"
  failed=1
else
  echo "PASS the mutant is caught"
fi
exit $failed
