source $::env(SFB_ROOT)/flow/load.tcl
read_db $build/7_global_place.odb
set block [ord::get_db_block]
set failures {}

# constraints: every name matches an object
utl::teeStringBegin
catch {read_sdc $::env(FLOW_SDC)} error
set messages [utl::teeStringEnd]
foreach line [split "$messages\n$error" \n] {
  if {[regexp {not found|no valid|matches nothing|rror} $line]} {
    lappend failures "[file tail $::env(FLOW_SDC)]: [string trim $line]"
  }
}
source $::env(SFB_ROOT)/flow/gate_margin.tcl

# constraints: every endpoint timed; scan inputs wait for stitching and are not yet connected
set floating {}
foreach pin [get_pins -quiet {*/SCD */SCE}] {
  if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
    dict set floating [get_full_name $pin] 1
  }
}
utl::teeStringBegin
check_setup -verbose
set report [split [utl::teeStringEnd] \n]
set section ""
foreach line $report {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} continue
  set pin [string trim $line]
  if {$pin eq "" || $section eq ""} continue
  if {[string match *unconstrained* $section] && [dict exists $floating $pin]} continue
  lappend failures "check_setup: $section: $pin"
}
puts "check: [dict size $floating] scan inputs wait for stitching"

# memories: placed and fixed, inside the core, on the grid, R0 or MX, apart, off the south edge
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name: not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name: outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "$name: off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "$name: orientation [$inst getOrient]"
  }
  if {[$box yMin] == [$core yMin]} {
    lappend failures "$name: against the south edge"
  }
  foreach {other other_box} $memories {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name: overlaps $other"
    }
  }
  lappend memories $name $box
}

# supplies: every supply pin on a supply net, and each grid whole; cells are not legal yet, so
# only the memories' connections are traced
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName]: supply pin not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} error]} {
    lappend failures "$net: $error"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "check: $failure"
}
if {[llength $failures]} {
  utl::error FLW 20 "check: [llength $failures] failures"
}
puts "check: constraints, memories and supplies clean"
