source $::env(SFB_ROOT)/flow/load.tcl

# netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $platform/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design sfb_bridge
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# abc buffers carry generated names
set abc_buffers [get_cells -filter "ref_name =~ sg13g2_buf_*" _*]
puts "floorplan: removing [llength $abc_buffers] abc buffers"
if {[llength $abc_buffers]} {
  remove_buffers {*}$abc_buffers
}

# Tie cells beside their loads, at most eight pins each. A memory's pins are grouped along its
# edge; other loads are grouped by name, which keeps the bits of one register together. A single
# tie for twelve constant output ports ran 2.9 mm along the south and west edges.
proc regroup_ties {block master port prefix} {
  set created 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      set owner [$iterm getInst]
      if {$owner eq $inst} continue
      if {[[$owner getMaster] isBlock]} {
        set x [[[lindex [[$iterm getMTerm] getMPins] 0] getBBox] xMin]
        lappend loads [list [$owner getName] $x $iterm]
      } else {
        lappend loads [list "" [$owner getName] $iterm]
      }
    }
    set group ""
    set count 8
    foreach load [lsort -index 0 [lsort -dictionary -index 1 $loads]] {
      lassign $load macro order iterm
      if {$macro ne $group || $count == 8} {
        set group $macro
        set count 0
        incr created
        set tie [odb::dbInst_create $block $master ${prefix}_$created]
        set tie_net [odb::dbNet_create $block ${prefix}_${created}_net]
        [$tie findITerm $port] connect $tie_net
      }
      $iterm disconnect
      $iterm connect $tie_net
      incr count
    }

    # a constant output port gets a tie of its own on a net named after the port, which
    # placement puts beside the pin
    set bterms [$net getBTerms]
    foreach bterm $bterms {
      $bterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach bterm $bterms {
      incr created
      set tie [odb::dbInst_create $block $master ${prefix}_$created]
      set tie_net [odb::dbNet_create $block [$bterm getName]]
      [$tie findITerm $port] connect $tie_net
      $bterm connect $tie_net
    }
  }
  return $created
}

set db [ord::get_db]
puts "floorplan: [regroup_ties $block [$db findMaster sg13g2_tielo] L_LO tie_low] low ties"
puts "floorplan: [regroup_ties $block [$db findMaster sg13g2_tiehi] L_HI tie_high] high ties"

# Outline of the frozen netlist: 52% utilization over its cells and macros at 1.6:1, on rows of
# 3.78 um and sites of 0.48 um. Release 1.1 draws it again from its gated netlist, whose cells
# cover 606,890 um2 against 695,322 um2 in release 1.0, and keeps it fixed from there.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {4388 * 0.48}]
set core_height [expr {349 * 3.78}]
if {[info exists ::env(FLOW_UTILIZATION)]} {
  set core_area [expr {($cell_area + $macro_area) / $::env(FLOW_UTILIZATION)}]
  set core_width [expr {ceil(sqrt($core_area * 1.6) / 0.48) * 0.48}]
  set core_height [expr {ceil($core_width / 1.6 / 3.78) * 3.78}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# pins sit on the die edge, cells start about 10 um inside it on the site and row grid
set margin_x [expr {21 * 0.48}]
set margin_y [expr {3 * 3.78}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]] \
  -site CoreSite
source $platform/make_tracks.tcl

report_design_area
write_db $build/2_floorplan.odb
