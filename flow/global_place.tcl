source $::env(SFB_ROOT)/flow/load.tcl
read_db $build/6_grid.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $platform/fastroute.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# a buffer beside every port that switches
buffer_ports

# cells take about a third of the free core, so the target density only bounds local clumps
global_placement -density 0.55 -routability_driven -pad_left 1 -pad_right 1

# slew, capacitance and fanout, from placement parasitics
estimate_parasitics -placement
repair_design -match_cell_footprint
global_connect
write_db $build/7_global_place.odb
