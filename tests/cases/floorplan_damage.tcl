source $::env(SFB_ROOT)/flow/load.tcl
read_db $build/8_detail_place.odb
set block [ord::get_db_block]

# a memory turned, which the floorplan check must report
set memory [$block findInst u_rob_hi.u_macro]
$memory setPlacementStatus PLACED
$memory setOrient R180
$memory setPlacementStatus FIRM

# two south pins swapped, which it must report as out of order
proc move_pin {port box} {
  global block
  set bterm [$block findBTerm $port]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$box
  $bpin setPlacementStatus PLACED
}

set boxes {}
foreach port {lrx_data[0] lrx_data[1]} {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
move_pin {lrx_data[0]} [lindex $boxes 1]
move_pin {lrx_data[1]} [lindex $boxes 0]

# ten flip-flops of the register port moved into the channel under u_rob_lo, which it must report
set channel_memory [[$block findInst u_rob_lo.u_macro] getBBox]
set moved 0
foreach inst [$block getInsts] {
  if {$moved < 10 && [string match u_reg_port.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$channel_memory xMin] + 100000 + $moved * 20160}] [expr {[$channel_memory yMin] - 30240}]
    incr moved
  }
}

write_db $build/check_damaged.odb
