# usage: CHECK_SIDE=block|model CHECK_CORNER=slow|typical|fast openroad -exit check_handoff_timing.tcl
# The block side times the final database on its extracted parasitics. The model side times a
# stand-in top level that holds the block as one cell of its Liberty model, and compares the two.
# exit 0 when every figure agrees within the tolerance, 1 when one does not, 2 when it could not run
set platform $::env(FLOW_PLATFORM)
set handoff $::env(HANDOFF_DIR)
set root $::env(SFB_ROOT)
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set out $::env(CHECK_OUT)

# Figures within 50 ps of each other agree. The model is written without the constraints'
# driving cells, so its checks and clock-to-output arcs count from a sharp edge at every port and
# its output tables interpolate over load, while the block is timed behind those drivers. At slow
# the reg_clk driver alone adds 21 ps and a slower first clock buffer, and the slew of ltx_ready's
# driver into 101 fF slows its paths by about 40 ps.
set tolerance 0.050

proc cannot_run {message} {
  puts "liberty: ERROR $message"
  exit 2
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  cannot_run "no corner $corner"
}
lassign [dict get $corners $corner] cells memories
file mkdir $out

# port groups: name, patterns, directions
set groups {
  lrx_*        {lrx_*}   {input}
  ltx_*        {ltx_*}   {input output}
  {s_axi_* in} {s_axi_*} {input}
  {s_axi_* out} {s_axi_*} {output}
  {m_axi_* in} {m_axi_*} {input}
  {m_axi_* out} {m_axi_*} {output}
  reg_*        {reg_*}   {input output}
  {scan_* (functional)} {scan_*} {input output}
}
set asynchronous {rst_n reg_rst_n test_mode}

proc group_ports {patterns directions} {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {[sta::is_clock_src [sta::find_pin $name]] || $name in $::asynchronous} continue
      if {[sta::port_direction $port] in $directions} {
        lappend ports $port
      }
    }
  }
  return $ports
}

proc with_direction {ports direction} {
  set found {}
  foreach port $ports {
    if {[sta::port_direction $port] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

proc ends {side args} {
  return [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 {*}$args]
}

# worst setup and hold slack of a group's paths, and its earliest and latest output arrival, in ns
proc group_figures {ports} {
  set inputs [with_direction $ports input]
  set outputs [with_direction $ports output]
  set figures {}
  foreach {side name} {max setup min hold} {
    # a search frees the path ends of the one before it, so each is read at once
    set slacks {}
    if {[llength $inputs]} {
      foreach end [ends $side -from $inputs] {
        lappend slacks [get_property $end slack]
      }
    }
    set arrivals {}
    if {[llength $outputs]} {
      foreach end [ends $side -to $outputs] {
        lappend slacks [get_property $end slack]
        lappend arrivals [expr {[$end data_arrival_time] * 1e9}]
      }
    }
    dict set figures "$name slack" [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    if {[llength $outputs]} {
      set latest [expr {[llength $arrivals] ? [tcl::mathfunc::$side {*}$arrivals] : "none"}]
      dict set figures "clock to output, $side" $latest
    }
  }
  return $figures
}

# Paths from the asynchronous inputs end at a bound that leaves out the clock latency, while the
# model's checks on those pins count from the clock pin, so the two are printed and not compared.
proc asynchronous_figures {} {
  set slacks [lmap end [ends max -from [get_ports $::asynchronous]] {get_property $end slack}]
  return [list "setup slack" [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]]
}

# latency of each clock at its sinks, min and max of the rising and falling edge
proc clock_latencies {} {
  set latencies {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clocks $name -include_internal_latency -digits 4
    set text [sta::redirect_string_end]
    set edge ""
    foreach line [split $text \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
        set edge $from
      } elseif {$edge ne "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
        dict set latencies "$name pin\tinsertion, min $edge" $early
        dict set latencies "$name pin\tinsertion, max $edge" $late
        set edge ""
      }
    }
    foreach edge {rise fall} {
      if {![dict exists $latencies "$name pin\tinsertion, min $edge"]} {
        cannot_run "no $edge latency of $name in:\n$text"
      }
    }
  }
  return $latencies
}

proc write_figures {path figures} {
  set file [open $path w]
  dict for {key value} $figures {
    puts $file "$key\t$value"
  }
  close $file
}

proc read_figures {path} {
  if {![file exists $path]} {
    cannot_run "missing $path"
  }
  set figures {}
  foreach line [split [string trim [read_text $path]] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 3} {
      cannot_run "unread line in $path: $line"
    }
    dict set figures [join [lrange $fields 0 1] \t] [lindex $fields 2]
  }
  return $figures
}

# worst slack through one port, none where no path is constrained
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : "none"}]
}

proc all_figures {} {
  set figures {}
  foreach {group patterns directions} $::groups {
    set ports [group_ports $patterns $directions]
    dict for {name value} [group_figures $ports] {
      dict set figures "$group\t$name" $value
    }
    foreach port $ports {
      foreach {side name} {max setup min hold} {
        dict set figures "$group\t$name at [get_full_name $port]" [port_slack $port $side]
      }
    }
  }
  dict for {name value} [asynchronous_figures] {
    dict set figures "[join $::asynchronous {, }]\t$name" $value
  }
  return $figures
}

switch $side {
  block {
    read_liberty $platform/lib/$cells.lib
    foreach lib [lsort [glob $platform/lib/RM_IHPSG13_*_$memories.lib]] {
      read_liberty $lib
    }
    read_db $::env(FLOW_BUILD)/6_final.odb
    read_spef $handoff/sfb_bridge.$corner.spef
    set ::clock_tree_built 1
    read_sdc $root/constraints/sfb_bridge.func.sdc
    read_sdc $root/constraints/sfb_bridge.func_test_mode.sdc

    # The outside clock of the port budgets arrives with the register that the constraints take
    # for each clock's mean arrival, found again here as they found it.
    set references {}
    foreach clock {clk reg_clk} {
      set words [at_mean_arrival $clock]
      if {[lindex $words end-1] ne "-reference_pin"} {
        cannot_run "no reference register for $clock: $words"
      }
      dict set references $clock [lindex $words end]
    }

    # with the constraints' derates first, for the record, then without, as the model is written
    write_figures $out/block.$corner.derated.tsv [all_figures]
    unset_timing_derate
    set figures [all_figures]
    dict for {clock pin} $references {
      foreach side {max min} {
        dict set figures "$clock outside latency\t$side" [get_property $pin arrival_${side}_rise]
      }
      puts "liberty: $clock budgets count from [get_full_name $pin], [get_property $pin arrival_max_rise] ns"
    }
    set figures [dict merge $figures [clock_latencies]]
    write_figures $out/block.$corner.tsv $figures
    puts "liberty: block figures at $corner written"
  }

  model {
    set liberty [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$handoff/sfb_bridge.$corner.lib"}]
    set block [read_figures $out/block.$corner.tsv]
    set derated [read_figures $out/block.$corner.derated.tsv]
    read_liberty $platform/lib/$cells.lib
    read_liberty $liberty
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $handoff/sfb_bridge.lef

    # stand-in top level: the block's ports, each wired straight to one instance of the model
    set cell [lindex [get_lib_cells */sfb_bridge] 0]
    if {$cell eq ""} {
      cannot_run "no cell sfb_bridge in $liberty"
    }
    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set name [$port name]
      set range ""
      if {[$port is_bus]} {
        regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
      }
      lappend names $name
      lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
      lappend connections "    .$name\($name\)"
    }
    $ports finish
    set file [open $out/standin.$corner.v w]
    puts $file "module sfb_bridge_standin ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  sfb_bridge u_bridge (\n[join $connections ",\n"]\n  );"
    puts $file "endmodule"
    close $file
    read_verilog $out/standin.$corner.v
    link_design sfb_bridge_standin

    # The integration constraints as they stand; a name that matches no port stops the check.
    rename get_ports sta_get_ports
    proc get_ports {args} {
      set found [sta_get_ports {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        cannot_run "the integration constraints name a port that the model lacks: $args"
      }
      return $found
    }
    if {[catch {read_sdc $handoff/sfb_bridge.sdc} error]} {
      cannot_run "the integration constraints do not read: $error"
    }
    rename get_ports {}
    rename sta_get_ports get_ports

    # insertion delay as a top-level timer reads it from the model's clock pins
    set_propagated_clock [all_clocks]
    set model [clock_latencies]
    unset_propagated_clock [all_clocks]

    # Clocks are ideal, and the outside registers see them at the latency of the block's reference
    # register. With ideal clocks the timer moves a macro's arcs back by its clock tree paths, so
    # the model's clock pins get those paths as their latency, which leaves the arcs as written,
    # counted from the pin.
    set text [read_text $liberty]
    foreach clock {clk reg_clk} {
      set_clock_latency -max [dict get $block "$clock outside latency\tmax"] [get_clocks $clock]
      set_clock_latency -min [dict get $block "$clock outside latency\tmin"] [get_clocks $clock]
      if {![regexp "pin\\(\"$clock\"\\) \\{(.*?)\\n    \\}" $text -> group]} {
        cannot_run "no pin $clock in $liberty"
      }
      foreach side {min max} {
        set pattern "timing_sense\\s*:\\s*positive_unate;\\s*timing_type\\s*:\\s*${side}_clock_tree_path;"
        append pattern {\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.eE+]+)"\);\s*\}}
        append pattern {\s*cell_fall\(scalar\)\s*\{\s*values\("([-\d.eE+]+)"\);}
        if {![regexp $pattern $group -> rise fall]} {
          cannot_run "no ${side}_clock_tree_path on pin $clock in $liberty"
        }
        set_clock_latency -rise -$side $rise [get_pins u_bridge/$clock]
        set_clock_latency -fall -$side $fall [get_pins u_bridge/$clock]
      }
    }
    unset_timing_derate
    set model [dict merge $model [all_figures]]

    # the groups' worst figures, then each port's own slack
    puts [format "liberty: %s corner, %s, tolerance %.3f ns, figures in ns without derates" $corner [file tail $liberty] $tolerance]
    puts [format "liberty: %-28s %-26s %9s %9s %9s %8s  %s" ports figure block model difference derated result]
    set failures 0
    set compared 0
    set apart {}
    dict for {key expected} $block {
      lassign [split $key \t] group figure
      if {[string match "* outside latency" $group]} continue
      set measured [expr {[dict exists $model $key] ? [dict get $model $key] : "none"}]
      set record [expr {[dict exists $derated $key] ? [dict get $derated $key] : ""}]
      set difference ""
      if {[string is double -strict $measured] && [string is double -strict $expected]} {
        set difference [format %+.3f [expr {$measured - $expected}]]
      }
      if {[regexp {^(setup|hold) at (.*)$} $figure -> kind port]} {
        set entry [list $group $kind]
        if {![dict exists $apart $entry]} {
          dict set apart $entry {0 "" "" "" 0 {}}
        }
        lassign [dict get $apart $entry] widest where was is count lonely
        if {$difference ne ""} {
          incr count
          if {abs($difference) >= $widest} {
            lassign [list [expr {abs($difference)}] $port $expected $measured] widest where was is
          }
        } elseif {$expected ne $measured} {
          lappend lonely $port
        }
        dict set apart $entry [list $widest $where $was $is $count $lonely]
        continue
      }
      if {$group eq [join $asynchronous {, }]} {
        set result "not compared"
      } elseif {$expected eq "none" && $measured eq "none"} {
        set result "no paths"
      } elseif {$difference eq ""} {
        set result FAIL
        incr failures
      } else {
        set result [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
        incr failures [expr {$result eq "FAIL"}]
        incr compared
      }
      set show {}
      foreach value [list $expected $measured $record] {
        if {[string is double -strict $value]} {
          set value [format %.3f $value]
        }
        lappend show $value
      }
      puts [format "liberty: %-28s %-26s %9s %9s %9s %8s  %s" $group $figure {*}[lrange $show 0 1] $difference [lindex $show 2] $result]
    }
    puts "liberty: each port's own slack, shown for the port where block and model differ most"
    dict for {entry values} $apart {
      lassign $entry group kind
      lassign $values widest where was is count lonely
      if {$count == 0 && ![llength $lonely]} continue
      set result [expr {$widest <= $tolerance && ![llength $lonely] ? "pass" : "FAIL"}]
      incr failures [expr {$result eq "FAIL"}]
      incr compared
      set figure "$kind slack, $count ports"
      if {$count} {
        puts [format "liberty: %-28s %-26s %9.3f %9.3f %+9.3f %8s  %s at %s" $group $figure $was $is [expr {$is - $was}] "" $result $where]
      }
      if {[llength $lonely]} {
        puts "liberty: FAIL $group $kind slack on one side only at [join [lrange $lonely 0 9] {, }]"
      }
    }
    puts "liberty: scan ports in shift are not compared, because the models are of functional operation (scan_en and test_mode 0)"
    if {$compared == 0} {
      cannot_run "no figure compared"
    }
    if {$failures} {
      puts "liberty: FAIL $corner, $failures of the figures differ by more than $tolerance ns"
      exit 1
    }
    puts "liberty: pass $corner, $compared figures within $tolerance ns"
  }

  default {
    cannot_run "no side $side"
  }
}
