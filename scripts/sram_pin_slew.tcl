# slew at every SRAM input pin but the clocks, from a fresh global route of a database
# usage: DB=build/flow/11_global_route.odb FLOW_BUILD=... FLOW_PLATFORM=... SFB_ROOT=... FLOW_SDC=... openroad -exit scripts/sram_pin_slew.tcl
source $::env(SFB_ROOT)/flow/corners.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $platform/fastroute.tcl
global_route
estimate_parasitics -global_routing

set slews {}
foreach pin [get_pins -hierarchical *.u_macro/*] {
  if {[get_property $pin direction] ne "input" || [string match *CLK [get_full_name $pin]]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "sram_pin_slew: no slew at [get_full_name $pin]"
  }
  lappend slews [list $slew [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach item $slews {
  if {[lindex $item 0] > 0.5} {
    incr over
  }
}
puts "sram_pin_slew: [llength $slews] SRAM input pins, $over over 0.5 ns at global route"
foreach item [lrange $slews 0 9] {
  puts [format "sram_pin_slew:   %.3f %s" {*}$item]
}
