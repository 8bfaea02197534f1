#!/bin/sh
# ============================================================================
# cell_models.sh    Kit cell models for every threshold flavour
# ============================================================================

# The kit ships RVT models only. LVT and SLVT cells share their function, so
# their models are renamed copies, without the primitives that the RVT files
# already define.

set -e
source_dir=$1
out_dir=$2

if [ ! -d "$source_dir" ]; then
    echo "CHECK FAIL no cell models in '$source_dir'"
    exit 1
fi
# empty.v holds the physical cells (taps, fillers, decaps) of a layout netlist
set -- "$source_dir"/asap7sc7p5t_*_RVT_*.v "$source_dir"/empty.v
for model in "$@"; do
    if [ ! -f "$model" ]; then
        echo "CHECK FAIL cell model $model is missing"
        exit 1
    fi
done

mkdir -p "$out_dir"
list=$out_dir/cells.f
: > "$list.new"
for model in "$@"; do
    echo "$model" >> "$list.new"
    for flavour in L SL; do
        copy=$out_dir/$(basename "$model" .v)_$flavour.v
        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$model" \
            | sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" > "$copy"
        echo "$copy" >> "$list.new"
    done
done
mv "$list.new" "$list"
