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

source $::env(SFB_ROOT)/flow/extract.tcl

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

read_extracted 13_eco
report "functional mode, extracted, before repair"

# Only nets that the stage changes are routed again, from a snapshot taken here.
source $::env(SFB_ROOT)/flow/eco_route.tcl
set snapshot [eco_snapshot]
set cells_before [lindex $snapshot 0]

# Kept cells are locked through the repairs, which legalize their new buffers as they go. Unlocked,
# the hold repair of an earlier build pushed 6,560 routed cells aside and 12,955 nets were routed
# again. eco_legalize locks them again for the final legalization.
set kept_locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept_locked $inst
  }
}
global_route -start_incremental
estimate_parasitics -placement
read_extracted 13_eco

# nets of new and moved cells, costed from placement
proc estimate_changed {} {
  global block cells_before
  set nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend nets [string map {\\ {}} [$net getName]]
    }
  }
  estimate_parasitics -placement
  return [read_spef_except 13_eco [lsort -unique $nets]]
}

# Each SRAM port's clock gate stands under its clock pin from placement on, so the pin misses the
# leaf wire that the registers' clock pins have and can arrive ahead of them. Drive-2 buffers on
# the clock input of the pin's gate, beside it, bring every SRAM clock pin to within 0.08 ns of the
# registers' earliest arrival, one a round. Pins already there keep their clock: a buffer before
# u_rxb_data_hi's write clock gate, 7 ps short of the registers, put the pin at 2.430 ns after
# routing (2.182 ns before) and broke hold on its write data by 0.106 ns.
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

source $::env(SFB_ROOT)/flow/hold_cells.tcl
set hold_moves [hold_cells_to_sram_pins eco]
if {$hold_moves > 0} {
  estimate_changed
}

set_max_transition 1.0 [current_design]
report "functional mode, after the new buffers, estimated for changed nets"

# Remaining setup and hold on the extracted parasitics, with the later ECO stages' margins. The
# ECO stage has repaired hold to 0.12 ns already, so this only mends what the new buffers break.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.1 -verbose
read_sdc $::env(SFB_ROOT)/constraints/sfb_bridge.shift.sdc
repair_timing -hold -hold_margin 0.1 -verbose
unset_case_analysis [get_ports test_mode]
read_sdc $::env(FLOW_SDC)
report "functional mode, estimated for changed nets, after repair"

foreach inst $kept_locked {
  $inst setPlacementStatus PLACED
}
eco_legalize $snapshot

# On the head's layout this stage's incremental global route ended with five overflows, four on
# Metal1 (whose 234 global-route tracks are 82% used) and one on Metal2, and stopped on them
# (GRT-0116) with 324 nets to route again; detailed routing clears so few, and its own count and
# sign-off's routing and DRC checks fail any that it leaves. The stage's global route therefore
# goes on with congestion, and the ECO stage keeps the stop. The antenna repair routes the touched
# nets again globally and marks the guides congested, so that detailed routing refused them
# (DRT-0352). The router is set to go on with congestion for it too, but on that layout detailed
# routing still refused the guides after the antenna repair; the release build's layout had no
# overflow in this stage, so its antenna passes ran. The stop after antenna repair is open.
rename global_route eco_fix_global_route
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  eco_fix_global_route {*}$args
}
rename repair_antennas eco_fix_repair_antennas
proc repair_antennas {args} {
  grt::set_allow_congestion 1
  eco_fix_repair_antennas {*}$args
}
eco_route $snapshot eco_fix

# the database goes out before extraction, which drops the router's minimum-area patches
write_db $build/14_eco_fix.odb

extract 14_eco_fix
report "functional mode, extracted, after repair"
