# usage: tclsh handoff_moved_pin.tcl LEF PLANTED_LEF
# lrx_data[5] moved one track east in the abstract, which the LEF check must report against the GDS
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set start [string first "  PIN lrx_data\[5\]\n" $text]
set end [string first "  END lrx_data\[5\]\n" $text]
if {$start < 0 || $end < 0} {
  puts "handoff_moved_pin: no pin lrx_data\[5\] in $source"
  exit 1
}
set pin [string range $text $start $end]
if {![regexp {RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $pin rect x1 y1 x2 y2]} {
  puts "handoff_moved_pin: no rectangle in pin lrx_data\[5\]"
  exit 1
}
set moved [format "RECT  %.3f %s %.3f %s ;" [expr {$x1 + 0.48}] $y1 [expr {$x2 + 0.48}] $y2]
set pin [string map [list $rect $moved] $pin]
set text [string replace $text $start $end $pin]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "handoff_moved_pin: lrx_data\[5\] from $rect to $moved"
