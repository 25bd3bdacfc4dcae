# insertion delay and skew of clk at every register and memory clock pin, one corner a session
set platform $::env(FLOW_PLATFORM)
set corner $::env(CLOCK_TREE_CORNER)
set database $::env(CLOCK_TREE_DB)
set insertion_limit 3.0
set skew_limit 0.6

switch $corner {
  slow {
    set cells sg13g2_stdcell_slow_1p08V_125C
    set memories slow_1p08V_125C
  }
  fast {
    set cells sg13g2_stdcell_fast_1p32V_m40C
    set memories fast_1p32V_m55C
  }
  default {
    error "clock_tree: no corner $corner"
  }
}
read_liberty $platform/lib/$cells.lib
foreach lib [lsort [glob $platform/lib/RM_IHPSG13_*_$memories.lib]] {
  read_liberty $lib
}
read_db $database
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# extracted wires when the design is routed, else the placement estimate, and the report says which
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # the extractor does not annotate the timer, so its result goes through a spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $::env(CLOCK_TREE_BUILD) clock_tree_$corner.spef]
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} elseif {[info exists ::env(CLOCK_TREE_UNROUTED)]} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  error "clock_tree: $database has no routed wires"
}

# changes for a planted fault, sourced only by the check of this script
if {[info exists ::env(CLOCK_TREE_PLANT)]} {
  source $::env(CLOCK_TREE_PLANT)
}

set failed 0
foreach clock {clk reg_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  set memory_pins 0
  set earliest ""
  set latest ""
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string match *.u_macro/* $name]} {
      incr memory_pins
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts "clock_tree: $corner $clock no arrival at $name"
      incr failed
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
  }
  if {[llength $pins] == 0 || $earliest eq ""} {
    puts "clock_tree: $corner $clock has no clock pins"
    incr failed
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "clock_tree: %s %s %d pins (%d memory), insertion %.3f to %.3f ns, skew %.3f ns, %s" \
    $corner $clock [llength $pins] $memory_pins [lindex $earliest 0] [lindex $latest 0] $skew $parasitics]
  puts "clock_tree: $corner $clock earliest [lindex $earliest 1], latest [lindex $latest 1]"

  # the limits hold for the core clock; reg_clk is reported only
  if {$clock eq "clk"} {
    if {$memory_pins != 18} {
      puts "clock_tree: FAIL $corner clk reaches $memory_pins memory clock pins, not 18"
      incr failed
    }
    if {[lindex $latest 0] > $insertion_limit} {
      puts [format "clock_tree: FAIL %s clk insertion %.3f ns over %.1f ns" $corner [lindex $latest 0] $insertion_limit]
      incr failed
    }
    if {$skew > $skew_limit} {
      puts [format "clock_tree: FAIL %s clk skew %.3f ns over %.1f ns" $corner $skew $skew_limit]
      incr failed
    }
  }
}

if {$failed} {
  puts "clock_tree: FAIL $corner"
  exit 1
}
puts "clock_tree: PASS $corner"
