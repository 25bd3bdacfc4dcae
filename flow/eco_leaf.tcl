# Far leaf buffers of late clock pins, on the routed design. The tree stage gives a register far
# from every leaf a clock buffer of its own beside it, and that buffer's input wire then crosses
# the whole distance from the leaf driver. On the fourth 1.1 build one such wire ran 635 um and
# put its register 0.084 ns over the 3.0 ns insertion target, the only pin over it. A late pin's
# own buffer moves to the middle of that wire at drive 16, so that the leaf driver and the buffer
# each drive half of it, and only the two nets are routed again. The new master also lets
# eco_legalize move the buffer, since it locks every cell that keeps its master.
source $::env(SFB_ROOT)/flow/corners.tcl
read_db $build/16_eco_clock.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $platform/fastroute.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

source $::env(SFB_ROOT)/flow/extract.tcl
source $::env(SFB_ROOT)/flow/eco_route.tcl

proc report {when} {
  puts "eco_leaf: $when"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# the clock-tree measurement's view: unscaled extraction at the slow corner
proc clock_view {name} {
  global build
  read_spef -corner slow $build/$name.spef
  read_spef -corner fast $build/$name.spef
}

# eco_clock's insertion target, with its room for the final stage
set insertion_ns 2.94
set far_um 300

clock_view 16_eco_clock
set moves {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival <= $insertion_ns} continue
  set iterm [sta::sta_to_db_pin $pin]
  set leaf_net [$iterm getNet]
  if {[llength [$leaf_net getITerms]] != 2} continue
  set leaf [[$leaf_net getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
  set feed_net [[$leaf findITerm A] getNet]
  set feed [[$feed_net getFirstOutput] getInst]
  lassign [$leaf getLocation] leaf_x leaf_y
  lassign [$feed getLocation] feed_x feed_y
  set distance [expr {(abs($leaf_x - $feed_x) + abs($leaf_y - $feed_y)) / double($dbu)}]
  puts [format "eco_leaf: %s at %.3f ns, own buffer %s %.0f um from %s" [get_full_name $pin] $arrival \
    [$leaf getName] $distance [$feed getName]]
  if {$distance < $far_um} continue
  dict set moves [$leaf getName] [list [expr {($leaf_x + $feed_x) / 2}] [expr {($leaf_y + $feed_y) / 2}] \
    [get_full_name $pin]]
}
puts "eco_leaf: [dict size $moves] buffers to move"

set snapshot [eco_snapshot]
if {[dict size $moves] > 0} {
  global_route -start_incremental
  dict for {name move} $moves {
    lassign $move x y
    replace_cell [get_cells $name] sg13g2_buf_16
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  eco_legalize $snapshot

  # the ECO fix stage's reason for going on with congestion holds here too
  rename global_route eco_leaf_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    eco_leaf_global_route {*}$args
  }
  eco_route $snapshot eco_leaf
}

# the database goes out before extraction, which drops the router's minimum-area patches
write_db $build/17_eco_leaf.odb
extract 17_eco_leaf
clock_view 17_eco_leaf
dict for {name move} $moves {
  set pin [get_pins [lindex $move 2]]
  puts [format "eco_leaf: %s now at %.3f ns" [lindex $move 2] [get_property $pin arrival_max_rise]]
}
read_extracted 17_eco_leaf
report "functional mode, extracted"
