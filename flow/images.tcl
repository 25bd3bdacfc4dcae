source $::env(SFB_ROOT)/flow/load.tcl
read_db $build/8_detail_place.odb
source $platform/fastroute.tcl
file mkdir $build/images

# the views are drawn by the gui, offscreen
gui::show "source $::env(SFB_ROOT)/flow/image_views.tcl" false
