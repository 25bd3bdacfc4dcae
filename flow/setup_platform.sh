#!/usr/bin/env bash
set -euo pipefail

# stock platform, copied outside the repository
target=${1:?usage: setup_platform.sh TARGET_DIR}
stock=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist"

rm -rf "$target"
mkdir -p "$(dirname "$target")"
cp -r "$stock" "$target"
chmod -R u+w "$target"

# sram views from the kit, in place of the stock platform's
rm -f "$target"/{lef,lib,gds,cdl,verilog}/RM_IHPSG13_*
for macro in $macros; do
  cp "$sram/lef/$macro.lef" "$target/lef/"
  cp "$sram/gds/$macro.gds" "$target/gds/"
  cp "$sram/cdl/$macro.cdl" "$target/cdl/"
  cp "$sram/verilog/$macro.v" "$target/verilog/"
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C; do
    cp "$sram/lib/${macro}_$corner.lib" "$target/lib/"
  done
done

# tracks on the cells' grid: 0.48 um sites, 3.78 um rows of nine 0.42 um tracks
cat > "$target/make_tracks.tcl" <<'TCL'
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
TCL

# signals on Metal2 to Metal5; TopMetal2 belongs to the processor's grid
cat > "$target/fastroute.tcl" <<'TCL'
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
TCL

# stock grid without TopMetal2; the flow builds its own grid, this only keeps the copy consistent
sed -i -e 's/-pins {TopMetal1 TopMetal2}/-pins {TopMetal1}/' \
       -e 's/-layers {TopMetal1 TopMetal2} /-layers {Metal5 TopMetal1} /' \
       -e '/layer {TopMetal2}/,+1d' \
       -e '/-layers {TopMetal1 TopMetal2}/d' "$target/pdn.tcl"
sed -i -e 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER ?= Metal5/' "$target/config.mk"

if grep -q TopMetal2 "$target/make_tracks.tcl" "$target/fastroute.tcl" "$target/pdn.tcl"; then
  echo "setup_platform: TopMetal2 left in the platform copy" >&2
  exit 1
fi

echo "$stock $sram $macros" > "$target/.source"
echo "platform ready in $target"
