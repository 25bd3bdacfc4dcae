# usage: tclsh handoff_sourced_sdc.tcl SDC PLANTED_SDC
# the sign-off helper sourced and called in the integration constraints, which their check must refuse
lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

set planted [list "source /opt/signoff/sdc.tcl" "set outside \[at_mean_arrival clk\]" \
  "set_input_delay {*}\$outside -max 2.5 \[get_ports {lrx_valid}\]"]
set lines [linsert $lines 1 {*}$planted]

set file [open $target w]
puts -nonewline $file [join $lines \n]
close $file
puts "handoff_sourced_sdc: [llength $planted] lines after the first"
