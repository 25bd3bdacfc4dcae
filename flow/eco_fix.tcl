source $::env(SFB_ROOT)/flow/corners.tcl
read_db $build/13_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $platform/fastroute.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

# Extracted parasitics with the capacitance scaled as sign-off reads each corner (maximum RC at
# slow, minimum at fast), as in the ECO stage.
proc extract {name} {
  global build platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  set file [open $build/$name.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $text
    if {[regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled] != 1} {
      error "eco_fix: no capacitance unit in $name.spef"
    }
    set file [open $build/$name.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $build/$name.$corner.spef
  }
}

# The SPEF of the routed design without the nets that the stage changed, which keep their names
# after a buffer splits them or a cell moves and would otherwise keep their old wires. Those nets
# are costed from placement instead.
proc read_spef_except {name nets} {
  global build
  set changed {}
  foreach net $nets {
    dict set changed $net 1
  }
  foreach corner {slow fast} {
    set file [open $build/$name.$corner.spef]
    set text [read $file]
    close $file
    set first [string first "\n*D_NET " $text]
    if {$first < 0} {
      error "eco_fix: no nets in $name.$corner.spef"
    }
    set header [string range $text 0 $first]
    set skip {}
    foreach line [split $header "\n"] {
      if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id net]} {
        if {[dict exists $changed [string map {\\ {}} $net]]} {
          dict set skip $id 1
        }
      }
    }
    set file [open $build/${name}_kept.$corner.spef w]
    puts -nonewline $file $header
    set start $first
    while {$start >= 0} {
      set next [string first "\n*D_NET " $text [expr {$start + 1}]]
      set end [expr {$next < 0 ? [string length $text] - 1 : $next}]
      set net_block [string range $text [expr {$start + 1}] $end]
      regexp {^\*D_NET (\S+)} $net_block -> id
      if {![dict exists $skip $id]} {
        puts -nonewline $file $net_block
      }
      set start $next
    }
    close $file
    if {[llength $nets] > 0 && [dict size $skip] == 0} {
      error "eco_fix: no changed net found in $name.$corner.spef"
    }
    read_spef -corner $corner $build/${name}_kept.$corner.spef
  }
  return [dict size $skip]
}

proc report {when} {
  puts "eco_fix: $when"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# pins over a slew limit at the slow corner, from the checker's own list
proc slow_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

# Pins over a capacitance limit at slow, from the checker's own list. The design's limit is lifted
# again afterwards, and the library's limits stay in force since the lower limit counts.
proc heavy_pins {limit} {
  set_max_capacitance $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set_max_capacitance 10 [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

extract 14_eco_fix_before
report "functional mode, extracted, before repair"

# cells before repair, so that only new and resized cells move
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/14_eco_fix_before.$corner.spef
}

# SRAM input pins over 0.25 ns at slow, under the pins' limit of 0.595 (0.476 at typical), get a
# drive-4 buffer beside the pin. Repair in the ECO stage estimated these nets from placement, which
# misses the detour around the macros, and 32 pins came out over their limit. The routing of this
# stage doubles some of them again: three pins at 0.34 to 0.43 ns came out at 0.69 to 0.73 ns.
# An SRAM clock pin gets its clock gate moved under it instead: a buffer there made u_rob_lo's
# write clock the latest pin of the tree (2.882 ns at slow) and broke hold on its write data by
# 0.168 ns.
set sram_buffers 0
set moved_gates {}
set gate_pins {}
foreach name [slow_pins 0.25] {
  if {![string match *.u_macro/* $name]} continue
  if {[catch {get_pins $name} pin] || $pin eq ""} {
    error "eco_fix: no pin $name"
  }
  if {[get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set macro_bottom [[[$iterm getInst] getBBox] yMin]
  if {[string match *_CLK $name]} {
    set gate [sta::sta_to_db_inst [get_cells -of_objects \
      [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    if {![string match *lgcp* [[$gate getMaster] getName]]} {
      puts "eco_fix: $name is not driven by a clock gate, left as it is"
      continue
    }
    $gate setLocation $x [expr {$macro_bottom - 8 * $dbu}]
    $gate setPlacementStatus PLACED
    lappend moved_gates [$gate getName]
    dict set gate_pins [$gate getName] $name
    puts "eco_fix: clock gate [$gate getName] moved under $name"
    continue
  }
  incr sram_buffers
  # with one load, insert_buffer names the buffer itself, so it is found as the pin's new driver
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -buffer_name sram_pin_buffer_$sram_buffers -net_name sram_pin_net_$sram_buffers
  set buffer [sta::sta_to_db_inst [get_cells -of_objects \
    [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
  if {[dict exists $cells_before [$buffer getName]]} {
    error "eco_fix: no new buffer at $name"
  }
  $buffer setLocation $x [expr {$macro_bottom - 8 * $dbu}]
  $buffer setPlacementStatus PLACED
}
puts "eco_fix: $sram_buffers buffers at SRAM pins"

# A drive-1 or drive-0 cell whose output slew is over 0.75 ns at slow gets a drive-8 buffer beside
# it for all its loads. The worst path of the ECO stage ran through a nand3 (no larger size in the
# kit) driving 125 fF at a slew of 1.7 ns, 1.46 ns of its 9.07 ns. Routing again lengthens some of
# these nets: u_tx_engine.link_run's output went from 0.855 to 1.22 ns and missed setup by
# 0.051 ns.
# Such a cell with more than 90 fF at slow gets one too. Nets that go round an SRAM take either
# end of it, and routing again can change the end: u_rx_engine.rxb_wr_data[45] went from 697 to
# 1,495 um of wire (95 to 270 fF before scaling) and broke the 300 fF limit at sign-off.
set driver_buffers 0
foreach name [lsort -unique [concat [slow_pins 0.75] [heavy_pins 0.09]]] {
  if {[string first / $name] < 0} continue
  if {[catch {get_pins $name} pin] || $pin eq ""} {
    error "eco_fix: no pin $name"
  }
  if {[get_property $pin direction] ne "output"} continue
  set cell [get_cells -of_objects $pin]
  if {![regexp {_[01]$} [get_property $cell ref_name]]} continue
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} continue
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  incr driver_buffers
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads \
    -buffer_name driver_buffer_$driver_buffers -net_name driver_buffer_net_$driver_buffers
  set buffer [sta::sta_to_db_inst [get_cells -of_objects \
    [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]]
  if {[dict exists $cells_before [$buffer getName]]} {
    error "eco_fix: no new buffer after $name"
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "eco_fix: $driver_buffers buffers after weak drivers"

# nets of new and moved cells, costed from placement
proc estimate_changed {} {
  global block cells_before moved_gates
  set nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getName] ni $moved_gates} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend nets [string map {\\ {}} [$net getName]]
    }
  }
  estimate_parasitics -placement
  return [read_spef_except 14_eco_fix_before [lsort -unique $nets]]
}
puts "eco_fix: [estimate_changed] changed nets estimated from placement"

# A moved gate drops the long wire behind it from its SRAM clock pin, about 0.4 ns at slow, which
# puts the pin ahead of every register. Drive-2 buffers on the clock input of the pin's gate,
# beside it, bring every SRAM clock pin to within 0.08 ns of the registers' earliest arrival, one a
# round. Pins already there keep their clock: a buffer before u_rxb_data_hi's write clock gate,
# 7 ps short of the registers, put the pin at 2.430 ns after routing (2.182 ns before) and broke
# hold on its write data by 0.106 ns.
set register_early ""
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match *.u_macro/* $name]} {
    set net [get_nets -of_objects $pin]
    set gate ""
    for {set depth 0} {$depth < 4 && $gate eq ""} {incr depth} {
      set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      if {[string match *lgcp* [get_property $driver ref_name]]} {
        set gate [get_full_name $driver]
      } else {
        set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
      }
    }
    if {$gate eq ""} {
      error "eco_fix: no clock gate above $name"
    }
    dict set gate_pins $gate $name
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$register_early eq "" || $arrival < $register_early} {
    set register_early $arrival
  }
}
puts [format "eco_fix: earliest register clock pin of clk at %.3f ns" $register_early]
set gate_delays 0
for {set round 1} {1} {incr round} {
  set short {}
  dict for {gate_name name} $gate_pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    puts [format "eco_fix: round %d, %s at %.3f ns" $round $name $arrival]
    if {$arrival < $register_early - 0.08} {
      lappend short $gate_name
    }
  }
  if {[llength $short] == 0} break
  if {$round > 8} {
    error "eco_fix: SRAM clock pins still ahead of the registers after $gate_delays buffers"
  }
  foreach gate_name $short {
    incr gate_delays
    set gate [$block findInst $gate_name]
    set clock_pin [get_pins -of_objects [get_cells $gate_name] -filter "lib_pin_name == CLK"]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $clock_pin] \
      -load_pins [list $clock_pin] -buffer_name gate_delay_$gate_delays -net_name gate_delay_net_$gate_delays
    set buffer [sta::sta_to_db_inst [get_cells -of_objects \
      [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]]
    if {[dict exists $cells_before [$buffer getName]] || [$buffer getName] eq $gate_name} {
      error "eco_fix: no new buffer before $gate_name"
    }
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
  }
  estimate_changed
}
puts "eco_fix: $gate_delays buffers before SRAM clock gates"

set_max_transition 1.0 [current_design]
report "functional mode, after the new buffers and moves, estimated for changed nets"

# remaining setup and hold on the extracted parasitics, with small margins
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.15 -verbose
read_sdc $::env(SFB_ROOT)/constraints/sfb_bridge.shift.sdc
repair_timing -hold -hold_margin 0.15 -verbose
unset_case_analysis [get_ports test_mode]
read_sdc $::env(FLOW_SDC)
report "functional mode, estimated for changed nets, after repair"

# Only new and resized cells move: the others are locked around legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {$name in $moved_gates} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# Every signal net is routed again from fresh guides, as in the ECO stage. Routing only the
# changed nets, and every net on an SRAM pin or a port (whose off-grid jogs detailed_route refuses
# when read back, DRT-1010), rerouted all 2,073 nets' guides over the old wires and stood at
# 246,728 violations at 60% of the first pass, against 8,400 at the end of a full first pass.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -congestion_iterations 30 -congestion_report_file $build/reports/eco_fix_congestion.rpt
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set route_args [list -output_drc $build/reports/eco_fix_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set pass 1} {$pass <= 4} {incr pass} {
  if {![check_antennas]} break
  puts "eco_fix: antenna repair, pass $pass"
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/eco_fix_antenna.rpt
global_connect

# the database goes out before extraction, which drops the router's minimum-area patches
write_db $build/14_eco_fix.odb

extract 14_eco_fix_after
report "functional mode, extracted, after repair"
