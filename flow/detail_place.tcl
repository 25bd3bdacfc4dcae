source $::env(SFB_ROOT)/flow/load.tcl
read_db $build/7_global_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(SFB_ROOT)/flow/gate_margin.tcl
source $platform/setRC.tcl

# the platform's dont-use cells; clock gates come only from the wrappers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

detailed_placement

# setup repair on placement parasitics; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# repair can string rebuffer cells one after another on a side path; those chains only add delay
set chained {}
foreach buffer [get_cells -quiet rebuffer*] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] -filter "direction == input"]
  if {[llength $loads] == 1 && [string match rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
    lappend chained $buffer
  }
}
puts "detail_place: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build/8_detail_place.odb
