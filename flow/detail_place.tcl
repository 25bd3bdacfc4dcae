source $::env(SFB_ROOT)/flow/load.tcl
read_db $build/7_global_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

detailed_placement

# setup repair on placement parasitics; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build/8_detail_place.odb
