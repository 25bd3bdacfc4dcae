# register banks behind the synthesized clock gates, for the capture test: SCAN_DATABASE,
# SCAN_REPORT, SCAN_NETLIST and the folder SCAN_BANKS
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

# chain and position of every flop
set chain -1
set places [dict create]
set report [open $::env(SCAN_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s} $line -> number]} {
    set chain $number
  } elseif {[regexp {^\s*(\d+)\s+(\S+)\s} $line -> position name]} {
    dict set places $name [list $chain $position]
  }
}
close $report
if {[dict size $places] == 0} {
  utl::error FLW 92 "scan_capture: no flops in $::env(SCAN_REPORT)"
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

# source of a net through buffers, and through inverters when asked, with the inversions counted
proc net_source {net {through_inverters 0}} {
  set inversions 0
  while {1} {
    lassign [driver $net] kind what
    if {$kind ne "pin"} {
      return [list $kind $what $inversions]
    }
    set inst [$what getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_inverters && [is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list pin $what $inversions]
    }
  }
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# the netlist writer drops the escapes of the database names
proc verilog_name {name} {
  return "\\[string map {\\ {}} $name] "
}

proc plain_name {name} {
  string map {\\ {}} $name
}

# gates in name order, each with the scan flops its clock reaches
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$inst getName]
  }
}
set gates [lsort -dictionary $gates]

set rows {}
set registers 0
set set_gates 0
set set_registers 0
set memory_gates 0
set test_inputs [dict create]
foreach name $gates {
  set gate [$block findInst $name]
  set bank {}
  foreach sink [clock_sinks [[$gate findITerm GCLK] getNet]] {
    set flop [[$sink getInst] getName]
    if {[[$sink getMTerm] getName] eq "CLK" && [dict exists $places $flop]} {
      lappend bank $flop
    }
  }
  if {[llength $bank] == 0} {
    incr memory_gates
    continue
  }
  set bank [lsort -dictionary $bank]

  # The test input is only reported here. The capture test is what checks it, so a gate is
  # never left out because of where its test input goes.
  lassign [net_source [[$gate findITerm SCE] getNet]] kind what
  if {$kind eq "port"} {
    dict incr test_inputs $what
  } else {
    dict incr test_inputs other
  }

  # enable set from a scan flop when only buffers and inverters stand between them
  lassign [net_source [[$gate findITerm GATE] getNet] 1] kind what inversions
  set enable {}
  if {$kind eq "pin" && [[$what getMTerm] getName] eq "Q"} {
    set flop [[$what getInst] getName]
    if {[dict exists $places $flop]} {
      set enable [list $flop [expr {$inversions % 2}]]
      incr set_gates
      incr set_registers [llength $bank]
    }
  }
  lappend rows [list $name $bank $enable]
  incr registers [llength $bank]
}
if {[llength $rows] == 0} {
  utl::error FLW 93 "scan_capture: no clock gate reaches a scan flop"
}

# include files for the testbench: the sizes, then the places of the banks and their pins
set out [open $::env(SCAN_BANKS)/scan_capture_sizes.vh w]
puts $out "localparam GATES = [llength $rows];"
puts $out "localparam REGISTERS = $registers;"
close $out

set out [open $::env(SCAN_BANKS)/scan_capture_banks.vh w]
puts $out "task bank_tables;"
puts $out "  begin"
set index 0
set register 0
foreach row $rows {
  lassign $row name bank enable
  puts $out "    gate_name\[$index\] = \"[plain_name $name]\";"
  puts $out "    gate_first\[$index\] = $register;"
  puts $out "    gate_size\[$index\] = [llength $bank];"
  if {[llength $enable]} {
    lassign $enable flop inverted
    lassign [dict get $places $flop] chain position
    puts $out "    gate_set\[$index\] = 1'b1;"
    puts $out "    enable_name\[$index\] = \"[plain_name $flop]\";"
    puts $out "    enable_chain\[$index\] = $chain;"
    puts $out "    enable_position\[$index\] = $position;"
    puts $out "    enable_inverted\[$index\] = 1'b$inverted;"
  } else {
    puts $out "    gate_set\[$index\] = 1'b0;"
  }
  foreach flop $bank {
    lassign [dict get $places $flop] chain position
    puts $out "    register_name\[$register\] = \"[plain_name $flop]\";"
    puts $out "    register_chain\[$register\] = $chain;"
    puts $out "    register_position\[$register\] = $position;"
    incr register
  }
  incr index
}
puts $out "  end"
puts $out "endtask"

# The pins are read only when the testbench samples them. Continuous assignments into wide
# vectors are evaluated at every shift edge and made the simulation about 40% longer.
puts $out ""
puts $out "task read_banks;"
puts $out "  begin"
set index 0
set register 0
foreach row $rows {
  lassign $row name bank enable
  puts $out "    gate_enable\[$index\] = dut.[verilog_name $name].GATE;"
  foreach flop $bank {
    set pins "dut.[verilog_name $flop]"
    puts $out "    register_d\[$register\] = $pins.D;"
    puts $out "    register_q\[$register\] = $pins.Q;"
    puts $out "    register_reset_n\[$register\] = $pins.RESET_B;"
    incr register
  }
  incr index
}
puts $out "  end"
puts $out "endtask"
close $out

set inputs {}
foreach port [lsort [dict keys $test_inputs]] {
  lappend inputs "[dict get $test_inputs $port] on $port"
}
puts "scan_capture: [llength $rows] clock gates on $registers scan flops, test input [join $inputs {, }]"
puts "scan_capture: $set_gates gates with the enable set from a scan flop, on $set_registers scan flops"
puts "scan_capture: $memory_gates gates without scan flops left out"
