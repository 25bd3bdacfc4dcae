read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# flops 500 and 501 of chain 5, by name from the stitch report
set chain -1
set names {}
set report [open $::env(SCAN_REPORT)]
while {[gets $report line] >= 0} {
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
  } elseif {$chain == 5 && [lindex $line 0] in {500 501}} {
    # the report keeps the escaped names of the database, which list parsing would strip
    lappend names [lindex [regexp -inline {^\s*\d+\s+(\S+)} $line] 1]
  }
}
close $report
if {[llength $names] != 2} {
  utl::error FLW 90 "scan_break: chain 5 has no flops 500 and 501 in the report"
}
lassign $names skipped next

# flop 500 bypassed: flop 501 shifts from the link that fed it, so chain 5 loses one bit
set skipped_inst [$block findInst $skipped]
set next_inst [$block findInst $next]
if {$skipped_inst eq "NULL" || $next_inst eq "NULL"} {
  utl::error FLW 91 "scan_break: $skipped or $next is not in the database"
}
set link [[$skipped_inst findITerm SCD] getNet]
set input [$next_inst findITerm SCD]
$input disconnect
$input connect $link
puts "scan_break: [$next_inst getName] now shifts from [$link getName], bypassing [$skipped_inst getName]"

write_db $::env(SCAN_DAMAGED)
