# cell counts of a flat sky130_fd_sc_hd netlist
set netlist [lindex $argv 0]

# six 2p 256x32 and two 2p 256x16 take one macro each, the two 1p 256x48 take two each
set macros_expected 12

set counts [dict create]
set file [open $netlist r]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(sky130_\w+)\s+\S+\s*\(} $line -> master]} {
    dict incr counts $master
  }
}
close $file

set cells 0
set buffers 0
set flops 0
set latches 0
set gates 0
set macros 0
set ties 0
dict for {master count} $counts {
  if {[string match sky130_sram_* $master]} {
    incr macros $count
    continue
  }
  incr cells $count
  set name [regsub {^sky130_fd_sc_hd__} $master {}]
  switch -regexp -- $name {
    {^(clk)?buf_\d+$}           { incr buffers $count }
    {^s?dlclkp_\d+$}            { incr gates $count }
    {^s?e?df}                   { incr flops $count }
    {^dl[xr]}                   { incr latches $count }
    {^conb_\d+$}                { incr ties $count }
  }
}

puts [format "%-28s %s" netlist [file tail $netlist]]
puts [format "%-28s %d" "cells" $cells]
puts [format "%-28s %d" "cells without buffers" [expr {$cells - $buffers}]]
puts [format "%-28s %d" "buffers" $buffers]
puts [format "%-28s %d" "flip-flops" $flops]
puts [format "%-28s %d" "latches" $latches]
puts [format "%-28s %d" "clock gates" $gates]
puts [format "%-28s %d" "tie cells" $ties]
puts [format "%-28s %d (expected %d)" "sram macros" $macros $macros_expected]
puts ""
dict for {master count} [lsort -stride 2 -index 0 $counts] {
  puts [format "  %-44s %6d" $master $count]
}
if {$macros != $macros_expected} {
  puts stderr "counts: $macros sram macros, expected $macros_expected"
  exit 1
}
