# Incremental routing for the ECO stages. A snapshot before the edits records every cell's master,
# place and orientation and every net's pins. Afterwards only the nets of new, resized or moved
# cells and the nets whose pins changed lose their wires and are routed again; every other net
# keeps its detailed routing.

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [eco_pins $net]
  }
  return [list $cells $nets]
}

proc eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Unchanged cells are locked around legalization, so that only new and resized cells move. The
# decaps leave first, because they fill every free slot of eight sites, and each goes back to its
# place unless a cell now stands there. Decaps where the router found them need no new routing;
# a decap put beside routed Metal1 that the router never saw breaks M1.b.
proc eco_legalize {snapshot} {
  set block [ord::get_db_block]
  set cells [lindex $snapshot 0]
  set decaps {}
  foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
      lappend decaps [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # cells that moved or are new, by row, against the decaps' old places
  set taken {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach decap $decaps {
    lassign $decap name master location orient
    lassign $location x y
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "eco: [llength $decaps] decaps taken out, $restored put back"
  global_connect
  check_placement -verbose
}

proc eco_route {snapshot stage} {
  global build
  set block [ord::get_db_block]
  lassign $snapshot cells nets
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_pins $net]} {
      dict set changed $name $net
    }
  }
  set destroyed 0
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "$stage: [dict size $changed] changed nets, $destroyed of them lose their wires"

  global_connect
  global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion.rpt
  set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
  set route_args [list -output_drc $build/reports/${stage}_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  # antenna diodes on the new wires, then the touched nets routed again
  for {set pass 1} {$pass <= 4} {incr pass} {
    if {![check_antennas]} break
    puts "$stage: antenna repair, pass $pass"
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route {*}$route_args
  }
  check_antennas -report_file $build/reports/${stage}_antenna.rpt
  global_connect
}
