#!/usr/bin/env bash
# ============================================================================
# gds.sh : stream the final DEF and merge the cell layouts
# ============================================================================
set -euo pipefail

level=$1
shift
build=build/$level
kit=$FLOW_HOME/platforms/asap7

# Cell, SRAM and partition LEFs, then the layouts to merge, from the caller
lefs=()
gds=()
for item in "$@"; do
    case $item in
        *.lef) lefs+=("$(realpath "$item")") ;;
        *.gds) gds+=("$(realpath "$item")") ;;
    esac
done

# The technology file names its LEFs by absolute path, because klayout
# resolves relative ones from the DEF's folder.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$kit/KLayout/asap7.lyt" --output "$build/klayout.lyt" \
    --reference-dir "$build" \
    --lef-files "$kit/lef/asap7_tech_1x_201209.lef" \
        "$kit"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef "${lefs[@]}"

# klayout reads every LEF beside the DEF by default, and the partition's
# folder holds two views of one macro.
sed -i 's#<lefdef>#<lefdef><read-lef-with-def>false</read-lef-with-def>#' "$build/klayout.lyt"

# The kit ships no layout for its SRAMs, so their cells stay empty.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name="$level" \
    -rd in_def="$build/9_final.def" \
    -rd in_files="$kit/gds/asap7sc7p5t_28_L_220121a.gds $kit/gds/asap7sc7p5t_28_R_220121a.gds $kit/gds/asap7sc7p5t_28_SL_220121a.gds ${gds[*]}" \
    -rd seal_file="" \
    -rd out_file="$build/9_final.gds" \
    -rd tech_file="$build/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" > "$build/logs/gds.log" 2>&1 || {
        tail -20 "$build/logs/gds.log"
        exit 1
    }
grep -E '^\[(ERROR|INFO)\]' "$build/logs/gds.log" | tail -5
