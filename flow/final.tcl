source $::env(SFB_ROOT)/flow/corners.tcl
read_db $build/14_eco_fix.odb
set block [ord::get_db_block]

# Fill without decap cells: sg13g2_decap_* beside routed Metal1 breaks M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# the database and its def go out before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def

# timing on extracted parasitics, both corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
# The extractor does not annotate the timer itself, so its result goes through a SPEF. Each corner
# reads a copy with the capacitance scaled as sign-off reads it (maximum RC at slow, minimum at fast).
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} error]} {
  puts "final: extraction failed ($error), timing on placement parasitics instead"
  estimate_parasitics -placement
} else {
  write_spef $build/6_final.spef
  set file [open $build/6_final.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "final: no capacitance unit in 6_final.spef"
    }
    set file [open $build/6_final.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $build/6_final.$corner.spef
  }
}
puts "final: functional mode, extracted"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  foreach clock {clk reg_clk} {
    puts "final: $clock at the $corner corner"
    report_clock_latency -clocks $clock -scenes $corner -digits 3
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $build/reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $build/reports/final_hold.txt
