#!/usr/bin/env bash
set -euo pipefail
level=$1
dir=$2
extra_lefs=$3
extra_gds=$4

platform=$FLOW_HOME/platforms/asap7
top=$level

# the lyt's LEF paths count from the DEF's folder, or the vias go missing with only a warning
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for tag in L R SL; do
    lefs="$lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
done
lefs="$lefs $extra_lefs"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
    --output "$dir/klayout.lyt" --lef-files $lefs --reference-dir "$dir"

cells=""
for tag in L R SL; do
    cells="$cells $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds"
done
for file in $extra_gds; do
    test -s "$file" || { echo "missing layout $file"; exit 1; }
    cells="$cells $(realpath "$file")"
done

# the kit's fakeregfile and the pll are abstracts only
export GDS_ALLOW_EMPTY='fakeregfile_.*|dar_pll'
rm -f "$dir/6_final.gds"
python3 scripts/stream_def.py "$dir/6_final.def" "$dir/6_final.stream.def"
klayout -zz -rd design_name="$top" -rd in_def="$(realpath "$dir/6_final.stream.def")" -rd in_files="$cells" \
    -rd config_file= -rd seal_file= -rd layer_map= -rd out_file="$(realpath "$dir")/6_final.gds" \
    -rd tech_file="$(realpath "$dir/klayout.lyt")" -r "$FLOW_HOME/util/def2stream.py" | tee "$dir/logs/6_gds_merge.log"

if grep -q '^\[ERROR\]' "$dir/logs/6_gds_merge.log"; then
    echo "errors in the merge"
    exit 1
fi
test -s "$dir/6_final.gds" || { echo "no layout written"; exit 1; }
