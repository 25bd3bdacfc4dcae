# Last setup misses on the routed design, from extracted parasitics, after the ECO fix stage. The
# clock balance on the routed design follows in its own stage (flow/eco_clock.tcl).
#
# On the 1.1 build the ECO fix stage ended at -0.101 ns extracted at the slow corner, on two
# endpoints: u_axi_slave.aw_old[1], whose path ran through a hold delay cell of 0.68 ns
# (sg13g2_dlygate4sd3_1) that hold repair had put in the middle of it, and the enable of one clock
# gate (-0.02 ns). A delay cell on a failing setup path takes the smallest delay cell that keeps
# hold slack at its output of at least hold_keep_ns at every corner in both modes; then setup is
# repaired with a small margin, and hold once more. Only changed nets are routed again.
source $::env(SFB_ROOT)/flow/corners.tcl
read_db $build/14_eco_fix.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $platform/fastroute.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
file mkdir $build/reports

source $::env(SFB_ROOT)/flow/extract.tcl
source $::env(SFB_ROOT)/flow/eco_route.tcl

proc report {when} {
  puts "eco_setup: $when"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# hold slack at a pin over both modes; the shift constraints are read over the functional ones
proc hold_both_modes {pin_name} {
  set functional [get_property [get_pins $pin_name] slack_min]
  read_sdc $::env(SFB_ROOT)/constraints/sfb_bridge.shift.sdc
  set shift [get_property [get_pins $pin_name] slack_min]
  unset_case_analysis [get_ports test_mode]
  read_sdc $::env(FLOW_SDC)
  return [expr {min($functional, $shift)}]
}

estimate_parasitics -placement
read_extracted 14_eco_fix
report "functional mode, extracted, before repair"

set snapshot [eco_snapshot]
global_route -start_incremental

set hold_keep_ns 0.05
# the delay cells on failing paths are collected first: a path object does not outlive a change
# of the netlist (reading one after replace_cell crashed the timer)
set candidates {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0.0 -corner slow] {
  foreach point [get_property $path_end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    if {[string match sg13g2_dlygate4sd* [get_property $cell ref_name]]} {
      dict set candidates [get_full_name $cell] 1
    }
  }
}
set swapped 0
foreach name [dict keys $candidates] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set out [get_full_name [get_pins -of_objects $cell -filter "direction == output"]]
  set before [get_property [get_pins $out] slack_max]
  set kept $master
  foreach smaller {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
    if {$smaller eq $master} break
    replace_cell $cell $smaller
    set hold [hold_both_modes $out]
    if {$hold >= $hold_keep_ns} {
      set kept $smaller
      break
    }
    replace_cell $cell $master
  }
  if {$kept ne $master} {
    incr swapped
    puts [format "eco_setup: %s %s -> %s, setup at its output %.3f -> %.3f ns" $name \
      $master $kept $before [get_property [get_pins $out] slack_max]]
  } else {
    puts "eco_setup: $name keeps $master for hold"
  }
}
puts "eco_setup: $swapped delay cells made smaller"
report "functional mode, after the delay cells, extracted"

# Fanout too: the ECO fix stage left one repair buffer (fanout17778) driving nine loads.
set_max_transition 1.0 [current_design]
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.1 -verbose
read_sdc $::env(SFB_ROOT)/constraints/sfb_bridge.shift.sdc
repair_timing -hold -hold_margin 0.1 -verbose
unset_case_analysis [get_ports test_mode]
read_sdc $::env(FLOW_SDC)
report "functional mode, estimated for changed nets, after repair"

eco_legalize $snapshot
eco_route $snapshot eco_setup

# the database goes out before extraction, which drops the router's minimum-area patches
write_db $build/15_eco_setup.odb

extract 15_eco_setup
report "functional mode, extracted, after repair"
