source $::env(SFB_ROOT)/flow/load.tcl
read_db $build/8_detail_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(SFB_ROOT)/flow/gate_margin.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set chains 8
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_4]
set gate_master [$db findMaster sg13g2_and2_1]

# clock domain of a flop: the port that its clock pin traces back to, through buffers and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# the clock net above the clock gates that drive a register's clock net (gates are open in shift)
proc ungated_clock {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      return $net
    }
    set net [[$gate findITerm CLK] getNet]
  }
  utl::error FLW 43 "scan: no ungated clock above [$net getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops with their place and domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain ni {clk reg_clk}} {
    utl::error FLW 40 "scan: [$inst getName] is clocked from '$domain'"
  }
  lassign [center $inst] x y
  lappend flops [list $inst $x $y $domain]
}
set total [llength $flops]
puts "scan: $total scan flops, [llength [lsearch -all -index 3 $flops reg_clk]] on reg_clk"

# eight regions of equal count: two bands by y, four columns by x in each
proc split_even {items parts} {
  set groups {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}
set regions {}
foreach band [split_even [lsort -integer -index 2 $flops] 2] {
  foreach column [split_even [lsort -integer -index 1 $band] [expr {$chains / 2}]] {
    lappend regions $column
  }
}

# Order within a region by a snake over narrow columns of about 32 flops, west to east, so that
# each link is short. A domain's flops stay together, so a chain changes clock at most once.
proc snake {items} {
  set ordered {}
  set up 1
  foreach column [split_even [lsort -integer -index 1 $items] [expr {max(1, [llength $items] / 32)}]] {
    set sorted [lsort -integer -index 2 $column]
    if {!$up} {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}$sorted
    set up [expr {!$up}]
  }
  return $ordered
}

# a chain must not end on a synchronizer's flop
proc synchronizer {item} {
  return [string match u_*sync* [[lindex $item 0] getName]]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan enable, through one buffer at the port; repair_design builds the fanout tree
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_buffer [odb::dbInst_create $block $buffer_master scan_en_buffer]
set enable_net [new_net scan_en_buffered]
connect $enable_buffer A $scan_enable
connect $enable_buffer X $enable_net
set enable_port [lindex [[$block findBTerm scan_en] getBPins] 0]
place_near $enable_buffer [expr {[[$enable_port getBBox] xMax] + 20000}] [[$enable_port getBBox] yMin]
foreach item $flops {
  connect [lindex $item 0] SCE $enable_net
}

set report_lines {}
set lockups {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $regions $chain]

  # clk segment first, then reg_clk
  set segments {}
  foreach domain {clk reg_clk} {
    set part [lsearch -all -inline -index 3 $members $domain]
    if {[llength $part]} {
      lappend segments [snake $part]
    }
  }
  set tail [lindex $segments end]
  if {[synchronizer [lindex $tail end]]} {
    for {set index [expr {[llength $tail] - 2}]} {$index >= 0} {incr index -1} {
      if {![synchronizer [lindex $tail $index]]} break
    }
    if {$index < 0} {
      utl::error FLW 41 "scan: chain $chain ends in synchronizers only"
    }
    set moved [lindex $tail $index]
    set tail [concat [lreplace $tail $index $index] [list $moved]]
    lset segments end $tail
  }

  # scan in, through a buffer beside the port
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  connect $in_buffer A [$in_port getNet]
  set link [new_net scan_in_buffered_$chain]
  connect $in_buffer X $link
  set in_box [[lindex [$in_port getBPins] 0] getBBox]
  place_near $in_buffer [expr {[$in_box xMax] + 20000}] [$in_box yMin]

  lappend report_lines "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $members]"
  set position 0
  set segment_index 0
  foreach segment $segments {
    if {$segment_index > 0} {
      # Lockup latch on the launching clock, open while it is low, so the next domain's edge
      # captures the bit shifted out at the last edge and skew between the trees cannot race it.
      set last [lindex $previous 0]
      set name scan_lockup_$chain
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [new_net ${name}_reset_b]
      connect $tie L_HI $tie_net
      connect $latch RESET_B $tie_net
      # The latch clocks from the launching domain's clock above any clock gate, so the tree
      # gives it a leaf of its own beside it and not a branch of the launching register's gate.
      connect $latch GATE_N [ungated_clock [[$last findITerm CLK] getNet]]
      connect $latch D $link
      set latch_net [new_net ${name}_q]
      connect $latch Q $latch_net

      # The crossing passes only while scan_en is high, so the functional mode, which holds it
      # low, has no path from one clock to the other here.
      set gate [odb::dbInst_create $block $gate_master ${name}_gate]
      connect $gate A $latch_net
      connect $gate B $enable_net
      set link [new_net ${name}_gated]
      connect $gate X $link
      # The latch, its tie and its gate stand by the flip-flop that the latch feeds, the first of
      # the next segment, so that the short hold-critical link is the one to the next clock's
      # register; the long link from the launching flip-flop is a setup path of half a cycle.
      lassign [center [lindex $segment 0 0]] x y
      place_near $latch $x $y
      place_near $tie $x $y
      place_near $gate $x $y
      lappend lockups $name
      lappend report_lines [format "  %5s %-48s %-16s %s" - $name sg13g2_dllrq_1 [lindex $previous 3]]
    }
    foreach item $segment {
      set inst [lindex $item 0]
      connect $inst SCD $link
      set link [[$inst findITerm Q] getNet]
      if {$link eq "NULL"} {
        set link [new_net [$inst getName]_scan_q]
        connect $inst Q $link
      }
      incr position
      lappend report_lines [format "  %5d %-48s %-16s %s" $position [$inst getName] [[$inst getMaster] getName] [lindex $item 3]]
      set previous $item
    }
    incr segment_index
  }
  lappend lengths $position

  # Scan out, gated by scan_en and buffered beside the port, so it stays low in functional
  # operation as the netlist's tie held it. The port leaves the tie's net, and a tie left with no
  # load goes with it.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [$block findNet "scan_out\[$chain\]"]
  if {$out_net eq "NULL"} {
    set out_net [new_net "scan_out\[$chain\]"]
  }
  $out_port connect $out_net
  set out_gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  connect $out_gate A $link
  connect $out_gate B $enable_net
  set gated [new_net scan_out_gated_$chain]
  connect $out_gate X $gated
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  connect $out_buffer A $gated
  connect $out_buffer X $out_net
  lassign [center [lindex $previous 0]] x y
  place_near $out_gate $x $y
  set out_box [[lindex [$out_port getBPins] 0] getBBox]
  place_near $out_buffer [expr {[$out_box xMax] + 20000}] [$out_box yMin]
}

# A scan link that runs far from its driver, or past an SRAM, which the signal layers cannot cross,
# hangs its wire on the driver's functional net unless it has a net of its own. On the second 1.1
# build, u_tx_engine.txb_data_q[15] (drive 1) drove one functional load and the scan input of
# txb_wr_data[45] 219 um away; the net read 251 fF extracted and set a failing setup path to the
# transmit CRC after detailed routing. Such a link therefore leaves the functional net through a
# buffer beside the driver, and its wire is timed in shift mode only.
set link_master [$db findMaster sg13g2_buf_2]
set link_limit [expr {100 * [$block getDbUnitsPerMicron]}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc past_macro {x0 y0 x1 y1} {
  global macro_boxes
  set xl [expr {min($x0, $x1)}]
  set xh [expr {max($x0, $x1)}]
  set yl [expr {min($y0, $y1)}]
  set yh [expr {max($y0, $y1)}]
  foreach box $macro_boxes {
    if {$xh > [$box xMin] && $xl < [$box xMax] && $yh > [$box yMin] && $yl < [$box yMax]} {
      return 1
    }
  }
  return 0
}
proc scan_load {iterm} {
  set pin [[$iterm getMTerm] getName]
  set inst [$iterm getInst]
  if {$pin eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    return 1
  }
  return [expr {$pin eq "D" && [string match scan_lockup_* [$inst getName]]}]
}
set split_nets {}
foreach net [$block getNets] {
  set driver ""
  set far {}
  set functional 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} continue
  lassign [center [$driver getInst]] dx dy
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![scan_load $iterm]} {
      incr functional
      continue
    }
    lassign [center [$iterm getInst]] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > $link_limit || [past_macro $dx $dy $lx $ly]} {
      lappend far $iterm
    }
  }
  if {$functional && [llength $far]} {
    lappend split_nets [list $net $driver $far]
  }
}
set split 0
foreach item $split_nets {
  lassign $item net driver far
  set buffer [odb::dbInst_create $block $link_master scan_link_buffer_$split]
  set link_net [new_net scan_link_$split]
  connect $buffer A $net
  connect $buffer X $link_net
  foreach iterm $far {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $link_net
  }
  lassign [center [$driver getInst]] x y
  place_near $buffer $x $y
  incr split
}
puts "scan: $split scan links over 100 um from their driver or past an SRAM split from functional nets"

# balance, over flops only; lockup latches shift no bit
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan: chain lengths $lengths, spread [format %.1f [expr {100.0 * ($longest - $shortest) / $shortest}]]%"
puts "scan: [llength $lockups] lockup latches: $lockups"
if {$longest > 1.1 * $shortest} {
  utl::error FLW 42 "scan: chains differ by more than 10%"
}

file mkdir $build/reports
set out [open $build/reports/scan_chains.txt w]
puts $out "# position from scan_in (1 shifts out last), instance, cell, clock"
puts $out "# a lockup latch holds no bit of its own"
puts $out [join $report_lines \n]
close $out

# supplies for the new cells, then legal places
global_connect
detailed_placement

# Scan enable fanout and long links to the ports. The functional case analysis holds scan_en
# constant, and repair_design leaves a constant net alone, so the case is lifted for the repair.
# Capacitance keeps the 40% margin of the placement stage: without it, the gate after chain 4's
# lockup latch kept its drive-1 cell on the 1.6 mm link to the first reg_clk flip-flop, and
# sign-off read 304.8 fF against 300 in shift mode at slow on the release build.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -cap_margin 40
detailed_placement
check_placement -verbose

write_db $build/9_scan_stitch.odb
