# Before the tree the clocks are ideal, but each clock gate stands above its bank, so its clock
# arrives early by the bank's subtree latency with derates. That latency is taken off every
# enable as setup uncertainty on the gate's clock pin, in place of the clock's 0.2 ns.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
    set gclk [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set bank [llength [get_pins -of_objects $gclk -filter "direction == input"]]
    set latency [expr {$bank <= 8 ? 0.5 : ($bank <= 64 ? 0.9 : 1.25)}]
    set_clock_uncertainty -setup [expr {0.2 + $latency}] [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  }
}
