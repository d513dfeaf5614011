#!/usr/bin/env bash
set -eu

if [ $# -ne 1 ] || [ "$1" = "-h" ] || [ "$1" = "--help" ]; then
  echo "usage: scripts/asap7_cell_models.sh OUTPUT"
  echo "writes the kit's cell models for RVT, LVT and SLVT cells into one file for gate-level simulation"
  exit 1
fi

output=$1
model_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models="asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
        asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v"

for model in $models; do
  if [ ! -f "$model_dir/$model" ]; then
    echo "cell model not found: $model_dir/$model"
    exit 1
  fi
done

# The kit models RVT cells only, and the LVT and SLVT cells have the same functions, so each model is copied
# under the other two names. The UDPs are guarded by defines, so the copies declare them once.
# Without timing every cell switches at once, and a flop fed through a deeper branch of the clock tree could take
# the new value of the flop before it. Every register and latch output therefore switches 10 ps after its clock.
mkdir -p "$(dirname "$output")"
: > "$output.new"
for flavour in R L SL; do
  for model in $models; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' \
        "$model_dir/$model" >> "$output.new"
  done
done

delayed=$(grep -c 'buf #(0.01)' "$output.new" || true)
if [ "$delayed" -eq 0 ]; then
  echo "no register output found to delay in the cell models"
  exit 1
fi
mv "$output.new" "$output"
