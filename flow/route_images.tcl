source $::env(SFB_ROOT)/flow/load.tcl
read_db $build/6_final.odb
file mkdir $build/images

gui::show "source $::env(SFB_ROOT)/flow/route_views.tcl" false
