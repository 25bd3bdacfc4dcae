# usage: tclsh handoff_slow_arc.tcl LIBERTY PLANTED_LIBERTY
# the clock-to-output arc of m_axi_awvalid made 0.5 ns slower in the slow model, which the Liberty
# check must report against the block's own timing
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set start [string first {pin("m_axi_awvalid") } $text]
set end [string first "\n    \}\n" $text $start]
if {$start < 0 || $end < 0} {
  puts "handoff_slow_arc: no pin m_axi_awvalid in $source"
  exit 1
}
set pin [string range $text $start $end]
foreach table {cell_rise cell_fall} {
  set at [string first "$table\(" $pin]
  set from [string first {values("} $pin $at]
  set to [string first {")} $pin $from]
  if {$at < 0 || $from < 0 || $to < 0} {
    puts "handoff_slow_arc: no $table on m_axi_awvalid"
    exit 1
  }
  set values [split [string range $pin [expr {$from + 8}] [expr {$to - 1}]] ,]
  set later [join [lmap value $values {format %.5f [expr {[string trim $value] + 0.5}]}] ,]
  set pin [string replace $pin [expr {$from + 8}] [expr {$to - 1}] $later]
}
set text [string replace $text $start $end $pin]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "handoff_slow_arc: cell_rise and cell_fall of m_axi_awvalid 0.5 ns later"
