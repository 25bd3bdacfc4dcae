source $::env(SFB_ROOT)/flow/load.tcl
read_db $build/3_macros.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# port order of the rtl top, buses lsb first
set ports {}
set rtl [open $::env(SFB_ROOT)/rtl/sfb_bridge.sv]
foreach line [split [read $rtl] \n] {
  if {[regexp {^\s*(?:input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> msb lsb name]} {
    if {$msb eq ""} {
      lappend ports $name
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
close $rtl

proc ports_matching {ports patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port $ports {
      if {[string match $pattern $port] && $port ni $found} {
        lappend found $port
      }
    }
  }
  return $found
}

# wide interfaces on the south edge, west to east; clocks, test and register port on the west edge
set south [ports_matching $ports {lrx_* s_axi_* ltx_* m_axi_*}]
set west [ports_matching $ports {clk rst_n reg_clk reg_rst_n test_mode scan_* reg_*}]

set placed [concat $south $west]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
    utl::error FLW 10 "pins: port [$bterm getName] has no edge"
  }
}
foreach port $placed {
  if {[$block findBTerm $port] eq "NULL"} {
    utl::error FLW 11 "pins: port $port of the rtl is not in the netlist"
  }
}

# pin shapes at the layer's least width and area
proc pin_size {layer} {
  global tech
  set layer [$tech findLayer $layer]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set length [expr {max(1.0, ceil([$layer getArea] / $width / 0.01) * 0.01)}]
  return [list $width $length]
}

# evenly spaced, on the layer's track grid; south pins on Metal2, west pins on Metal3
set die [$block getDieArea]
set core [$block getCoreArea]
set south_from [ord::dbu_to_microns [$core xMin]]
set south_pitch [expr {[ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]] / [llength $south]}]
lassign [pin_size Metal2] width length
set index 0
foreach port $south {
  set x [expr {round(($south_from + ($index + 0.5) * $south_pitch) / 0.48) * 0.48}]
  place_pin -pin_name $port -layer Metal2 -location [list $x [expr {$length / 2}]] \
    -pin_size [list $width $length] -force_to_die_boundary
  incr index
}

# west pins stay below the west stack's lowest memory
set lowest [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [$core xMin]} {
    set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
  }
}
set west_from [ord::dbu_to_microns [$core yMin]]
set west_pitch [expr {[ord::dbu_to_microns [expr {$lowest - [$core yMin]}]] / [llength $west]}]
lassign [pin_size Metal3] width length
set index 0
foreach port $west {
  set y [expr {round(($west_from + ($index + 0.5) * $west_pitch) / 0.42) * 0.42}]
  place_pin -pin_name $port -layer Metal3 -location [list [expr {$length / 2}] $y] \
    -pin_size [list $length $width] -force_to_die_boundary
  incr index
}

puts [format "pins: %d on the south edge at %.2f um, %d on the west edge at %.2f um" \
  [llength $south] $south_pitch [llength $west] $west_pitch]
write_db $build/4_pins.odb
