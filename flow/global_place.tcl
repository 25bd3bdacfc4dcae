source $::env(SFB_ROOT)/flow/load.tcl
read_db $build/6_grid.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $platform/fastroute.tcl

# the platform's dont-use cells; clock gates come only from the wrappers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# a buffer beside every port that switches
buffer_ports

# Timing-driven placement repairs the design between its passes. Without it, the fanout trees
# of the flush and reset nets came out of repair_design 8 ns short.
global_placement -density 0.65 -routability_driven -timing_driven

# slew, capacitance and fanout, from placement parasitics
estimate_parasitics -placement
repair_design -match_cell_footprint
global_connect
write_db $build/7_global_place.odb
