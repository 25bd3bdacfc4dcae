set build $::env(FLOW_BUILD)
gui::fit
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# placed layout, and a small copy for the readme
save_image -width 2400 $build/images/placed.png
save_image -width 800 $build/images/placed_small.png

# estimated congestion over the outline and the memories
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY rebuild
save_image -width 2400 $build/images/congestion.png
gui::dump_heatmap RUDY $build/images/congestion.csv

# congestion figures from the same map, over the tiles that the memories leave free
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend memories [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
set csv [open $build/images/congestion.csv]
gets $csv
set tiles 0
set over 0
set peak 0.0
while {[gets $csv line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set covered 0
  foreach box $memories {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set covered 1
      break
    }
  }
  if {$covered} continue
  incr tiles
  if {$value > 100.0} {
    incr over
  }
  set peak [expr {max($peak, $value)}]
}
close $csv
file mkdir $build/reports
set out [open $build/reports/congestion.txt w]
puts $out [format "rudy peak         %.0f %%" $peak]
puts $out [format "rudy over 100%%    %.2f %% of %d tiles outside the memories" [expr {100.0 * $over / $tiles}] $tiles]
close $out
