#!/bin/sh
# usage: cell_models.sh OUTPUT_DIR
set -eu

output_dir=$1
model_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

models=$(ls "$model_dir"/asap7sc7p5t_*_RVT_TT_*.v 2>/dev/null || true)
if [ -z "$models" ] || [ ! -f "$model_dir/empty.v" ]; then
  echo "FAIL: no cell models in $model_dir" >&2
  exit 1
fi

# The kit models the RVT cells only, so the LVT and SLVT cells get renamed copies in the
# build folder, next to the file list.
mkdir -p "$output_dir"
list=$output_dir/cells.f
: > "$list"
for model in $models; do
  echo "$model" >> "$list"
  for flavour in L SL; do
    copy=$output_dir/$(basename "$model" .v | sed "s/_RVT_/_${flavour}VT_/").v
    # The primitives are shared by all three flavours, so the copies leave them out.
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" |
      awk '/^primitive /{skip=1} !skip{print} /^endprimitive/{skip=0}' > "$copy"
    echo "$copy" >> "$list"
  done
done
echo "$model_dir/empty.v" >> "$list"
