source $::env(SFB_ROOT)/flow/corners.tcl
read_db $build/10_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $platform/fastroute.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

file mkdir $build/reports

# Overflow stops the flow ahead of detailed routing. The database is kept under another name
# for a look at the congested regions, so that make never takes it for a finished stage.
if {[catch {
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $build/reports/global_route_congestion.rpt
} error]} {
  write_db $build/11_global_route_congested.odb
  error $error
}

# timing on global-route parasitics, which read pessimistic here against extraction
estimate_parasitics -global_routing
puts "global_route: functional mode, before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Setup and hold are repaired again on these parasitics, and the nets that repair touched are
# routed again. Shift-mode hold follows, as after the clock tree.
# Slew and capacitance come first, because the first extracted run found SRAM enables and
# long nets over their limits that placement parasitics had hidden. Setup keeps a margin for the
# extracted wires and sign-off's maximum RC, and hold a margin for the SRAM write inputs, whose
# hold time at the slow corner is the largest in the design.
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.12 -verbose
read_sdc $::env(SFB_ROOT)/constraints/sfb_bridge.shift.sdc
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.12 -verbose
unset_case_analysis [get_ports test_mode]
read_sdc $::env(FLOW_SDC)
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion.rpt} error]} {
  write_db $build/11_global_route_congested.odb
  error $error
}

estimate_parasitics -global_routing
puts "global_route: functional mode"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# antenna diodes, rerouted in place
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose

write_db $build/11_global_route.odb
