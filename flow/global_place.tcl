source $::env(SFB_ROOT)/flow/load.tcl
read_db $build/6_grid.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $platform/fastroute.tcl

# the platform's dont-use cells; clock gates come only from the wrappers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# a buffer beside every port that switches
buffer_ports

# Read-port cells and ties go into the rows at their memory's pins before global placement, which
# keeps the channels free of other logic. A read path is followed from each data output through
# single-load gates to its register.
set block [ord::get_db_block]

proc read_path {net} {
  set cells {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} break
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isBlock]} break
    lappend cells $inst
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} break
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1} break
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL"} break
  }
  return $cells
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set gap [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set anchored {}
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  set box [$memory getBBox]

  # cells wanted at this memory, with the x of their pins
  set wanted {}
  set ties {}
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match *DOUT* [[$iterm getMTerm] getName]]} {
      foreach inst [read_path $net] {
        lappend wanted [list $inst [pin_x $iterm]]
      }
    } elseif {[string match tie_* [$net getName]]} {
      dict lappend ties $net [pin_x $iterm]
    }
  }
  dict for {net xs} $ties {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend wanted [list [$iterm getInst] [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]]
      }
    }
  }

  # the three rows nearest the pin edge, inside the memory's width
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {[$memory getOrient] eq "R0" && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list $row [expr {[$box yMin] - [$row_box yMax]}]]
    } elseif {[$memory getOrient] eq "MX" && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list $row [expr {[$row_box yMin] - [$box yMax]}]]
    }
  }
  set rows [lrange [lmap item [lsort -integer -index 1 $rows] {lindex $item 0}] 0 2]
  set free [lmap row $rows {expr {max([[$row getBBox] xMin], [$box xMin])}}]

  # left to right, each cell in the row that puts it closest to its pins
  foreach item [lsort -integer -index 1 $wanted] {
    lassign $item inst x
    if {[dict exists $anchored $inst]} continue
    set width [[$inst getMaster] getWidth]
    set best ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row_box [[lindex $rows $index] getBBox]
      set site_width [[[lindex $rows $index] getSite] getWidth]
      set left [expr {max($x - $width / 2, [lindex $free $index])}]
      set left [expr {[$row_box xMin] + (($left - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
      if {$left + $width > [$row_box xMax]} {
        set left [expr {[$row_box xMin] + (([$row_box xMax] - $width - [$row_box xMin]) / $site_width) * $site_width}]
      }
      if {$left < [lindex $free $index]} continue
      set cost [expr {abs($left + $width / 2 - $x) + $index * $site_width}]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $index $left $cost]
      }
    }
    if {$best eq ""} {
      utl::warn FLW 20 "global_place: no room for [$inst getName] at [$memory getName]"
      continue
    }
    lassign $best index left
    set row [lindex $rows $index]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset free $index [expr {$left + $width + $gap}]
    dict set anchored $inst 1
  }
}
puts "global_place: [dict size $anchored] read-port cells and ties placed at the memories"

# Timing-driven placement repairs the design between its passes. Without it, the fanout trees
# of the flush and reset nets came out of repair_design 8 ns short.
global_placement -density 0.65 -routability_driven -timing_driven
foreach inst [dict keys $anchored] {
  $inst setPlacementStatus PLACED
}

# slew, capacitance and fanout, from placement parasitics
estimate_parasitics -placement
repair_design -match_cell_footprint
global_connect
write_db $build/7_global_place.odb
