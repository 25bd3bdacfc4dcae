source $::env(SFB_ROOT)/flow/load.tcl
read_db $build/8_detail_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# cells, area and utilization over the core
set cells 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# setup at the slow corner, placement parasitics
estimate_parasitics -placement
set report $build/reports/place.txt
file mkdir [file dirname $report]
set out [open $report w]
puts $out [format "placed cells      %d" $cells]
puts $out [format "cell area         %.0f um2" $cell_area]
puts $out [format "macro area        %.0f um2" $macro_area]
puts $out [format "core              %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $out [format "utilization       %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "setup wns         %.3f ns" [worst_slack -max]]
puts $out [format "setup tns         %.2f ns" [total_negative_slack -max]]
puts $out [format "hold wns          %.3f ns" [worst_slack -min]]
close $out
puts [exec cat $report]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $build/reports/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt
