source $::env(SFB_ROOT)/flow/load.tcl
read_db $build/6_grid.odb
read_sdc $::env(FLOW_SDC)
source $::env(SFB_ROOT)/flow/gate_margin.tcl
source $platform/setRC.tcl
source $platform/fastroute.tcl

# the platform's dont-use cells; clock gates come only from the wrappers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# a buffer beside every port that switches
buffer_ports

# Read-port cells and ties go into the rows at their memory's pins before global placement, which
# keeps the channels free of other logic. A read path is followed from each data output through
# single-load gates to its register.
set block [ord::get_db_block]

proc read_path {net} {
  set cells {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} break
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isBlock]} break
    lappend cells $inst
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} break
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1} break
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL"} break
  }
  return $cells
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# each cell in the row that puts it closest to its pin's x, left to right
proc place_in_rows {cells rows memory} {
  global anchored gap
  set free [lmap row $rows {expr {[[$row getBBox] xMin]}}]
  set placed 0
  foreach item [lsort -integer -index 1 $cells] {
    lassign $item inst x
    if {[dict exists $anchored $inst]} continue
    set width [[$inst getMaster] getWidth]
    set best ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row_box [[lindex $rows $index] getBBox]
      set site_width [[[lindex $rows $index] getSite] getWidth]
      set left [expr {max($x - $width / 2, [lindex $free $index])}]
      set left [expr {[$row_box xMin] + (($left - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
      if {$left + $width > [$row_box xMax]} {
        set left [expr {[$row_box xMin] + (([$row_box xMax] - $width - [$row_box xMin]) / $site_width) * $site_width}]
      }
      if {$left < [lindex $free $index]} continue
      set cost [expr {abs($left + $width / 2 - $x) + $index * $site_width}]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $index $left $cost]
      }
    }
    if {$best eq ""} {
      utl::warn FLW 20 "global_place: no room for [$inst getName] at [$memory getName]"
      continue
    }
    lassign $best index left
    set row [lindex $rows $index]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset free $index [expr {$left + $width + $gap}]
    dict set anchored $inst 1
    incr placed
  }
  return $placed
}

# A flip-flop's own hold logic: a chain of single-load gates from its output back to itself. An
# enable flip-flop's hold multiplexer is synthesized as two or three gates.
proc hold_chain {cell flop} {
  set chain {}
  for {set depth 0} {$depth < 3} {incr depth} {
    lappend chain $cell
    set loads {}
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
      }
    }
    if {[llength $loads] != 1} {
      return {}
    }
    set cell [[lindex $loads 0] getInst]
    if {$cell eq $flop} {
      return $chain
    }
  }
  return {}
}

proc holds {cell flop} {
  return [expr {[llength [hold_chain $cell $flop]] > 0}]
}

# Objects each once, in the order of their names. Sorting the handles themselves orders them by
# their addresses, which follow the memory layout of the run: cells of equal pin x then went into
# the rows in another order, and global placement differed with the length of the build folder's
# path.
proc by_name {objects} {
  set named [lsort -unique -index 0 [lmap object $objects {list [$object getName] $object}]]
  return [lmap item $named {lindex $item 1}]
}

# the cells of a flip-flop's hold logic
proc hold_cells {flop} {
  set cells {}
  foreach output [$flop getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {$load eq $flop || [[$load getMaster] isBlock]} continue
      lappend cells {*}[hold_chain $load $flop]
    }
  }
  return [by_name $cells]
}

# The gates that drive a flip-flop's D pin and nothing else, up to two deep: the synchronous reset
# gate of a plain flip-flop and whatever feeds it alone.
proc input_cells {flop} {
  set cells {}
  set sinks [list [$flop findITerm D]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach sink $sinks {
      if {$sink eq "NULL" || [$sink getNet] eq "NULL"} continue
      set net [$sink getNet]
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[[$cell getMaster] isBlock] || [string match sg13g2_*df* $master] || [string match sg13g2_tie* $master]} continue
        lappend cells $cell
        foreach input [$cell getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set sinks $next
  }
  return $cells
}

# The memories whose input pins a flip-flop drives, or nothing if it drives any other load than
# its own hold multiplexer and the memories' clock gates.
proc written_memories {inst} {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    return {}
  }
  set memories {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        lappend memories $load
      } elseif {[string match *lgcp* [[$load getMaster] getName]]} {
        # the memory port's clock gate, placed at its clock pin
      } elseif {![holds $load $inst]} {
        return {}
      }
    }
  }
  return [by_name $memories]
}

set gap [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set anchored {}
set read_cells 0
set write_cells 0
set mouth {}
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  set box [$memory getBBox]

  # read-path cells and ties, and the flip-flops that drive this memory alone, with their pins' x
  set wanted {}
  set writers {}
  set ties {}
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match *DOUT* [[$iterm getMTerm] getName]]} {
      foreach inst [read_path $net] {
        lappend wanted [list $inst [pin_x $iterm]]
      }
    } elseif {[string match tie_* [$net getName]]} {
      dict lappend ties $net [pin_x $iterm]
    } elseif {[string match *_CLK [[$iterm getMTerm] getName]]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
          lappend wanted [list [$driver getInst] [pin_x $iterm]]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set memories [written_memories $inst]
        if {[llength $memories] == 1 && [string match *_1P_* [[$memory getMaster] getName]]} {
          dict set mouth $inst [list $memories channel]
          foreach cell [concat [hold_cells $inst] [input_cells $inst]] {
            dict set mouth $cell [list $memories channel]
          }
        } elseif {[llength $memories] == 1} {
          lappend writers [list $inst [pin_x $iterm]]
          foreach cell [concat [hold_cells $inst] [input_cells $inst]] {
            lappend writers [list $cell [pin_x $iterm]]
          }
        } elseif {[llength $memories] > 1} {
          dict set mouth $inst [list $memories body]
        }
      }
    }
  }
  dict for {net xs} $ties {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend wanted [list [$iterm getInst] [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]]
      }
    }
  }

  # rows below the pin edge, inside the memory's width, nearest first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {[$memory getOrient] eq "R0" && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list $row [expr {[$box yMin] - [$row_box yMax]}]]
    } elseif {[$memory getOrient] eq "MX" && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list $row [expr {[$row_box yMin] - [$box yMax]}]]
    }
  }
  set rows [lmap item [lsort -integer -index 1 $rows] {lindex $item 0}]

  # Read-path cells, ties and clock gates take the three rows at the pins. The flip-flops that
  # write or address this memory alone, with their hold logic, take the four rows behind them, in
  # the memory's own channel. Placed by connectivity alone, some stood beyond the memory below and
  # their nets went round one end of it (u_rx_engine.rxb_wr_data[45], 1,495 um of wire for 300 um
  # between its pins). Hold logic left outside the channel took the flip-flop's output out through
  # the channel's open end and its input back in, and global routing overflowed at the mouth of
  # u_rtb_hi's channel.
  incr read_cells [place_in_rows $wanted [lrange $rows 0 2] $memory]
  incr write_cells [place_in_rows $writers [lrange $rows 3 6] $memory]
  dict set memory_rows $memory $rows
}

# Flip-flops that address or enable several memories of one stack stand at the stack's open end,
# beside the memory nearest the middle of their pins, so that each net runs out of one channel and
# into the others. They take only rows level with the middle of that memory, 10 um out from the
# stack: at the mouths of the channels, where every net of a channel leaves, they overflowed
# global routing. The flip-flops that write a single-port retry SRAM, with their hold logic, stand
# at the mouth of its channel, level with it: inside the channel, beside its read-port cells, the
# mouth of u_rtb_hi's channel overflowed global routing in three runs (16, 17 and 16 overflows).
set core [$block getCoreArea]
set offset [ord::microns_to_dbu 10]
set reach [ord::microns_to_dbu 200]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set shared_cells 0
set mouth_cells 0
set mouth_free {}
dict for {inst item} $mouth {
  lassign $item memories place
  set west [expr {[[[lindex $memories 0] getBBox] xMin] < $middle}]
  set edge [expr {$west ? 0 : [$core xMax]}]
  set pin_y 0
  foreach memory $memories {
    set box [$memory getBBox]
    set pin_y [expr {$pin_y + ([$memory getOrient] eq "R0" ? [$box yMin] : [$box yMax])}]
    set edge [expr {$west ? max($edge, [$box xMax]) : min($edge, [$box xMin])}]
  }
  set pin_y [expr {$pin_y / [llength $memories]}]

  if {$place eq "channel"} {
    # level with the middle of the memory's own channel
    set target [expr {$pin_y - [ord::microns_to_dbu 30]}]
  } else {
    # level with the middle of the stack's memory nearest that height, away from the channel mouths
    set target ""
    foreach memory [$block getInsts] {
      if {![[$memory getMaster] isBlock]} continue
      set box [$memory getBBox]
      if {([$box xMin] < $middle) != $west} continue
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$target eq "" || abs($centre - $pin_y) < abs($target - $pin_y)} {
        set target $centre
      }
    }
  }
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    # a row that reaches the core's edge on the stack's side runs in a channel
    set in_channel [expr {$west ? [$row_box xMin] <= [$core xMin] : [$row_box xMax] >= [$core xMax]}]
    if {$in_channel != ($place eq "channel")} continue
    if {$place eq "channel" && ([$row_box yMax] > $pin_y || [$row_box yMin] < $pin_y - [ord::microns_to_dbu 60])} continue
    if {$west} {
      if {[$row_box xMax] <= $edge || [$row_box xMin] > $edge + $reach} continue
      set key [list $row west]
      set left [expr {[dict exists $mouth_free $key] ? [dict get $mouth_free $key] : max([$row_box xMin], $edge + $offset)}]
      set left [expr {[$row_box xMin] + (($left - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    } else {
      if {[$row_box xMin] >= $edge || [$row_box xMax] < $edge - $reach} continue
      set key [list $row east]
      set right [expr {[dict exists $mouth_free $key] ? [dict get $mouth_free $key] : min([$row_box xMax], $edge - $offset)}]
      set left [expr {$right - $width}]
      set left [expr {[$row_box xMin] + (($left - [$row_box xMin]) / $site_width) * $site_width}]
    }
    if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} continue
    set cost [expr {abs([$row_box yMin] - $target) + abs($west ? $left - $edge : $edge - $left - $width)}]
    if {$best eq "" || $cost < [lindex $best 2]} {
      set best [list $row $left $cost $key]
    }
  }
  if {$best eq ""} {
    utl::warn FLW 21 "global_place: no room for [$inst getName] at the end of its stack"
    continue
  }
  lassign $best row left cost key
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict set mouth_free $key [expr {$west ? $left + $width + $gap : $left - $gap}]
  dict set anchored $inst 1
  if {$place eq "channel"} {
    incr mouth_cells
  } else {
    incr shared_cells
  }
}
puts "global_place: $read_cells read-path cells and ties, $write_cells write-side cells in channels, $mouth_cells at channel mouths, $shared_cells shared flip-flops placed at the memories"

# A net to the pins of several memories in one stack, mostly from a shared flip-flop, runs out of
# one channel and round the memory between into the next. Placement estimates such a net at the
# straight distance, and the extracted slew at the pins of the far memory reached 0.67 ns against
# their limit of 0.6. Each memory's pins of such a net get a buffer of their own behind the
# write-side rows of its channel, so that only buffer inputs see the long net.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set pin_buffers {}
set buffer_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match tie_* [$net getName]]} continue
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      dict lappend groups [$iterm getInst] $iterm
    }
  }
  if {[dict size $groups] < 2} continue
  dict for {memory iterms} $groups {
    incr buffer_count
    set buffer [odb::dbInst_create $block $buffer_master sram_pin_buffer_$buffer_count]
    set pin_net [odb::dbNet_create $block sram_pin_net_$buffer_count]
    set x 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $pin_net
      incr x [pin_x $iterm]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    dict lappend pin_buffers $memory [list $buffer [expr {$x / [llength $iterms]}]]
  }
}
set pin_buffer_cells 0
dict for {memory buffers} $pin_buffers {
  incr pin_buffer_cells [place_in_rows $buffers [lrange [dict get $memory_rows $memory] 7 9] $memory]
}
puts "global_place: $buffer_count buffers at the pins of shared memory nets, $pin_buffer_cells placed in their channels"

# Timing-driven placement repairs the design between its passes. Without it, the fanout trees
# of the flush and reset nets came out of repair_design 8 ns short.
global_placement -density 0.65 -routability_driven -timing_driven
foreach inst [dict keys $anchored] {
  $inst setPlacementStatus PLACED
}

# Slew, capacitance and fanout, from placement parasitics. Against extraction after detailed
# routing, placement estimates nine in ten long nets and SRAM nets within 1.45 and 1.23 times
# their capacitance, and sign-off reads the slow corner at 1.12 times the extracted value, so a
# margin of 40% covers them. Slew is held to 1.0 ns here, under the kit's 2.5 ns, because the
# worst paths of the earlier runs went through drive-1 cells with slews of 1.2 to 2.1 ns on 125 to
# 240 fF. The limit is this stage's own and does not enter the constraints that sign-off reads.
estimate_parasitics -placement
set_max_transition 1.0 [current_design]
repair_design -slew_margin 40 -cap_margin 40
global_connect
write_db $build/7_global_place.odb
