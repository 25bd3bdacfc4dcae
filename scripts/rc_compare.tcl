# Wire capacitance of the same nets as placement and global routing estimate it and as extraction
# finds it after detailed routing, by class of net: clock nets, SRAM pin nets and long signal
# nets. Run on the global-route database, with the extracted SPEF of its detailed-routed successor.
source $::env(SFB_ROOT)/flow/corners.tcl
read_db $build/11_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $platform/fastroute.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(RC_COMPARE_DIR)
file mkdir $out

# net classes, with the half perimeter of each net's pins
set classes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set box [$net getTermBBox]
  set length [expr {double([$box dx] + [$box dy]) / $dbu}]
  set class other
  if {[$net getSigType] eq "CLOCK"} {
    set class clock
  } else {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set class sram
        break
      }
    }
    if {$class eq "other" && $length > 400} {
      set class long
    }
  }
  dict set classes [string map {\\ {}} $name] [list $class $length]
}

# each estimate is written once a corner, under the corner's name; the slow one is read
estimate_parasitics -placement -spef_file $out/placement.spef
global_route -congestion_iterations 30
estimate_parasitics -global_routing -spef_file $out/global_route.spef

# total capacitance of every net in a SPEF, in pF
proc spef_caps {file} {
  set caps {}
  set names {}
  set scale 1.0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set scale [expr {$value * [dict get {PF 1.0 FF 1e-3} [string toupper $unit]]}]
    } elseif {[regexp {^\*([0-9]+)\s+(\S+)$} $line -> id net]} {
      dict set names "*$id" [string map {\\ {}} $net]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> id cap]} {
      set net [expr {[dict exists $names $id] ? [dict get $names $id] : [string map {\\ {}} $id]}]
      dict set caps $net [expr {$cap * $scale}]
    }
  }
  close $handle
  return $caps
}
set placement [spef_caps $out/placement_slow.spef]
set routed [spef_caps $out/global_route_slow.spef]
set extracted [spef_caps $::env(RC_COMPARE_SPEF)]
if {[dict size $placement] == 0 || [dict size $routed] == 0 || [dict size $extracted] == 0} {
  error "rc_compare: a SPEF without nets"
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set table [open $out/rc_compare.txt w]
puts $table [format "%-6s %6s %9s %9s %9s %9s %9s %9s" class nets ext/pl_50 ext/pl_90 ext/pl_99 ext/gr_50 ext/gr_90 ext/gr_99]
foreach class {clock sram long other} {
  set to_placement {}
  set to_route {}
  dict for {net info} $classes {
    if {[lindex $info 0] ne $class} continue
    if {![dict exists $extracted $net] || ![dict exists $placement $net] || ![dict exists $routed $net]} continue
    set cap [dict get $extracted $net]
    if {[dict get $placement $net] > 1e-6} {
      lappend to_placement [expr {$cap / [dict get $placement $net]}]
    }
    if {[dict get $routed $net] > 1e-6} {
      lappend to_route [expr {$cap / [dict get $routed $net]}]
    }
  }
  if {[llength $to_placement] == 0} {
    error "rc_compare: no $class net in all three SPEFs"
  }
  puts $table [format "%-6s %6d %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f" $class [llength $to_placement] \
    [quantile $to_placement 0.5] [quantile $to_placement 0.9] [quantile $to_placement 0.99] \
    [quantile $to_route 0.5] [quantile $to_route 0.9] [quantile $to_route 0.99]]
}
close $table
puts [read [open $out/rc_compare.txt]]
