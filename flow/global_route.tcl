source $::env(SFB_ROOT)/flow/corners.tcl
read_db $build/10_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SFB_ROOT)/flow/wire_rc.tcl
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

source $::env(SFB_ROOT)/flow/hold_cells.tcl
proc report {title} {
  puts "global_route: $title"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# Timing on both estimates. The comparison of estimates with extraction after detailed routing on
# the first 1.1 build (rc_compare) found the global-route estimate above extraction for most nets
# (0.70 of it at the median) but far under it for the nets that global routing already sent round
# the congested SRAM pin rows: placement estimated u_rx_engine.decoded_word[0][12] (306 um between
# its pins) at 57 fF, global routing at 235 fF, and the router drew 1,711 um and extraction read
# 328 fF. Repair on the placement estimate left that net on a drive-1 flip-flop (1.97 ns), and the
# extracted setup slack after detailed routing was -1.750 ns against +0.233 at global route.
# Repair here therefore judges wires by the global-route estimate, with the capacitance of each
# corner scaled as sign-off reads it (flow/wire_rc.tcl).
estimate_parasitics -placement
report "functional mode, before repair, placement parasitics"
estimate_parasitics -global_routing
report "functional mode, before repair, global-route parasitics"

# Setup and hold are repaired again, and the nets that repair touched are routed again. Shift-mode
# hold follows, as after the clock tree. Slew and capacitance come first, with margins of 40% for
# the detours that detailed routing adds (nine long nets in ten within 1.45 times their estimate).
# Setup keeps a margin for the nets that detailed routing draws longer than their guides, and
# hold a margin for the SRAM write inputs, whose hold time at the slow corner is the largest in
# the design. Delay cells that serve an SRAM pin stand at the pin.
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 40 -verbose
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.12 -verbose
read_sdc $::env(SFB_ROOT)/constraints/sfb_bridge.shift.sdc
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.12 -verbose
unset_case_analysis [get_ports test_mode]
read_sdc $::env(FLOW_SDC)
hold_cells_to_sram_pins gr
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion.rpt} error]} {
  write_db $build/11_global_route_congested.odb
  error $error
}

# the slack at global route that the extracted slack after detailed routing is held against: the
# global-route estimate, the one that repair judged
estimate_parasitics -placement
report "functional mode, placement parasitics"
estimate_parasitics -global_routing
report "functional mode, global-route parasitics"

# antenna diodes, rerouted in place
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose

write_db $build/11_global_route.odb
