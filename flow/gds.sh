#!/usr/bin/env bash
set -euo pipefail

build=$BUILD_DIR
platform=$FLOW_HOME/platforms/sky130hd
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros

# the technology file names the LEFs relative to the DEF's folder, or the DEF loses its vias
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/sky130hd.lyt \
    --output $build/klayout.lyt \
    --lef-files $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
        $build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef $build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
    --reference-dir $build

klayout -zz -rd design_name=gumi_wpc \
    -rd in_def=$build/eco.def \
    -rd in_files="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $sram/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds $sram/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds" \
    -rd seal_file="" \
    -rd out_file=$build/eco.gds \
    -rd tech_file=$build/klayout.lyt \
    -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py
