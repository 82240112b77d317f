#!/bin/sh
# GDS of a stage's DEF (STAGE, 12_final by default): the kit's cell layouts
# merged under the DEF by KLayout, with the platform's layer setup. The SRAM
# macros have no layout in the kit and stay empty cells (GDS_ALLOW_EMPTY).
set -e
build=$FLOW_BUILD
stage=${STAGE:-12_final}
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}
$python $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --reference-dir $build \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram_256x128.lef
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pinnacle_ldpc -rd in_def=$build/$stage.def \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" -rd out_file=$build/$stage.tmp.gds -rd tech_file=$build/klayout.lyt -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
mv $build/$stage.tmp.gds $build/$stage.gds
