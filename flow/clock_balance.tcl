# Clock-tree corrections on the routed design, from extracted arrivals at the slow corner, ahead of
# the ECO's timing repair (which then sees their effect on setup and hold).
#
# 1. A register clock pin more than clock_far_um from its clock driver goes to the nearest leaf
#    net with room under the fanout limit of eight, if that leaf's driver is within clock_far_um,
#    and otherwise gets a clock buffer of its own beside it. The tree left one flip-flop about
#    500 um from its driver on a net that also feeds leaf buffers, and its clock slew at the
#    typical corner was 278 ps against 150.
# 2. A memory clock pin that arrives outside the registers' window moves towards it: one that is
#    late loses its trim buffer (added at the tree stage from placement estimates), and one that
#    is early gets a drive-2 buffer beside the pin. The skew of clk over every register and memory
#    clock pin was 0.731 ns at the slow corner, from u_rxb_data_lo at 1.906 ns to u_rob_lo at
#    2.637 ns, with the registers between 2.110 and 2.487 ns.
set clock_far_um 150
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_balance_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  return [expr {![string match *buf* $name] && ![string match *inv* $name] && ![string match *lgcp* $name]}]
}

# the first cell above a clock net that is not a buffer or an inverter (a clock gate, or the port),
# with the count of inverters on the way: a pin moves only between nets of one root and polarity
proc clock_balance_root {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $parity]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match *inv* $master]} {
      incr parity
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] $parity]
    }
  }
  error "clock_balance: no root above [$net getName]"
}

# leaf nets: clock nets whose loads are all sinks, with their driver's place and load count
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
      if {![clock_balance_is_sink $iterm]} {
        set leaf 0
      }
    }
  }
  if {$driver eq "" || !$leaf} continue
  lassign [[$driver getInst] getLocation] x y
  dict set leaves [$net getName] [list $net $x $y $loads [clock_balance_root $net]]
}

set moved 0
set leaf_buffers 0
set clock_leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [[$driver getInst] getLocation] x y
  set root ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![clock_balance_is_sink $iterm]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set distance [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double($dbu)}]
    if {$distance <= $clock_far_um} continue
    if {$root eq ""} {
      set root [clock_balance_root $net]
    }
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
      lassign $leaf leaf_net leaf_x leaf_y loads leaf_root
      if {$loads >= 8 || $name eq [$net getName] || $leaf_root ne $root} continue
      set leaf_distance [expr {(abs($sink_x - $leaf_x) + abs($sink_y - $leaf_y)) / double($dbu)}]
      if {$best eq "" || $leaf_distance < $best_distance} {
        set best $name
        set best_distance $leaf_distance
      }
    }
    if {$best eq "" || $best_distance > $clock_far_um} {
      # No leaf near enough: a drive-8 clock buffer of its own beside the register. Moving to the
      # nearest leaf instead took u_read_reply.read_data[4] from 540 to 491 um of clock wire on the
      # release build, and sign-off read its clock slew at 261 ps against 150 at typical.
      incr leaf_buffers
      set sink [$iterm getInst]
      set buffer [odb::dbInst_create $block $clock_leaf_master clock_leaf_$leaf_buffers]
      set leaf_net [odb::dbNet_create $block clock_leaf_net_$leaf_buffers]
      $leaf_net setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf_net
      $iterm connect $leaf_net
      $buffer setLocation {*}[$sink getLocation]
      $buffer setPlacementStatus PLACED
      puts [format "clock_balance: %s %.0f um from its driver, nearest leaf at %s um, gets clock_leaf_%d" \
        [$sink getName] $distance [expr {$best eq "" ? "none" : [format %.0f $best_distance]}] $leaf_buffers]
      continue
    }
    lassign [dict get $leaves $best] leaf_net leaf_x leaf_y loads leaf_root
    $iterm disconnect
    $iterm connect $leaf_net
    dict set leaves $best [list $leaf_net $leaf_x $leaf_y [expr {$loads + 1}] $leaf_root]
    incr moved
    puts [format "clock_balance: %s moved from %s (%.0f um) to %s (%.0f um)" \
      [[$iterm getInst] getName] [$net getName] $distance $best $best_distance]
  }
}
puts "clock_balance: $moved far register clock pins moved to leaf nets, $leaf_buffers given a clock buffer of their own"

# arrivals at the slow corner, registers and memories apart
proc clock_balance_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
set register_early ""
set register_late ""
set memory_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [clock_balance_arrival $pin]
  if {[string match *.u_macro/* [get_full_name $pin]]} {
    lappend memory_pins $pin
    continue
  }
  if {$register_early eq "" || $arrival < $register_early} {
    set register_early $arrival
  }
  if {$register_late eq "" || $arrival > $register_late} {
    set register_late $arrival
  }
}
puts [format "clock_balance: registers of clk from %.3f to %.3f ns at the slow corner" $register_early $register_late]

set bypassed 0
set added 0
foreach pin $memory_pins {
  set arrival [clock_balance_arrival $pin]
  set name [get_full_name $pin]
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set driver_inst [get_full_name [get_cells -of_objects $driver]]
  if {$arrival > $register_late + 0.05 && [string match clock_trim_* $driver_inst]} {
    # the trim buffer goes, and its load hangs on the buffer's input net
    set buffer [$block findInst $driver_inst]
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm X] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    incr bypassed
    puts [format "clock_balance: %s at %.3f ns, trim buffer %s bypassed" $name $arrival $driver_inst]
  } elseif {$arrival < $register_early - 0.08} {
    incr added
    insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins [list $pin] \
      -buffer_name clock_late_$added -net_name clock_late_net_$added
    puts [format "clock_balance: %s at %.3f ns, buffer clock_late_%d added" $name $arrival $added]
  } else {
    puts [format "clock_balance: %s at %.3f ns" $name $arrival]
  }
}
puts "clock_balance: $bypassed trim buffers bypassed, $added buffers added at memory clock pins"
