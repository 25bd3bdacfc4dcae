source $::env(SFB_ROOT)/flow/corners.tcl
read_db $build/9_scan_stitch.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The kit's fanout limit of 8 holds on the clock too, so leaves take eight sinks at most. The
# tree gets no non-default rule, because repair after it can stop on one (ODB-0445).
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none
source $::env(SFB_ROOT)/flow/split_clock_nets.tcl
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

proc report_tree {title} {
  puts "cts: $title"
  foreach corner {slow fast} {
    foreach clock {clk reg_clk} {
      puts "cts: $clock at the $corner corner"
      report_clock_latency -clocks $clock -scenes $corner -digits 3
    }
  }

  # memory clock pins, behind their gates, against the registers above
  foreach pin [get_pins -quiet {*.u_macro/A_CLK *.u_macro/B_CLK}] {
    if {[catch {::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise} arrivals]} {
      puts "cts: [get_full_name $pin] $arrivals"
      continue
    }
    dict for {clock corners} $arrivals {
      dict for {corner time} $corners {
        puts [format "cts: %-28s %-8s %-5s %.3f ns" [get_full_name $pin] $clock $corner [expr {$time * 1e9}]]
      }
    }
  }
}
report_tree "tree before repair"

# The tree leaves a few leaf nets early, and with the 5% derates their spread reads over 0.6 ns.
# Registers that arrive early get a buffer of about 0.13 ns at the slow corner in front of them,
# on their own leaf net only, so that their arrival lands within 0.57 ns of the latest.
set arrival {}
set latest 0.0
foreach pin [sta::all_registers -clock_pins] {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk slow]} continue
  set time [dict get $arrivals clk slow]
  set latest [expr {max($latest, $time)}]
  dict set arrival $pin $time
}
set wanted [expr {(1.05 * $latest - 0.57e-9) / 0.95}]
set early {}
dict for {pin time} $arrival {
  if {$time < $wanted} {
    dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set trimmed 0
dict for {net pins} $early {
  incr trimmed
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -buffer_name clock_trim_$trimmed -net_name clock_trim_net_$trimmed
}
puts [format "cts: latest sink %.3f ns, %d trim buffers for registers earlier than %.3f ns" \
  [expr {$latest * 1e9}] $trimmed [expr {$wanted * 1e9}]]
detailed_placement
estimate_parasitics -placement
report_tree "tree after trim"

# setup at the slow corner, hold at the fast one
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# The crossings through the lockup latches, and the paths that test_mode opens, are timed only
# under the shift constraints, so hold is repaired there too. Read over the functional ones, they
# replace the clocks and the case analysis, and test_mode is released again afterwards.
read_sdc $::env(SFB_ROOT)/constraints/sfb_bridge.shift.sdc
estimate_parasitics -placement
puts "cts: shift mode"
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05 -verbose
unset_case_analysis [get_ports test_mode]
read_sdc $::env(FLOW_SDC)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tree "tree after repair"
puts "cts: functional mode"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

global_connect
write_db $build/10_cts.odb
