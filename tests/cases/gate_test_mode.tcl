read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

proc source_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

set test_mode [$block findBTerm test_mode]
if {$test_mode eq "NULL"} {
  utl::error FLW 94 "gate_test_mode: no test_mode port"
}
set test_mode [$test_mode getNet]

# every clock gate with its test input on scan_en goes over to test_mode, so it is open in capture
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set input [$inst findITerm SCE]
  if {[source_port [$input getNet]] ne "scan_en"} {
    continue
  }
  $input disconnect
  $input connect $test_mode
  incr moved
}
if {$moved == 0} {
  utl::error FLW 95 "gate_test_mode: no clock gate with its test input on scan_en"
}
puts "gate_test_mode: $moved clock gates moved from scan_en to test_mode"

write_db $::env(SCAN_DAMAGED)
