#!/usr/bin/env bash
set -u

usage() {
  echo "usage: eco/flag_mutants.sh [--list] WORK_DIR [NAME ...]"
  echo "  runs the bench on a patched copy with one mutant of release 1.3's flag or ID at a time, and fails"
  echo "  if a mutant passes every run or does not change the RTL; --list prints the mutants"
}

# mutants of the change in rtl/dbp_top_port_core.sv
# Sign-off draws its own mutants and its draw misses the flag, so these are the ones that the flag's and the ID's
# checks aim at. Each is a perl substitution that must change the patched file.
names=(
  id_revision
  threshold_above
  threshold_below
  reset_kept
  reset_set
  read_bit_zero
  read_bit_moved
  clear_bit
  clear_never
  clear_any_address
  clear_without_serve
  clear_on_read
  clear_first
)
declare -A edits=(
  [id_revision]="s/4'h2\\}/4'h3}/"
  [threshold_above]="s/level >= BUFFER_LEVEL_BITS'\\(LEVEL_HIGH\\)/level > BUFFER_LEVEL_BITS'(LEVEL_HIGH)/"
  [threshold_below]="s/LEVEL_HIGH = 3 \\* BUFFER_DEPTH \\/ 4;/LEVEL_HIGH = 3 * BUFFER_DEPTH \\/ 4 - 1;/"
  [reset_kept]="s/(if \\(!reset_n\\) begin\\n\\s*)level_high_q <= 1'b0;/\${1}level_high_q <= level_high_q;/"
  [reset_set]="s/(if \\(!reset_n\\) begin\\n\\s*)level_high_q <= 1'b0;/\${1}level_high_q <= 1'b1;/"
  [read_bit_zero]="s/5'b00000, level_high_q,/5'b00000, 1'b0,/"
  [read_bit_moved]="s/5'b00000, level_high_q,/4'b0000, level_high_q, 1'b0,/"
  [clear_bit]="s/ADDRESS_STATUS_CLEAR && held_data\\[2\\]\\) begin\\n(\\s*)level_high_q/ADDRESS_STATUS_CLEAR \\&\\& held_data[1]) begin\\n\${1}level_high_q/"
  [clear_never]="s/ADDRESS_STATUS_CLEAR && held_data\\[2\\]\\) begin\\n(\\s*)level_high_q/ADDRESS_STATUS_CLEAR \\&\\& 1'b0) begin\\n\${1}level_high_q/"
  [clear_any_address]="s/held_address == ADDRESS_STATUS_CLEAR && held_data\\[2\\]\\) begin\\n(\\s*)level_high_q/held_data[2]) begin\\n\${1}level_high_q/"
  [clear_without_serve]="s/serve && (held_write && held_address == ADDRESS_STATUS_CLEAR && held_data\\[2\\]\\) begin\\n(\\s*)level_high_q)/\${1}/"
  [clear_on_read]="s/serve && held_write && (held_address == ADDRESS_STATUS_CLEAR && held_data\\[2\\]\\) begin\\n(\\s*)level_high_q)/serve \\&\\& \${1}/"
  [clear_first]="s/end else if \\(level >= (BUFFER_LEVEL_BITS'\\(LEVEL_HIGH\\)\\)) begin\\n(\\s*)level_high_q <= 1'b1;\\n(\\s*)end else if (\\(serve && held_write && held_address == ADDRESS_STATUS_CLEAR && held_data\\[2\\]\\)) begin\\n(\\s*)level_high_q <= 1'b0;/end else if \${4} begin\\n\${5}level_high_q <= 1'b0;\\n\${3}end else if (level >= \${1} begin\\n\${2}level_high_q <= 1'b1;/"
)

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ] || [ $# -eq 0 ]; then
  usage
  exit 0
fi
if [ "$1" = "--list" ]; then
  for name in "${names[@]}"; do
    echo "$name  ${edits[$name]}"
  done
  exit 0
fi

root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
shift
selected=("$@")
if [ ${#selected[@]} -eq 0 ]; then
  selected=("${names[@]}")
fi
for name in "${selected[@]}"; do
  if [ -z "${edits[$name]:-}" ]; then
    echo "eco/flag_mutants.sh: no mutant $name"
    exit 2
  fi
done

killed=0
survived=0
broken=0
for name in "${selected[@]}"; do
  copy=$work/$name
  rm -rf "$copy"
  if ! "$root/eco/apply.sh" "$copy" > "$work/$name.apply.log" 2>&1; then
    echo "$name  ERROR  the patched copy was not made, see $work/$name.apply.log"
    broken=$((broken + 1))
    continue
  fi

  # one mutation, which must change the file
  file=$copy/rtl/dbp_top_port_core.sv
  cp "$file" "$work/$name.original.sv"
  perl -0pi -e "${edits[$name]}" "$file"
  if cmp -s "$file" "$work/$name.original.sv"; then
    echo "$name  ERROR  the mutation matched nothing"
    broken=$((broken + 1))
    continue
  fi
  diff -u "$work/$name.original.sv" "$file" > "$work/$name.diff"

  # A mutant that fails to build counts as an error, not as killed.
  BENCH_BUILD=$copy/build/bench "$copy/tb/run_bench.sh" > "$work/$name.bench.log" 2>&1
  if grep -q '^build failed' "$work/$name.bench.log"; then
    echo "$name  ERROR  the bench did not build, see $work/$name.bench.log"
    broken=$((broken + 1))
  elif grep -q ' FAIL ' "$work/$name.bench.log"; then
    echo "$name  killed by $(grep ' FAIL ' "$work/$name.bench.log" | awk '{print $1}' | tr '\n' ' ')"
    killed=$((killed + 1))
  elif grep -Eq '^[0-9]+ passed, 0 failed$' "$work/$name.bench.log"; then
    echo "$name  SURVIVED"
    survived=$((survived + 1))
  else
    echo "$name  ERROR  no verdict in $work/$name.bench.log"
    broken=$((broken + 1))
  fi
done

echo "$killed killed, $survived survived, $broken not run, of ${#selected[@]}"
[ $survived -eq 0 ] && [ $broken -eq 0 ]
