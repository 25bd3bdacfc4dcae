# usage: tclsh check_handoff_sdc.tcl FILE
# The integration constraints must read in any timer as they stand: SDC commands on ports and
# clocks with numbers, and no source, procedure of our own or of the sign-off tool, variable or
# absolute path. The file is run in an interpreter that knows only those commands.
# exit 0 when the file passes, 1 when it does not, 2 when it could not be read
set path [lindex $argv 0]
if {$path eq "" || ![file readable $path]} {
  puts "sdc: ERROR cannot read '$path'"
  exit 2
}
set file [open $path]
set text [read $file]
close $file

set commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_case_analysis set_timing_derate set_load set_driving_cell
  set_input_transition set_max_transition set_max_capacitance set_max_fanout set_disable_timing
}
set getters {get_ports get_clocks get_lib_cells all_inputs all_outputs all_clocks}
set failures {}
set line 0

proc fail {message} {
  lappend ::failures "line $::line: $message"
}

# every word of every call, the nested ones too, is looked at for a path
proc called {name args} {
  foreach word [concat {*}$args] {
    if {[regexp {^(/|~|[A-Za-z]:[\\/])} $word]} {
      fail "$name names the path $word"
    }
  }
  return [expr {$name in $::getters ? "$name:[join $args ,]" : ""}]
}

set sandbox [interp create -safe]
foreach command [$sandbox eval {info commands}] {
  $sandbox hide $command
}
foreach command [concat $commands $getters] {
  $sandbox alias $command called $command
}
$sandbox alias list list

set lines [split $text \n]
if {![regexp {^#.*\mgenerated\M} [lindex $lines 0]]} {
  set line 1
  fail "the first line is not a comment that says the file is generated"
}

set command ""
set count 0
set number 0
foreach text $lines {
  incr number
  if {$command eq ""} {
    set line $number
  }
  append command $text \n
  if {![info complete $command]} continue
  set body [string trim $command]
  set command ""
  if {$body eq "" || [string index $body 0] eq "#"} continue
  incr count
  if {[catch {$sandbox eval $body} error]} {
    fail $error
  }
}
if {[string trim $command] ne ""} {
  fail "the last command is not complete"
}
if {$count == 0} {
  fail "no command"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "sdc: FAIL $failure"
  }
  puts "sdc: FAIL [file tail $path], [llength $failures] problems in $count commands"
  exit 1
}
puts "sdc: pass [file tail $path], $count commands, none but SDC on ports and clocks"
