#!/usr/bin/env bash
# GDS stream-out of a level's final DEF
# Usage: gds.sh LEVEL_BUILD_DIR DESIGN [MACRO_LEF MACRO_GDS]...
set -euo pipefail
build_dir=$1
design=$2
shift 2
platform=$FLOW_HOME/platforms/asap7
lefs=("$platform/lef/asap7_tech_1x_201209.lef" "$platform/lef/fakeregfile_128x64.lef")
gds=()
for vt in L R SL; do
    lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
    gds+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
while [ $# -gt 0 ]; do
    lefs+=("$1")
    gds+=("$2")
    shift 2
done

# Write a layer technology whose LEF paths count from the DEF's folder, as
# KLayout reads them (klayout/, below)
mkdir -p "$build_dir/klayout"
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$build_dir/klayout/klayout.lyt" \
    --lef-files "${lefs[@]}" \
    --reference-dir "$build_dir/klayout"

# Map the pad layer, which the platform's map leaves out, so that a shape on
# it reaches the GDS rather than being dropped; the supply grids end at M9
# and draw nothing on it
sed -i "s|'V9 : 95/0';|'V9 : 95/0';'Pad : 96/0';|" "$build_dir/klayout/klayout.lyt"
grep -q "'Pad : 96/0'" "$build_dir/klayout/klayout.lyt"

# KLayout also reads every LEF in the DEF's folder. The top's holds the
# bank's route-time LEF (rmu_bank_route.lef), a second rmu_bank macro, which
# stopped the top-21 stream-out (Duplicate MACRO name), so the DEF is read
# from a folder of its own. A DEF read from a folder that the LEF paths do
# not count from loses its signal vias, with warnings only.
cp "$build_dir/final.def" "$build_dir/klayout/final.def"

# The result store macro has no layout of its own
GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name="$design" \
    -rd in_def="$build_dir/klayout/final.def" \
    -rd in_files="${gds[*]}" \
    -rd seal_file="" \
    -rd out_file="$build_dir/final.gds" \
    -rd tech_file="$build_dir/klayout/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
test -s "$build_dir/final.gds"

# One fixed date in the date records, so that a finish run again on the same
# database writes the same bytes, which the top's sign-off takes for the
# bank's signed-off GDS
python3 "$(dirname "$0")/gds_dates.py" "$build_dir/final.gds"
echo "gds: $build_dir/final.gds written"
