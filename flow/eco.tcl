source $::env(SFB_ROOT)/flow/corners.tcl
read_db $build/12_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $platform/fastroute.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
file mkdir $build/reports

source $::env(SFB_ROOT)/flow/extract.tcl

proc report {when} {
  puts "eco: $when"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

read_extracted 12_detail_route
report "functional mode, extracted, before repair"

# Only nets that the stage changes are routed again, from a snapshot taken here.
source $::env(SFB_ROOT)/flow/eco_route.tcl
set snapshot [eco_snapshot]
global_route -start_incremental

source $::env(SFB_ROOT)/flow/clock_balance.tcl

# Repair estimates the nets that it changes from placement and keeps the extracted values of the
# others: the placement estimate comes first, for every net, and the SPEF is read over it. With the
# SPEF alone, repair found no estimate for its new nets and costed their wires as nothing (EST-0027),
# and a drive-1 repeater that it put on a 420 um net to two SRAMs had a slew of 2.3 ns at sign-off.
estimate_parasitics -placement
read_extracted 12_detail_route
report "functional mode, extracted, after the clock corrections"

# Slew, capacitance and fanout of the data nets, with a margin of a fifth for the new nets, which
# are estimated from placement, and slew held to 1.0 ns as at placement.
set_max_transition 1.0 [current_design]
repair_design -slew_margin 20 -cap_margin 20 -verbose

source $::env(SFB_ROOT)/flow/clock_fanout.tcl
global_connect

# Setup is repaired with a margin at the slow corner, on top of the scaled parasitics, since new
# wires are estimated; hold the same way at both corners. Buffer removal is left out: it crashed
# in its slew estimate on this design (signal 11).
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.12 -verbose
read_sdc $::env(SFB_ROOT)/constraints/sfb_bridge.shift.sdc
repair_timing -hold -hold_margin 0.12 -verbose
unset_case_analysis [get_ports test_mode]
read_sdc $::env(FLOW_SDC)
report "functional mode, estimated for changed nets, after repair"

eco_legalize $snapshot
eco_route $snapshot eco

# The database goes out before extraction, which drops the router's minimum-area patches: the first
# whole run, written after it, had 9,763 minimum-area faults on Metal2 to Metal4.
write_db $build/13_eco.odb

extract 13_eco
report "functional mode, extracted, after repair"
