# Clock balance on the routed design: every clock pin of clk within the insertion and skew targets
# of the clock-tree measurement (scripts/clock_tree.tcl), judged as that measurement judges them,
# on the extracted wires at the slow corner.
#
# On the first 1.1 build the tree stage left clk between 2.508 and 3.053 ns with placement
# parasitics, and the routed wires opened that to 2.185 to 3.026 ns (extracted, after the ECO fix
# stage). The early pins were free registers and registers behind the gates of the largest banks;
# the late ones were the SRAM ports behind the delay buffers that the tree builder put in front of
# their gates, and registers that the tree stage had given clock buffers of their own. Gate trims
# alone, in three rounds on estimated wires, then took the latest pins to 3.097 ns, over the 3.0 ns
# insertion target.
#
# A round here first takes out delay buffers (the tree builder's delaybuf_* and earlier trims)
# above the latest pins while every pin below them stays above the window, then delays what is
# still early: a gate whose whole bank is early gets a buffer at its clock pin, and any other early
# pins a buffer on their leaf net. Timing is repaired, the changed nets are routed again, the
# design is extracted and judged again, up to eco_clock_rounds rounds.
source $::env(SFB_ROOT)/flow/corners.tcl
read_db $build/15_eco_setup.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $platform/fastroute.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
file mkdir $build/reports

source $::env(SFB_ROOT)/flow/extract.tcl
source $::env(SFB_ROOT)/flow/eco_route.tcl

# targets of the clock-tree measurement, with room for the changes of the last stages
set insertion_ns 2.94
set window_ns 0.52
set trim_ns 0.22
set eco_clock_rounds 3

proc report {when} {
  puts "eco_clock: $when"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# arrival of clk at every register and memory clock pin, as the clock-tree measurement reads it
proc clock_arrivals {} {
  set arrival {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
      error "eco_clock: no arrival at [get_full_name $pin]"
    }
    dict set arrival [get_full_name $pin] $time
  }
  return $arrival
}

proc latest_pin {arrival} {
  set name ""
  set latest 0
  dict for {pin time} $arrival {
    if {$time > $latest} {
      set name $pin
      set latest $time
    }
  }
  return $name
}

proc arrival_range {arrival} {
  set times [dict values $arrival]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# the clock cells above each clock pin, nearest first, as db instances
proc clock_path_cells {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells $inst
    set input ""
    foreach candidate {A CLK} {
      set input [$inst findITerm $candidate]
      if {$input ne "NULL" && $input ne ""} break
    }
    if {$input eq "NULL" || $input eq ""} break
    set net [$input getNet]
  }
  return $cells
}

# a delay buffer that can go: one of the tree builder's or an earlier trim, with one load
proc removable {inst} {
  set name [$inst getName]
  if {![string match delaybuf_* $name] && ![string match clock_trim* $name]} {
    return 0
  }
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set out [[$inst findITerm X] getNet]
  if {$out eq "NULL" || [llength [$out getBTerms]]} {
    return 0
  }
  set loads 0
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1}]
}

proc cell_delay {inst} {
  set name [$inst getName]
  set in [get_property [get_pins $name/A] arrival_max_rise]
  set out [get_property [get_pins $name/X] arrival_max_rise]
  return [expr {$out - $in}]
}

# clock pins below a clock net, through buffers and inverters, by their timing names
proc clock_sinks_below {net} {
  set names {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *buf* $master] || [string match *inv* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend names [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $names
}

set removed_total 0
set sized_total 0
set gate_trims_total 0
set leaf_trims_total 0
set trim_count 0
for {set round 1} {$round <= $eco_clock_rounds} {incr round} {
  # extracted wires as the clock-tree measurement reads them: unscaled at the slow corner
  estimate_parasitics -placement
  set source [expr {$round == 1 ? "15_eco_setup" : "16_eco_clock"}]
  read_spef -corner slow $build/$source.spef
  read_spef -corner fast $build/$source.spef
  set arrival [clock_arrivals]
  lassign [arrival_range $arrival] earliest latest
  puts [format "eco_clock: round %d, clk from %.3f to %.3f ns, skew %.3f ns, extracted; latest %s" $round \
    $earliest $latest [expr {$latest - $earliest}] [latest_pin $arrival]]
  if {$latest <= $insertion_ns && $latest - $earliest <= $window_ns} break

  set snapshot [eco_snapshot]
  global_route -start_incremental

  # 1. delay buffers out above the latest pins, latest first
  set floor [expr {$insertion_ns - $window_ns}]
  set below {}
  dict for {name time} $arrival {
    foreach inst [clock_path_cells $name] {
      dict lappend below [$inst getName] $name
    }
  }
  set removed 0
  set gone {}
  set tried {}
  while {1} {
    lassign [arrival_range $arrival] earliest latest
    if {$latest <= $insertion_ns} break
    # the latest pin over the target that has not yet been found without a removable buffer
    set late ""
    set late_time 0
    dict for {name time} $arrival {
      if {$time > $insertion_ns && $time > $late_time && ![dict exists $tried $name]} {
        set late $name
        set late_time $time
      }
    }
    if {$late eq ""} break
    dict set tried $late 1
    set done 0
    foreach inst [clock_path_cells $late] {
      set cell [$inst getName]
      if {[dict exists $gone $cell] || ![removable $inst]} continue
      set delay [cell_delay $inst]
      set lowest [tcl::mathfunc::min {*}[lmap pin [dict get $below $cell] {dict get $arrival $pin}]]
      if {$lowest - $delay < $floor} continue
      # the buffer's load goes to its input net
      set in [[$inst findITerm A] getNet]
      set out [[$inst findITerm X] getNet]
      foreach iterm [$out getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $in
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      dict set gone $cell 1
      foreach pin [dict get $below $cell] {
        dict set arrival $pin [expr {[dict get $arrival $pin] - $delay}]
      }
      incr removed
      puts [format "eco_clock: %s out (%.3f ns), %d clock pins below it, latest of them %s" \
        $cell $delay [llength [dict get $below $cell]] $late]
      set done 1
      dict unset tried $late
      break
    }
  }
  incr removed_total $removed

  # clock arrivals again on the extracted wires, the changed nets estimated
  estimate_parasitics -placement
  read_spef -corner slow $build/$source.spef
  read_spef -corner fast $build/$source.spef
  set arrival [clock_arrivals]

  # 2. clock buffers on the path to a pin that is still late sized up, nearest first, where that
  # brings the pin earlier and leaves every pin below the buffer above the window
  set sized 0
  set tried {}
  while {1} {
    set late ""
    set late_time 0
    dict for {name time} $arrival {
      if {$time > $insertion_ns && $time > $late_time && ![dict exists $tried $name]} {
        set late $name
        set late_time $time
      }
    }
    if {$late eq ""} break
    dict set tried $late 1
    foreach inst [clock_path_cells $late] {
      set cell [$inst getName]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_buf_(\d+)$} $master -> drive] || $drive >= 16} continue
      if {![dict exists $below $cell] || [llength [dict get $below $cell]] > 500} continue
      set before [get_property [get_pins $late] arrival_max_rise]
      replace_cell [get_cells $cell] sg13g2_buf_16
      set after [get_property [get_pins $late] arrival_max_rise]
      set lowest [tcl::mathfunc::min {*}[lmap pin [dict get $below $cell] {get_property [get_pins $pin] arrival_max_rise}]]
      if {$after < $before - 0.005 && $lowest >= $floor} {
        incr sized
        puts [format "eco_clock: %s %s -> sg13g2_buf_16, %s %.3f -> %.3f ns" $cell $master $late $before $after]
        set arrival [clock_arrivals]
        dict unset tried $late
        break
      }
      replace_cell [get_cells $cell] $master
    }
  }
  incr sized_total $sized

  # 3. early pins delayed, by gate where the whole bank is early, else by leaf net. The parasitics
  # are read again first: insert_buffer after replace_cell on annotated parasitics stopped with
  # EST-0104 (inconsistent parasitics state) on the second 1.1 build.
  estimate_parasitics -placement
  read_spef -corner slow $build/$source.spef
  read_spef -corner fast $build/$source.spef
  set arrival [clock_arrivals]
  lassign [arrival_range $arrival] earliest latest
  set wanted [expr {min($latest, $insertion_ns) - $window_ns}]
  set gate_trims 0
  foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
    if {[string match *u_cell [get_full_name $gate]]} continue
    set times {}
    foreach name [clock_sinks_below [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]] {
      if {[dict exists $arrival $name]} {
        lappend times [dict get $arrival $name]
      }
    }
    if {![llength $times]} continue
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    if {$early < $wanted && $late + $trim_ns <= min($latest, $insertion_ns)} {
      incr gate_trims
      incr trim_count
      set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $clock_pin] -load_pins [list $clock_pin] \
        -buffer_name clock_trim_balance_$trim_count -net_name clock_trim_balance_net_$trim_count
      # the new buffer is the driver of the gate's clock pin; insert_buffer may number its name
      set buffer [sta::sta_to_db_inst [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]]
      if {![string match clock_trim_balance_* [$buffer getName]]} {
        error "eco_clock: no new buffer before [get_full_name $gate]"
      }
      $buffer setLocation {*}[[sta::sta_to_db_inst $gate] getLocation]
      $buffer setPlacementStatus PLACED
    }
  }
  incr gate_trims_total $gate_trims
  set arrival [clock_arrivals]
  set early {}
  dict for {name time} $arrival {
    if {$time < $wanted} {
      set pin [get_pins $name]
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set leaf_trims 0
  dict for {net pins} $early {
    incr leaf_trims
    incr trim_count
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -buffer_name clock_trim_balance_$trim_count -net_name clock_trim_balance_net_$trim_count
  }
  incr leaf_trims_total $leaf_trims
  set arrival [clock_arrivals]
  lassign [arrival_range $arrival] earliest latest
  puts [format "eco_clock: round %d, %d delay buffers out, %d sized up, %d gate and %d leaf trims for pins under\
    %.3f ns; clk from %.3f to %.3f ns with new nets estimated" $round $removed $sized $gate_trims $leaf_trims $wanted \
    $earliest $latest]

  if {$removed + $sized + $gate_trims + $leaf_trims == 0} {
    global_route -end_incremental
    puts "eco_clock: round $round finds nothing more to change"
    break
  }

  # timing on the sign-off parasitics, with the changed nets estimated
  estimate_parasitics -placement
  read_spef -corner slow $build/$source.slow.spef
  read_spef -corner fast $build/$source.fast.spef
  report "round $round, after the clock changes"
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.1 -verbose
  read_sdc $::env(SFB_ROOT)/constraints/sfb_bridge.shift.sdc
  repair_timing -hold -hold_margin 0.1 -verbose
  unset_case_analysis [get_ports test_mode]
  read_sdc $::env(FLOW_SDC)
  report "round $round, after repair"

  eco_legalize $snapshot
  eco_route $snapshot eco_clock

  # the database goes out before extraction, which drops the router's minimum-area patches
  write_db $build/16_eco_clock.odb
  extract 16_eco_clock
  report "round $round, extracted"
}
puts "eco_clock: $removed_total delay buffers out, $sized_total sized up, $gate_trims_total gate and\
  $leaf_trims_total leaf trims"

# a database of this stage in every case, so that the next stage reads one name
if {![file exists $build/16_eco_clock.odb] || $round == 1} {
  write_db $build/16_eco_clock.odb
  extract 16_eco_clock
}
estimate_parasitics -placement
read_spef -corner slow $build/16_eco_clock.spef
read_spef -corner fast $build/16_eco_clock.spef
set arrival [clock_arrivals]
lassign [arrival_range $arrival] earliest latest
puts [format "eco_clock: clk from %.3f to %.3f ns, skew %.3f ns, extracted at the slow corner" \
  $earliest $latest [expr {$latest - $earliest}]]
read_extracted 16_eco_clock
report "functional mode, extracted"
