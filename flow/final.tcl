source $::env(SFB_ROOT)/flow/corners.tcl
read_db $build/17_eco_leaf.odb
set block [ord::get_db_block]

# Fill without decap cells: sg13g2_decap_* beside routed Metal1 breaks M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# the database and its def go out before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def

# Routed length of every net on an SRAM pin against the Manhattan distance between its pins (the
# half perimeter of their box, for nets of more than two pins). A net over 1.5 times that went
# round something, usually the end of a macro. Nets under 20 um of wire are left out, because pin
# access alone can double them.
file mkdir $build/reports
set dbu [$block getDbUnitsPerMicron]
set report [open $build/reports/sram_nets.txt w]
puts $report "# net, SRAMs on the net, pins, routed um, pin distance um, ratio"
report_wire_length -net [get_nets -of_objects [get_pins *.u_macro/*]] -detailed_route \
  -file $build/reports/sram_wire_length.txt
set routed_length {}
set file [open $build/reports/sram_wire_length.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^drt: (\S+) (\S+) } $line -> name length]} {
    dict set routed_length [string map {\\ {}} $name] $length
  }
}
close $file
set sram_nets 0
set detours 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set memories {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend memories [[$iterm getInst] getName]
    }
  }
  if {[llength $memories] == 0} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} continue
  incr sram_nets
  set name [string map {\\ {}} [$net getName]]
  if {![dict exists $routed_length $name]} {
    error "final: SRAM net $name has no routing"
  }
  set routed [dict get $routed_length $name]
  set box [$net getTermBBox]
  set distance [expr {double([$box dx] + [$box dy]) / $dbu}]
  if {$routed > 1.5 * $distance && $routed > 20.0} {
    incr detours
    puts $report [format "%s %s %d %.1f %.1f %.2f" [$net getName] [join [lsort -unique $memories] ,] \
      $pins $routed $distance [expr {$routed / max($distance, 1.0)}]]
  }
}
puts $report "# $sram_nets SRAM nets, $detours routed over 1.5 times their pin distance"
close $report
puts "final: $sram_nets SRAM nets, $detours routed over 1.5 times their pin distance"

# Placed cells by class, from instance names and cells. The hold multiplexers of enable flip-flops
# are merged into the logic by synthesis, so they are counted there, and the enable flip-flops are
# counted on a line of their own.
set classes {}
set enabled 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set class memories
  } elseif {[string match *antenna* $master]} {
    set class "antenna diodes"
  } elseif {[regexp {fill|decap} $master]} {
    set class "fill and decap"
  } elseif {[regexp {_df|_sdf|_dll} $master]} {
    set class "flip-flops and lockup latches"
    if {[string match *_DFFE_* $name]} {
      incr enabled
    }
  } elseif {[regexp {lgcp} $master] || [regexp {^(clkbuf|clkload|clock_|gate_delay|delaybuf)|clk_root} $name]} {
    set class "clock tree and gates"
  } elseif {[regexp {tie(hi|lo)} $master]} {
    set class ties
  } elseif {[regexp {^hold} $name]} {
    set class "hold buffers"
  } elseif {[regexp {^(input|output)[0-9]} $name]} {
    set class "port buffers"
  } elseif {[regexp {^(place|fanout|rebuffer|split|wire|max_cap|max_length|load_slew)} $name]} {
    set class "repair buffers"
  } elseif {[string match _* $name] || [string match {*$*} $name] || [string match scan_* $name]} {
    set class "logic and scan"
  } else {
    set class other
  }
  dict incr classes $class
}
set report [open $build/reports/cell_classes.txt w]
set placed 0
foreach class {"flip-flops and lockup latches" "logic and scan" "clock tree and gates" "hold buffers" \
               "repair buffers" "port buffers" ties "antenna diodes" other} {
  set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
  incr placed $count
  puts $report [format "%-32s %6d" $class $count]
}
puts $report [format "%-32s %6d" "placed cells" $placed]
puts $report [format "%-32s %6d" "of the flip-flops, with enable" $enabled]
foreach class {memories "fill and decap"} {
  puts $report [format "%-32s %6d" $class [dict get $classes $class]]
}
close $report
puts "final: $placed placed cells"

# timing on extracted parasitics, both corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
# The extractor does not annotate the timer itself, so its result goes through a SPEF. Each corner
# reads a copy with the capacitance scaled as sign-off reads it (maximum RC at slow, minimum at fast).
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} error]} {
  puts "final: extraction failed ($error), timing on placement parasitics instead"
  estimate_parasitics -placement
} else {
  write_spef $build/6_final.spef
  set file [open $build/6_final.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "final: no capacitance unit in 6_final.spef"
    }
    set file [open $build/6_final.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $build/6_final.$corner.spef
  }
}
puts "final: functional mode, extracted"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  foreach clock {clk reg_clk} {
    puts "final: $clock at the $corner corner"
    report_clock_latency -clocks $clock -scenes $corner -digits 3
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $build/reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $build/reports/final_hold.txt
